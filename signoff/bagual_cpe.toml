include = ["signoff/bagual_cpe.limits.toml", "signoff/bagual_cpe.bumps.toml"]
design = "design.json"

[files]
synth = "build/bagual_cpe/synth.v"
odb = "build/bagual_cpe/final.odb"
gds = "build/bagual_cpe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bagual_cpe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bagual_cpe.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = "build/macro_views/fakeram_256x64.lib"          # the kit's view without power: the SRAM estimate is macro_mw

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
lib = "build/macro_views/fakeram7_256x32.lib"          # the kit's view without power: the SRAM estimate is macro_mw

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib = "build/macro_views/fakeregfile_128x64.lib"          # the kit's view without power: the SRAM estimate is macro_mw

[[macro]]
name = "subcarrier_cpe"
lef = "build/subcarrier_cpe/views/subcarrier_cpe.lef"
gds = "build/subcarrier_cpe/final.gds"
lib = { slow = "build/subcarrier_cpe/views/subcarrier_cpe_ss.lib", fast = "build/subcarrier_cpe/views/subcarrier_cpe_ff.lib", typical = "build/subcarrier_cpe/views/subcarrier_cpe_tt.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (DLLx1, open while the launching clock is low) where a chain passes from one clock tree to another, inserted with the chains"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "sc*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# HARDENED PARTITION
# The keep covers the modules inside subcarrier_cpe, which then have no instance of their own.
[[mutants.keep]]
module = "subcarrier_cpe"
reason = "hardened partition with its own bench, coverage and mutant run at its own level (signoff/subcarrier_cpe.toml), which covers the modules in rtl/subcarrier/ and sram_2p_128x64"

# POWER
# The window is the power-virus run's measured span, as the bench prints it
# (virus_start_ns, virus_end_ns). The bump feed points are generated.
[power]
from_ns = 1580.6
to_ns = 81501.0
