# Luganville-EQ cluster, top level: the sign-off settings shared by its configurations
include = "signoff/eq_cluster.limits.toml"
patience = 4
related_clocks = [["clk", "axi_clk"]]

# scan_en raised while idle, so that GRAD_PEAK and BLOCKS hold behind their open clock gates. It
# counts for coverage and mutants, not at a release.
[[extra_bench]]
top = "eq_cluster_scan_tb"
files = ["tb/eq_tb_pkg.sv", "tb/eq_stream.sv", "tb/eq_axi_master.sv", "tb/eq_axi_monitor.sv",
  "tb/eq_cluster_scan_tb.sv"]
plusargs = ["+test=scan_hold"]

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

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

[[inserted]]
hold = { scan_en = 0, "eq_slice/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan segments are stitched in the layout, between slices on chains 0 to 2; the RTL ties scan_out[4] low. A slice reads its scan inputs only with scan_en = 1, so they are held too"

[power]
# Bumps of 16 um stand on a 45 um grid from (22, 22) um, VDD and VSS alternating. Each feeds the
# net's M9 straps under it, at four points a strap.
# bump sources, written by scripts/bump_sources.py from the M9 straps of pdn.tcl
sources.VDD = [
  ["M9", 18.08, 16.00], ["M9", 18.08, 20.00], ["M9", 18.08, 24.00], ["M9", 18.08, 28.00],
  ["M9", 24.48, 16.00], ["M9", 24.48, 20.00], ["M9", 24.48, 24.00], ["M9", 24.48, 28.00],
  ["M9", 18.08, 106.00], ["M9", 18.08, 110.00], ["M9", 18.08, 114.00], ["M9", 18.08, 118.00],
  ["M9", 24.48, 106.00], ["M9", 24.48, 110.00], ["M9", 24.48, 114.00], ["M9", 24.48, 118.00],
  ["M9", 62.88, 61.00], ["M9", 62.88, 65.00], ["M9", 62.88, 69.00], ["M9", 62.88, 73.00],
  ["M9", 69.28, 61.00], ["M9", 69.28, 65.00], ["M9", 69.28, 69.00], ["M9", 69.28, 73.00],
  ["M9", 62.88, 151.00], ["M9", 62.88, 155.00], ["M9", 62.88, 159.00], ["M9", 62.88, 163.00],
  ["M9", 69.28, 151.00], ["M9", 69.28, 155.00], ["M9", 69.28, 159.00], ["M9", 69.28, 163.00],
  ["M9", 107.68, 16.00], ["M9", 107.68, 20.00], ["M9", 107.68, 24.00], ["M9", 107.68, 28.00],
  ["M9", 114.08, 16.00], ["M9", 114.08, 20.00], ["M9", 114.08, 24.00], ["M9", 114.08, 28.00],
  ["M9", 107.68, 106.00], ["M9", 107.68, 110.00], ["M9", 107.68, 114.00], ["M9", 107.68, 118.00],
  ["M9", 114.08, 106.00], ["M9", 114.08, 110.00], ["M9", 114.08, 114.00], ["M9", 114.08, 118.00],
  ["M9", 152.48, 61.00], ["M9", 152.48, 65.00], ["M9", 152.48, 69.00], ["M9", 152.48, 73.00],
  ["M9", 158.88, 61.00], ["M9", 158.88, 65.00], ["M9", 158.88, 69.00], ["M9", 158.88, 73.00],
  ["M9", 152.48, 151.00], ["M9", 152.48, 155.00], ["M9", 152.48, 159.00], ["M9", 152.48, 163.00],
  ["M9", 158.88, 151.00], ["M9", 158.88, 155.00], ["M9", 158.88, 159.00], ["M9", 158.88, 163.00],
  ["M9", 197.28, 16.00], ["M9", 197.28, 20.00], ["M9", 197.28, 24.00], ["M9", 197.28, 28.00],
  ["M9", 203.68, 16.00], ["M9", 203.68, 20.00], ["M9", 203.68, 24.00], ["M9", 203.68, 28.00],
  ["M9", 197.28, 106.00], ["M9", 197.28, 110.00], ["M9", 197.28, 114.00], ["M9", 197.28, 118.00],
  ["M9", 203.68, 106.00], ["M9", 203.68, 110.00], ["M9", 203.68, 114.00], ["M9", 203.68, 118.00],
  ["M9", 242.08, 61.00], ["M9", 242.08, 65.00], ["M9", 242.08, 69.00], ["M9", 242.08, 73.00],
  ["M9", 248.48, 61.00], ["M9", 248.48, 65.00], ["M9", 248.48, 69.00], ["M9", 248.48, 73.00],
  ["M9", 242.08, 151.00], ["M9", 242.08, 155.00], ["M9", 242.08, 159.00], ["M9", 242.08, 163.00],
  ["M9", 248.48, 151.00], ["M9", 248.48, 155.00], ["M9", 248.48, 159.00], ["M9", 248.48, 163.00],
  ["M9", 286.88, 16.00], ["M9", 286.88, 20.00], ["M9", 286.88, 24.00], ["M9", 286.88, 28.00],
  ["M9", 293.28, 16.00], ["M9", 293.28, 20.00], ["M9", 293.28, 24.00], ["M9", 293.28, 28.00],
  ["M9", 286.88, 106.00], ["M9", 286.88, 110.00], ["M9", 286.88, 114.00], ["M9", 286.88, 118.00],
  ["M9", 293.28, 106.00], ["M9", 293.28, 110.00], ["M9", 293.28, 114.00], ["M9", 293.28, 118.00],
  ["M9", 331.68, 61.00], ["M9", 331.68, 65.00], ["M9", 331.68, 69.00], ["M9", 331.68, 73.00],
  ["M9", 338.08, 61.00], ["M9", 338.08, 65.00], ["M9", 338.08, 69.00], ["M9", 338.08, 73.00],
  ["M9", 331.68, 151.00], ["M9", 331.68, 155.00], ["M9", 331.68, 159.00], ["M9", 331.68, 163.00],
  ["M9", 338.08, 151.00], ["M9", 338.08, 155.00], ["M9", 338.08, 159.00], ["M9", 338.08, 163.00],
  ["M9", 376.48, 16.00], ["M9", 376.48, 20.00], ["M9", 376.48, 24.00], ["M9", 376.48, 28.00],
  ["M9", 382.88, 16.00], ["M9", 382.88, 20.00], ["M9", 382.88, 24.00], ["M9", 382.88, 28.00],
  ["M9", 376.48, 106.00], ["M9", 376.48, 110.00], ["M9", 376.48, 114.00], ["M9", 376.48, 118.00],
  ["M9", 382.88, 106.00], ["M9", 382.88, 110.00], ["M9", 382.88, 114.00], ["M9", 382.88, 118.00],
  ["M9", 421.28, 61.00], ["M9", 421.28, 65.00], ["M9", 421.28, 69.00], ["M9", 421.28, 73.00],
  ["M9", 427.68, 61.00], ["M9", 427.68, 65.00], ["M9", 427.68, 69.00], ["M9", 427.68, 73.00],
  ["M9", 421.28, 151.00], ["M9", 421.28, 155.00], ["M9", 421.28, 159.00], ["M9", 421.28, 163.00],
  ["M9", 427.68, 151.00], ["M9", 427.68, 155.00], ["M9", 427.68, 159.00], ["M9", 427.68, 163.00]
]
sources.VSS = [
  ["M9", 21.28, 61.00], ["M9", 21.28, 65.00], ["M9", 21.28, 69.00], ["M9", 21.28, 73.00],
  ["M9", 27.68, 61.00], ["M9", 27.68, 65.00], ["M9", 27.68, 69.00], ["M9", 27.68, 73.00],
  ["M9", 21.28, 151.00], ["M9", 21.28, 155.00], ["M9", 21.28, 159.00], ["M9", 21.28, 163.00],
  ["M9", 27.68, 151.00], ["M9", 27.68, 155.00], ["M9", 27.68, 159.00], ["M9", 27.68, 163.00],
  ["M9", 66.08, 16.00], ["M9", 66.08, 20.00], ["M9", 66.08, 24.00], ["M9", 66.08, 28.00],
  ["M9", 72.48, 16.00], ["M9", 72.48, 20.00], ["M9", 72.48, 24.00], ["M9", 72.48, 28.00],
  ["M9", 66.08, 106.00], ["M9", 66.08, 110.00], ["M9", 66.08, 114.00], ["M9", 66.08, 118.00],
  ["M9", 72.48, 106.00], ["M9", 72.48, 110.00], ["M9", 72.48, 114.00], ["M9", 72.48, 118.00],
  ["M9", 110.88, 61.00], ["M9", 110.88, 65.00], ["M9", 110.88, 69.00], ["M9", 110.88, 73.00],
  ["M9", 117.28, 61.00], ["M9", 117.28, 65.00], ["M9", 117.28, 69.00], ["M9", 117.28, 73.00],
  ["M9", 110.88, 151.00], ["M9", 110.88, 155.00], ["M9", 110.88, 159.00], ["M9", 110.88, 163.00],
  ["M9", 117.28, 151.00], ["M9", 117.28, 155.00], ["M9", 117.28, 159.00], ["M9", 117.28, 163.00],
  ["M9", 155.68, 16.00], ["M9", 155.68, 20.00], ["M9", 155.68, 24.00], ["M9", 155.68, 28.00],
  ["M9", 162.08, 16.00], ["M9", 162.08, 20.00], ["M9", 162.08, 24.00], ["M9", 162.08, 28.00],
  ["M9", 155.68, 106.00], ["M9", 155.68, 110.00], ["M9", 155.68, 114.00], ["M9", 155.68, 118.00],
  ["M9", 162.08, 106.00], ["M9", 162.08, 110.00], ["M9", 162.08, 114.00], ["M9", 162.08, 118.00],
  ["M9", 200.48, 61.00], ["M9", 200.48, 65.00], ["M9", 200.48, 69.00], ["M9", 200.48, 73.00],
  ["M9", 206.88, 61.00], ["M9", 206.88, 65.00], ["M9", 206.88, 69.00], ["M9", 206.88, 73.00],
  ["M9", 200.48, 151.00], ["M9", 200.48, 155.00], ["M9", 200.48, 159.00], ["M9", 200.48, 163.00],
  ["M9", 206.88, 151.00], ["M9", 206.88, 155.00], ["M9", 206.88, 159.00], ["M9", 206.88, 163.00],
  ["M9", 245.28, 16.00], ["M9", 245.28, 20.00], ["M9", 245.28, 24.00], ["M9", 245.28, 28.00],
  ["M9", 251.68, 16.00], ["M9", 251.68, 20.00], ["M9", 251.68, 24.00], ["M9", 251.68, 28.00],
  ["M9", 245.28, 106.00], ["M9", 245.28, 110.00], ["M9", 245.28, 114.00], ["M9", 245.28, 118.00],
  ["M9", 251.68, 106.00], ["M9", 251.68, 110.00], ["M9", 251.68, 114.00], ["M9", 251.68, 118.00],
  ["M9", 290.08, 61.00], ["M9", 290.08, 65.00], ["M9", 290.08, 69.00], ["M9", 290.08, 73.00],
  ["M9", 296.48, 61.00], ["M9", 296.48, 65.00], ["M9", 296.48, 69.00], ["M9", 296.48, 73.00],
  ["M9", 290.08, 151.00], ["M9", 290.08, 155.00], ["M9", 290.08, 159.00], ["M9", 290.08, 163.00],
  ["M9", 296.48, 151.00], ["M9", 296.48, 155.00], ["M9", 296.48, 159.00], ["M9", 296.48, 163.00],
  ["M9", 334.88, 16.00], ["M9", 334.88, 20.00], ["M9", 334.88, 24.00], ["M9", 334.88, 28.00],
  ["M9", 341.28, 16.00], ["M9", 341.28, 20.00], ["M9", 341.28, 24.00], ["M9", 341.28, 28.00],
  ["M9", 334.88, 106.00], ["M9", 334.88, 110.00], ["M9", 334.88, 114.00], ["M9", 334.88, 118.00],
  ["M9", 341.28, 106.00], ["M9", 341.28, 110.00], ["M9", 341.28, 114.00], ["M9", 341.28, 118.00],
  ["M9", 379.68, 61.00], ["M9", 379.68, 65.00], ["M9", 379.68, 69.00], ["M9", 379.68, 73.00],
  ["M9", 386.08, 61.00], ["M9", 386.08, 65.00], ["M9", 386.08, 69.00], ["M9", 386.08, 73.00],
  ["M9", 379.68, 151.00], ["M9", 379.68, 155.00], ["M9", 379.68, 159.00], ["M9", 379.68, 163.00],
  ["M9", 386.08, 151.00], ["M9", 386.08, 155.00], ["M9", 386.08, 159.00], ["M9", 386.08, 163.00],
  ["M9", 424.48, 16.00], ["M9", 424.48, 20.00], ["M9", 424.48, 24.00], ["M9", 424.48, 28.00],
  ["M9", 430.88, 16.00], ["M9", 430.88, 20.00], ["M9", 430.88, 24.00], ["M9", 430.88, 28.00],
  ["M9", 424.48, 106.00], ["M9", 424.48, 110.00], ["M9", 424.48, 114.00], ["M9", 424.48, 118.00],
  ["M9", 430.88, 106.00], ["M9", 430.88, 110.00], ["M9", 430.88, 114.00], ["M9", 430.88, 118.00]
]
# end of bump sources
