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
# Bumps of 16 um stand on a 45 um grid of four rows and ten columns, centred on the die with equal
# margins at both ends, VDD and VSS alternating (the integration notes' bump plan). Only bumps
# wholly on the die count. Each feeds the net's M9 straps under it, at four points a strap.
# bump sources, written by scripts/bump_sources.py from the M9 straps of pdn.tcl
# bump sites (net, x, y in um): VDD 9.75 17.28, VSS 9.75 62.28, VDD 9.75 107.28, VSS 9.75 152.28, VSS 54.75 17.28, VDD 54.75 62.28, VSS 54.75 107.28, VDD 54.75 152.28, VDD 99.75 17.28, VSS 99.75 62.28, VDD 99.75 107.28, VSS 99.75 152.28, VSS 144.75 17.28, VDD 144.75 62.28, VSS 144.75 107.28, VDD 144.75 152.28, VDD 189.75 17.28, VSS 189.75 62.28, VDD 189.75 107.28, VSS 189.75 152.28, VSS 234.75 17.28, VDD 234.75 62.28, VSS 234.75 107.28, VDD 234.75 152.28, VDD 279.75 17.28, VSS 279.75 62.28, VDD 279.75 107.28, VSS 279.75 152.28, VSS 324.75 17.28, VDD 324.75 62.28, VSS 324.75 107.28, VDD 324.75 152.28, VDD 369.75 17.28, VSS 369.75 62.28, VDD 369.75 107.28, VSS 369.75 152.28, VSS 414.75 17.28, VDD 414.75 62.28, VSS 414.75 107.28, VDD 414.75 152.28
sources.VDD = [
  ["M9", 5.28, 11.28], ["M9", 5.28, 15.28], ["M9", 5.28, 19.28], ["M9", 5.28, 23.28],
  ["M9", 11.68, 11.28], ["M9", 11.68, 15.28], ["M9", 11.68, 19.28], ["M9", 11.68, 23.28],
  ["M9", 5.28, 101.28], ["M9", 5.28, 105.28], ["M9", 5.28, 109.28], ["M9", 5.28, 113.28],
  ["M9", 11.68, 101.28], ["M9", 11.68, 105.28], ["M9", 11.68, 109.28], ["M9", 11.68, 113.28],
  ["M9", 50.08, 56.28], ["M9", 50.08, 60.28], ["M9", 50.08, 64.28], ["M9", 50.08, 68.28],
  ["M9", 56.48, 56.28], ["M9", 56.48, 60.28], ["M9", 56.48, 64.28], ["M9", 56.48, 68.28],
  ["M9", 50.08, 146.28], ["M9", 50.08, 150.28], ["M9", 50.08, 154.28], ["M9", 50.08, 158.28],
  ["M9", 56.48, 146.28], ["M9", 56.48, 150.28], ["M9", 56.48, 154.28], ["M9", 56.48, 158.28],
  ["M9", 94.88, 11.28], ["M9", 94.88, 15.28], ["M9", 94.88, 19.28], ["M9", 94.88, 23.28],
  ["M9", 101.28, 11.28], ["M9", 101.28, 15.28], ["M9", 101.28, 19.28], ["M9", 101.28, 23.28],
  ["M9", 94.88, 101.28], ["M9", 94.88, 105.28], ["M9", 94.88, 109.28], ["M9", 94.88, 113.28],
  ["M9", 101.28, 101.28], ["M9", 101.28, 105.28], ["M9", 101.28, 109.28], ["M9", 101.28, 113.28],
  ["M9", 139.68, 56.28], ["M9", 139.68, 60.28], ["M9", 139.68, 64.28], ["M9", 139.68, 68.28],
  ["M9", 146.08, 56.28], ["M9", 146.08, 60.28], ["M9", 146.08, 64.28], ["M9", 146.08, 68.28],
  ["M9", 139.68, 146.28], ["M9", 139.68, 150.28], ["M9", 139.68, 154.28], ["M9", 139.68, 158.28],
  ["M9", 146.08, 146.28], ["M9", 146.08, 150.28], ["M9", 146.08, 154.28], ["M9", 146.08, 158.28],
  ["M9", 184.48, 11.28], ["M9", 184.48, 15.28], ["M9", 184.48, 19.28], ["M9", 184.48, 23.28],
  ["M9", 190.88, 11.28], ["M9", 190.88, 15.28], ["M9", 190.88, 19.28], ["M9", 190.88, 23.28],
  ["M9", 184.48, 101.28], ["M9", 184.48, 105.28], ["M9", 184.48, 109.28], ["M9", 184.48, 113.28],
  ["M9", 190.88, 101.28], ["M9", 190.88, 105.28], ["M9", 190.88, 109.28], ["M9", 190.88, 113.28],
  ["M9", 229.28, 56.28], ["M9", 229.28, 60.28], ["M9", 229.28, 64.28], ["M9", 229.28, 68.28],
  ["M9", 235.68, 56.28], ["M9", 235.68, 60.28], ["M9", 235.68, 64.28], ["M9", 235.68, 68.28],
  ["M9", 229.28, 146.28], ["M9", 229.28, 150.28], ["M9", 229.28, 154.28], ["M9", 229.28, 158.28],
  ["M9", 235.68, 146.28], ["M9", 235.68, 150.28], ["M9", 235.68, 154.28], ["M9", 235.68, 158.28],
  ["M9", 274.08, 11.28], ["M9", 274.08, 15.28], ["M9", 274.08, 19.28], ["M9", 274.08, 23.28],
  ["M9", 280.48, 11.28], ["M9", 280.48, 15.28], ["M9", 280.48, 19.28], ["M9", 280.48, 23.28],
  ["M9", 274.08, 101.28], ["M9", 274.08, 105.28], ["M9", 274.08, 109.28], ["M9", 274.08, 113.28],
  ["M9", 280.48, 101.28], ["M9", 280.48, 105.28], ["M9", 280.48, 109.28], ["M9", 280.48, 113.28],
  ["M9", 318.88, 56.28], ["M9", 318.88, 60.28], ["M9", 318.88, 64.28], ["M9", 318.88, 68.28],
  ["M9", 325.28, 56.28], ["M9", 325.28, 60.28], ["M9", 325.28, 64.28], ["M9", 325.28, 68.28],
  ["M9", 331.68, 56.28], ["M9", 331.68, 60.28], ["M9", 331.68, 64.28], ["M9", 331.68, 68.28],
  ["M9", 318.88, 146.28], ["M9", 318.88, 150.28], ["M9", 318.88, 154.28], ["M9", 318.88, 158.28],
  ["M9", 325.28, 146.28], ["M9", 325.28, 150.28], ["M9", 325.28, 154.28], ["M9", 325.28, 158.28],
  ["M9", 331.68, 146.28], ["M9", 331.68, 150.28], ["M9", 331.68, 154.28], ["M9", 331.68, 158.28],
  ["M9", 363.68, 11.28], ["M9", 363.68, 15.28], ["M9", 363.68, 19.28], ["M9", 363.68, 23.28],
  ["M9", 370.08, 11.28], ["M9", 370.08, 15.28], ["M9", 370.08, 19.28], ["M9", 370.08, 23.28],
  ["M9", 376.48, 11.28], ["M9", 376.48, 15.28], ["M9", 376.48, 19.28], ["M9", 376.48, 23.28],
  ["M9", 363.68, 101.28], ["M9", 363.68, 105.28], ["M9", 363.68, 109.28], ["M9", 363.68, 113.28],
  ["M9", 370.08, 101.28], ["M9", 370.08, 105.28], ["M9", 370.08, 109.28], ["M9", 370.08, 113.28],
  ["M9", 376.48, 101.28], ["M9", 376.48, 105.28], ["M9", 376.48, 109.28], ["M9", 376.48, 113.28],
  ["M9", 408.48, 56.28], ["M9", 408.48, 60.28], ["M9", 408.48, 64.28], ["M9", 408.48, 68.28],
  ["M9", 414.88, 56.28], ["M9", 414.88, 60.28], ["M9", 414.88, 64.28], ["M9", 414.88, 68.28],
  ["M9", 421.28, 56.28], ["M9", 421.28, 60.28], ["M9", 421.28, 64.28], ["M9", 421.28, 68.28],
  ["M9", 408.48, 146.28], ["M9", 408.48, 150.28], ["M9", 408.48, 154.28], ["M9", 408.48, 158.28],
  ["M9", 414.88, 146.28], ["M9", 414.88, 150.28], ["M9", 414.88, 154.28], ["M9", 414.88, 158.28],
  ["M9", 421.28, 146.28], ["M9", 421.28, 150.28], ["M9", 421.28, 154.28], ["M9", 421.28, 158.28]
]
sources.VSS = [
  ["M9", 8.48, 56.28], ["M9", 8.48, 60.28], ["M9", 8.48, 64.28], ["M9", 8.48, 68.28],
  ["M9", 14.88, 56.28], ["M9", 14.88, 60.28], ["M9", 14.88, 64.28], ["M9", 14.88, 68.28],
  ["M9", 8.48, 146.28], ["M9", 8.48, 150.28], ["M9", 8.48, 154.28], ["M9", 8.48, 158.28],
  ["M9", 14.88, 146.28], ["M9", 14.88, 150.28], ["M9", 14.88, 154.28], ["M9", 14.88, 158.28],
  ["M9", 53.28, 11.28], ["M9", 53.28, 15.28], ["M9", 53.28, 19.28], ["M9", 53.28, 23.28],
  ["M9", 59.68, 11.28], ["M9", 59.68, 15.28], ["M9", 59.68, 19.28], ["M9", 59.68, 23.28],
  ["M9", 53.28, 101.28], ["M9", 53.28, 105.28], ["M9", 53.28, 109.28], ["M9", 53.28, 113.28],
  ["M9", 59.68, 101.28], ["M9", 59.68, 105.28], ["M9", 59.68, 109.28], ["M9", 59.68, 113.28],
  ["M9", 98.08, 56.28], ["M9", 98.08, 60.28], ["M9", 98.08, 64.28], ["M9", 98.08, 68.28],
  ["M9", 104.48, 56.28], ["M9", 104.48, 60.28], ["M9", 104.48, 64.28], ["M9", 104.48, 68.28],
  ["M9", 98.08, 146.28], ["M9", 98.08, 150.28], ["M9", 98.08, 154.28], ["M9", 98.08, 158.28],
  ["M9", 104.48, 146.28], ["M9", 104.48, 150.28], ["M9", 104.48, 154.28], ["M9", 104.48, 158.28],
  ["M9", 142.88, 11.28], ["M9", 142.88, 15.28], ["M9", 142.88, 19.28], ["M9", 142.88, 23.28],
  ["M9", 149.28, 11.28], ["M9", 149.28, 15.28], ["M9", 149.28, 19.28], ["M9", 149.28, 23.28],
  ["M9", 142.88, 101.28], ["M9", 142.88, 105.28], ["M9", 142.88, 109.28], ["M9", 142.88, 113.28],
  ["M9", 149.28, 101.28], ["M9", 149.28, 105.28], ["M9", 149.28, 109.28], ["M9", 149.28, 113.28],
  ["M9", 187.68, 56.28], ["M9", 187.68, 60.28], ["M9", 187.68, 64.28], ["M9", 187.68, 68.28],
  ["M9", 194.08, 56.28], ["M9", 194.08, 60.28], ["M9", 194.08, 64.28], ["M9", 194.08, 68.28],
  ["M9", 187.68, 146.28], ["M9", 187.68, 150.28], ["M9", 187.68, 154.28], ["M9", 187.68, 158.28],
  ["M9", 194.08, 146.28], ["M9", 194.08, 150.28], ["M9", 194.08, 154.28], ["M9", 194.08, 158.28],
  ["M9", 232.48, 11.28], ["M9", 232.48, 15.28], ["M9", 232.48, 19.28], ["M9", 232.48, 23.28],
  ["M9", 238.88, 11.28], ["M9", 238.88, 15.28], ["M9", 238.88, 19.28], ["M9", 238.88, 23.28],
  ["M9", 232.48, 101.28], ["M9", 232.48, 105.28], ["M9", 232.48, 109.28], ["M9", 232.48, 113.28],
  ["M9", 238.88, 101.28], ["M9", 238.88, 105.28], ["M9", 238.88, 109.28], ["M9", 238.88, 113.28],
  ["M9", 277.28, 56.28], ["M9", 277.28, 60.28], ["M9", 277.28, 64.28], ["M9", 277.28, 68.28],
  ["M9", 283.68, 56.28], ["M9", 283.68, 60.28], ["M9", 283.68, 64.28], ["M9", 283.68, 68.28],
  ["M9", 277.28, 146.28], ["M9", 277.28, 150.28], ["M9", 277.28, 154.28], ["M9", 277.28, 158.28],
  ["M9", 283.68, 146.28], ["M9", 283.68, 150.28], ["M9", 283.68, 154.28], ["M9", 283.68, 158.28],
  ["M9", 322.08, 11.28], ["M9", 322.08, 15.28], ["M9", 322.08, 19.28], ["M9", 322.08, 23.28],
  ["M9", 328.48, 11.28], ["M9", 328.48, 15.28], ["M9", 328.48, 19.28], ["M9", 328.48, 23.28],
  ["M9", 322.08, 101.28], ["M9", 322.08, 105.28], ["M9", 322.08, 109.28], ["M9", 322.08, 113.28],
  ["M9", 328.48, 101.28], ["M9", 328.48, 105.28], ["M9", 328.48, 109.28], ["M9", 328.48, 113.28],
  ["M9", 366.88, 56.28], ["M9", 366.88, 60.28], ["M9", 366.88, 64.28], ["M9", 366.88, 68.28],
  ["M9", 373.28, 56.28], ["M9", 373.28, 60.28], ["M9", 373.28, 64.28], ["M9", 373.28, 68.28],
  ["M9", 366.88, 146.28], ["M9", 366.88, 150.28], ["M9", 366.88, 154.28], ["M9", 366.88, 158.28],
  ["M9", 373.28, 146.28], ["M9", 373.28, 150.28], ["M9", 373.28, 154.28], ["M9", 373.28, 158.28],
  ["M9", 411.68, 11.28], ["M9", 411.68, 15.28], ["M9", 411.68, 19.28], ["M9", 411.68, 23.28],
  ["M9", 418.08, 11.28], ["M9", 418.08, 15.28], ["M9", 418.08, 19.28], ["M9", 418.08, 23.28],
  ["M9", 411.68, 101.28], ["M9", 411.68, 105.28], ["M9", 411.68, 109.28], ["M9", 411.68, 113.28],
  ["M9", 418.08, 101.28], ["M9", 418.08, 105.28], ["M9", 418.08, 109.28], ["M9", 418.08, 113.28]
]
# end of bump sources
