include = "signoff/dre.limits.toml"
design = "design.json"

[files]
synth = "build/dre/synth/dre.v"
def = "build/dre/final/dre.def"
gds = "build/dre/final/dre.gds"

[[mode]]
name = "func"
sdc = ["constraints/dre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dre_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

[[allow]]
what = "unread_input"
names = ["prior_data[12]", "prior_data[13]", "prior_data[14]", "prior_data[60]", "prior_data[61]", "prior_data[62]", "prior_data[63]"]
reason = "upper bits of a prior map entry that the interface ignores; only the start-of-map flag (bit 15) and the tag (bits 31:28, 47:44) are read"
