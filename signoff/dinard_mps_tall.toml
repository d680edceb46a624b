include = "signoff/dinard_mps_tall.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build_tall/synth/dinard_mps.v"
def = "build_tall/layout/final.def"
gds = "build_tall/layout/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "7.8125" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "7.8125" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_NS = "7.8125" }

# Electrical limits of the specification. The data limit is the slow library's delay-table point
# 1.263 ns less 10%; the constraints also bound clock paths at 0.3 ns.
[timing]
max_slew_ns = 1.13
max_fanout = 8

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Test-mode port budgets of the specification: the scan ports take 40% of
# their chain's clock period, and the functional ports, which the tester
# holds or ignores in the test modes, take the shorter of their own budgets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Runs of the top-level bench beyond the twelve of design.json: the reports_lost race and the
# runs written for three mutant survivors of release 1.1
[[extra_bench]]
top = "mps_tb"
files = ["model/mps_model_pkg.sv", "tb/mps_tb.sv"]
plusargs = ["+test=lost_race", "+test=afe_capture", "+test=full_scale", "+test=pen_six_last"]

# The ring node around ring resets in gapless streams of frames
[[extra_bench]]
top = "mps_ring_reset_tb"
files = ["tb/ring_reset_tb.sv"]
plusargs = ["+test=inside", "+test=boundary", "+test=cut"]

# Setup margin of the specification's release 1.3 target, set by the buffer reads
[[goal]]
figure = "setup_slack_ns"
min = 0.30

# Workload power of the specification's release 1.1 target, read with the
# clock and register shares that the power check reports beside it
[[goal]]
figure = "power_mw"
max = 60

# The kit's extra rules run on one core and took 72 minutes on this die,
# which sets the length of a whole run; a release run leaves them out
[decks]
extra_rules = true

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.side_full", "u_capture.drop_toggle", "u_capture.winerr_toggle", "u_mixer.side_own", "u_mixer.side_done", "u_regfile.ring_ack", "u_ring.req"]
reason = "levels and toggles of the buffer-side and ring handshakes, each into a two-flop mps_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_rst.sync"]
reason = "the core's in-reset level reaches the ring node only through a two-flop mps_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.ring_rdata", "u_regfile.ring_bad_addr"]
reason = "held while ring_ack is high; the ring node loads them on its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.addr", "u_ring.wdata", "u_ring.we"]
reason = "hold registers stable while the request is high; the register file acts on its synchronized request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_rst.meta", "u_core_rst.sync"]
reason = "asynchronous reset port into its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_pin_rst.meta"]
reason = "core reset port into the two-flop synchronizer of the memory-port reset level, which has no asynchronous reset and so moves only on core_clk edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["afe_rst_n"]
to = ["u_afe_rst.meta", "u_afe_rst.sync"]
reason = "asynchronous reset port into its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_rst.meta", "u_ring_rst.sync"]
reason = "asynchronous reset port into its reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["core_rst_n", "afe_rst_n", "ring_rst_n"]
reason = "in test mode the reset synchronizers are bypassed and the raw ports reset their domains; the tester holds them inactive while shifting and capturing"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_ring.addr", "u_ring.wdata", "u_ring.we"]
reason = "in capture only one domain is clocked per pattern, so the ring hold registers never change under a core capture"
