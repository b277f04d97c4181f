# Luganville-EQ cluster, top level: the sign-off settings shared by its configurations
include = "signoff/eq_cluster.limits.toml"
patience = 4
related_clocks = [["clk", "axi_clk"]]

# scan_en raised while idle, so that GRAD_PEAK and BLOCKS hold behind their open clock gates. It
# counts for coverage and mutants, not at a release.
[[extra_bench]]
top = "eq_cluster_scan_tb"
files = ["tb/eq_tb_pkg.sv", "tb/eq_stream.sv", "tb/eq_axi_master.sv", "tb/eq_axi_monitor.sv",
  "tb/eq_slice_assertions.sv", "tb/eq_cluster_scan_tb.sv"]
plusargs = ["+test=scan_hold"]

# Four clusters joined as a lane and configured through the first one's slave port: every cluster's
# registers at its hop count, the latency of each hop, resets in the lane and the longest wait. The
# runs of min_resets start from random state, and in the run responder a slave of the bench takes
# cluster 1's place. It counts for coverage and mutants, not at a release.
[[extra_bench]]
top = "eq_lane_tb"
files = ["tb/eq_tb_pkg.sv", "tb/eq_axi_master.sv", "tb/eq_axi_monitor.sv", "tb/eq_axi_responder.sv",
  "tb/eq_lane_stream.sv", "tb/eq_slice_assertions.sv", "tb/eq_lane_tb.sv"]
plusargs = ["+test=registers", "+test=coefficients", "+test=axi_reset", "+test=core_reset", "+test=held_read",
  "+test=longest_wait", "+test=min_resets +access=read +verilator+rand+reset+2",
  "+test=min_resets +access=write +verilator+rand+reset+2", "+test=responder"]

# Each breaks one of the assertions that tb/eq_slice_assertions.sv binds into the RTL. The design
# check refuses binds in design.json's bench, so the project's four-state run of that bench, which
# adds them, must print the assertion's message.
[[fault]]
patch = "tests/cases/eq_slice_op_in_gradient.patch"
command = "tools/sim_bench.sh +test=adapt"
says = "eq_slice: coefficient operation on ctl_in during the gradient phase"

[[fault]]
patch = "tests/cases/eq_slice_capture_in_gradient.patch"
command = "tools/sim_bench.sh +test=adapt"
says = "eq_slice_gradient: capture while snapshots are read"

[[fault]]
patch = "tests/cases/eq_slice_grad_valid_early.patch"
command = "tools/sim_bench.sh +test=adapt"
says = "eq_slice_update: grad_valid not five cycles after a funnel or read on ctl_in"

[[fault]]
patch = "tests/cases/eq_update_ctrl_step_on_funnel.patch"
command = "tools/sim_bench.sh +test=adapt"
says = "eq_update_ctrl: step to apply in the cycle of a funnel issue"

[[mode]]
name = "func"
sdc = ["constraints/eq_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_cluster.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "both resets are held inactive during scan shift"

[[inserted]]
hold = { scan_en = 0, "eq_slice/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan segments are stitched in the layout, between slices on chains 0 to 2; the RTL ties scan_out[4] low. A slice reads its scan inputs only with scan_en = 1, so they are held too"
