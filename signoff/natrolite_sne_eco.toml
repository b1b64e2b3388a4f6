include = ["signoff/natrolite_sne.limits.toml", "signoff/natrolite_sne.power.toml"]
name = "natrolite_sne_eco"
design = "eco/design.json"

# cfg_clk is core_clk divided by two in the chip clock controller, with aligned
# rising edges, and the constraints time the two together
related_clocks = [["core_clk", "cfg_clk"]]

# release 1.2: the patched RTL's synthesis, and the ECO's layout on release 1.1's
[files]
synth = "build/natrolite_sne/results/asap7/natrolite_sne/eco/1_2_yosys.v"
odb = "build/natrolite_sne/results/asap7/natrolite_sne/eco/6_final.odb"
gds = "build/natrolite_sne/results/asap7/natrolite_sne/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/natrolite_sne_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/natrolite_sne_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# scan is stitched after synthesis and held off in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis, and the ECO stitches its own flops into chain 7"

# the top four query bits are reserved by the interface specification
[[allow]]
what = "unread_input"
names = ["qry_data[252]", "qry_data[253]", "qry_data[254]", "qry_data[255]"]
reason = "reserved bits of the query word, ignored by the interface specification"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the interface specification ignores address bits 1:0 of every AXI access"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI response is OKAY, as the interface specification states"

[[allow]]
what = "constant_output"
names = ["nrm_data[61]", "nrm_data[62]", "nrm_data[63]"]
reason = "bits 63:61 of the normal word are zero by the interface specification"

# Release 1.2 is an ECO on release 1.1's final database. Two kinds of cell
# are exceptions, each for its own reason:
# - the 31 cells of the constant compare of product_degenerate and of the old
#   read logic of CONTROL bits 12:8, which the patch removes because the new
#   cones replace them (the ECO's ledger lists them; the plan shares the
#   other gates of that logic that the new cones compute again);
# - the five MIN_KEPT flops, which join the cfg_clk leaf
#   clknet_4_7__leaf_cfg_clk as new sinks of the clock tree.
[frozen]
start = "build/natrolite_sne/results/asap7/natrolite_sne/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_37374_", "_37375_", "_37376_", "_37377_", "_37378_", "_37379_", "_37380_", "_37383_", "_37386_",
  "_37387_", "_37388_", "_37389_", "_37390_", "_37392_", "_37393_", "_37394_", "_37395_", "_37396_",
  "_37397_", "_37398_", "_37399_", "_37400_", "_37401_", "_37402_", "_37404_", "_37405_", "_37406_",
  "_37407_", "_37408_", "_53414_", "_53415_",
  "u_axi_regs.min_kept*",
]
reason = "the ECO removes the part of the constant compare and of the old CONTROL read logic that its new cones replace, and hangs the five MIN_KEPT flops on one cfg_clk leaf"

# The ECO's own targets, derived from its plan before run r17
# (runs/r17_release_1_2.rst, section Targets of the ECO):
# - cells added: the plan's 72 gates and 5 flops, and at most 13 cells of the
#   repairs on the global routes (9 in run r15, 6 in the trial of the plan);
# - cells removed: the 31 cells that the plan's sweep removes, no margin;
# - nets rerouted, counted as sign-off counts them (new, removed and changed
#   nets): 83 new nets of the added cells, 31 removed, 103 nets that the patch
#   strips and 6 that the hold buffers split, 223 in all, and at most 177 more
#   that the router moves around them (r16 moved 41 and 128 beyond those it
#   was given, and rewrote the rule marks of 22 more).
[[goal]]
figure = "cells_added"
max = 90

[[goal]]
figure = "cells_removed"
max = 31

[[goal]]
figure = "nets_rerouted"
max = 400
