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
lib = "build/macro_views/fakeregfile_128x64.lib"          # the kit's view without power: the SRAM estimate is macro_mw

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# Partition port budgets, derived from the top's in the constraints document
[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "out_*"
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.11]

[[timing.port]]
name = "bist_mode"
input_ns = [0.0, 0.11]

[[timing.port]]
name = "freq_*"
input_ns = [0.0, 0.11]
output_ns = [0.0, 0.06]

[[timing.port]]
name = "rp_*"
output_ns = [0.0, 0.06]

[[timing.port]]
name = "quad_*"
input_ns = [0.0, 0.26]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.26]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.22]

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.22]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# POWER
# The window is the power-virus run's steady state, from its first delivered
# word to its last, as the bench prints them (steady_start_ns, steady_end_ns).
[power]
from_ns = 74.0
to_ns = 1890.0
