include = "signoff/natrolite_sne.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/natrolite_sne/base/1_2_yosys.v"
odb = "build/flow/results/asap7/natrolite_sne/base/6_final.odb"
gds = "build/flow/results/asap7/natrolite_sne/base/6_final.gds"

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
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# the top four query bits are reserved by the interface specification
[[allow]]
what = "unread_input"
names = ["qry_data[252]", "qry_data[253]", "qry_data[254]", "qry_data[255]"]
reason = "reserved bits of the query word, ignored by the interface specification"
