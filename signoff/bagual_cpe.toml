include = ["signoff/bagual_cpe.limits.toml", "signoff/bagual_cpe.bumps.toml"]
design = "design.json"
patience = 3                       # the top carries four partitions, so every tool gets three times as long

[files]
synth = "build/bagual_cpe/synth.v"
odb = "build/bagual_cpe/final.odb"
gds = "build/bagual_cpe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bagual_cpe.func.sdc"]
vars = { clock_period = "888.888" }   # core period in ps

[[mode]]
name = "shift"
sdc = ["constraints/bagual_cpe.shift.sdc"]
vars = { clock_period = "888.888" }   # core period in ps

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
lef = "build/subcarrier_cpe/abstract/subcarrier_cpe.lef"   # the LEF the top was placed and routed with: the routed block's pins and outline, its obstructions short of the edge fill
gds = "build/subcarrier_cpe/final.gds"
lib = { slow = "build/subcarrier_cpe/views/subcarrier_cpe_ss.lib", fast = "build/subcarrier_cpe/views/subcarrier_cpe_ff.lib", typical = "build/subcarrier_cpe/views/subcarrier_cpe_tt.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (DLLx1, open while the launching clock is low) where the top's own segment passes from the ring's tree to the core's, inserted with the chains"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement: scan_in keeps its link to u_sc0, and the top's own segment runs from u_sc3's scan_out to scan_out"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "sc*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]

# In shift mode the ring ports count from the mean arrival, since the clock tree
# stage balances the ring's tree to the core's. Before that balance the two
# stood up to 400 ps apart (391 ps on the second routed top), and the budgets are
# half the scan period, less or more those 400 ps where they bind.
[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.60]
output_ns = [0.40, 5.0]

# CLOCK-DOMAIN CROSSINGS
# The crossing list of the specification's top implementation section. The
# synchronizers take the synchronized resets of their own domains.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta"]
modes = ["func"]
reason = "asynchronous core reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.meta"]
modes = ["func"]
reason = "asynchronous ring reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.reset_n_out"]
modes = ["func"]
reason = "the synchronized ring reset tells the core that the ring is in reset, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request_toggle", "u_config_crossing.bist_toggle", "u_config_crossing.acknowledge_toggle", "u_config_crossing.reload_request", "u_status_crossing.snapshot_toggle", "u_status_crossing.acknowledge_toggle"]
gated_by = ["u_core_reset.reset_n_out", "u_ring_reset.reset_n_out"]
reason = "configuration request, memory test start and status acknowledge toggles into the core, configuration acknowledge, reload request and status snapshot toggle into the ring, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.held_config"]
to = ["u_config_crossing.core_config"]
reason = "held configuration set, copied into the core shadows when the synchronized request toggle differs from the acknowledge toggle, and unchanged until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.held_status"]
to = ["u_status_crossing.ring_status"]
reason = "held status snapshot, copied into the ring when the synchronized snapshot toggle differs from the acknowledge toggle, and unchanged until the acknowledge returns"

# HARDENED PARTITION
# The keep covers the modules inside subcarrier_cpe, which then have no instance of their own.
[[mutants.keep]]
module = "subcarrier_cpe"
reason = "hardened partition with its own bench, coverage and mutant run at its own level (signoff/subcarrier_cpe.toml), which covers the modules in rtl/subcarrier/ and sram_2p_128x64"

# POWER
# The window is the power-virus run's measured span, as the bench prints it
# (virus_start_ns, virus_end_ns). The bump feed points are generated.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# PLANTED FAULTS
# The bench's bit-exact output check must catch a wrong word or quadrant at one
# partition's pins, where hard decisions and FREQ reads stay right.
[[fault]]
patch = "tests/cases/top/fault_freq_word_swap.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/top/fault_quadrant_flip.patch"
fails = "bench"

# The controller bench: cases of the frequency controller at the ports that the
# top bench does not run. Coverage and mutants count its runs; make
# controller-bench runs them alone.
[[extra_bench]]
top = "controller_tb"
files = ["tb/models/fakeregfile_128x64.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv", "tb/top_bench_pkg.sv", "tb/ring_agent.sv", "tb/symbol_agent.sv", "tests/controller_tb.sv"]
plusargs = ["+test=search_dropped"]

# The controller must drop the matcher's request when CTRL.enable falls during a
# search (run search_dropped of the controller bench).
[[fault]]
patch = "tests/cases/top/fault_search_request_kept.patch"
command = "make controller-bench SIGNOFF_TOP=bagual_cpe"
says = "search_dropped: failed"
