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
