include = "signoff/subcarrier_cpe.limits.toml"
design = "designs/subcarrier_cpe.json"

[files]
synth = "build/subcarrier_cpe/synth.v"
odb = "build/subcarrier_cpe/final.odb"
gds = "build/subcarrier_cpe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/subcarrier_cpe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/subcarrier_cpe.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
