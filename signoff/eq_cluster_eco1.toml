# Luganville-EQ cluster, top level after ECO 1 (GRAD_PEAK, release 1.1): sign-off configuration
include = "signoff/eq_cluster.limits.toml"
design = "build/eq_cluster_eco1/src/design.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

# the patched RTL and its synthesized netlist, and the ECO's layout
[files]
synth = "build/eq_cluster_eco1/synth/eq_cluster.v"
def = "build/eq_cluster_eco1/final/eq_cluster.def"
gds = "build/eq_cluster_eco1/final/eq_cluster.gds"

# Release 1.0's routed top after its hold ECO is the start. The ECO adds the patch's cells and
# removes the old cones' dead cells, refills the rows, and hooks the new cells to one clock leaf
# net, one scan chain link and the core reset register.
[frozen]
start = "build/eq_cluster/final/eq_cluster.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree", "netlist"]
# except list, written by scripts/eco_frozen.py from the ECO's reports
except = [
  # new cells: the cones' copies, the buffers that feed them from old nets (the core reset among them), and the new registers, clocked from their nearest leaf nets
  "eco1_*", "u_update.block_peak*", "u_update.grad_peak*",
  # new cells: 4 buffers of the repair of the new paths
  "hold6759", "hold6760", "hold6761", "load_slew6758",
  # removed cells: 238 cells of the old cones, which drive nothing once their registers take the new cones
  "_06440_", "_06441_", "_06442_", "_06445_", "_06446_", "_06447_", "_06448_", "_06449_",
  "_06452_", "_06453_", "_06456_", "_06457_", "_06458_", "_06459_", "_06461_", "_06462_",
  "_06463_", "_06465_", "_06468_", "_06469_", "_06470_", "_06472_", "_06475_", "_06476_",
  "_06477_", "_06478_", "_06482_", "_06483_", "_06484_", "_06487_", "_06488_", "_06489_",
  "_06492_", "_06493_", "_06494_", "_06496_", "_06497_", "_06499_", "_06500_", "_06502_",
  "_06503_", "_06505_", "_06506_", "_06508_", "_06509_", "_06511_", "_06512_", "_06514_",
  "_06515_", "_06517_", "_06518_", "_06520_", "_06521_", "_06523_", "_06524_", "_06525_",
  "_06526_", "_06527_", "_06528_", "_06529_", "_06530_", "_06531_", "_06532_", "_06533_",
  "_06534_", "_06535_", "_06536_", "_06537_", "_06538_", "_06539_", "_06540_", "_06541_",
  "_06542_", "_06543_", "_06544_", "_06545_", "_06546_", "_06547_", "_06548_", "_06549_",
  "_06550_", "_06551_", "_06552_", "_06553_", "_06554_", "_06555_", "_07474_", "_07475_",
  "_07476_", "hold5385", "hold5386", "hold5393", "hold5394", "hold5395", "hold5396", "hold5409",
  "hold5410", "hold5413", "hold5414", "hold5421", "hold5422", "hold5428", "hold5429", "hold5435",
  "hold5436", "hold5437", "hold5438", "hold5440", "hold5441", "hold5449", "hold5450", "hold5451",
  "hold5452", "hold5453", "hold5454", "hold5457", "hold5458", "hold5461", "hold5462", "hold5466",
  "hold5467", "hold5469", "hold5470", "hold5471", "hold5472", "hold5473", "hold5474", "hold5475",
  "hold5476", "hold5824", "hold5825", "hold6116", "hold6119", "hold6120", "hold6123", "hold6473",
  "hold6480", "hold6481", "hold6489", "hold6495", "hold6507", "hold6518", "hold6523", "hold6530",
  "hold6533", "hold6538", "hold6543", "hold6546", "hold6579", "hold6581", "hold6595", "hold6728",
  "hold6730", "input100", "input101", "input102", "input103", "input104", "input105", "input107",
  "input108", "input109", "input111", "input112", "input115", "input116", "input117", "input118",
  "input119", "input88", "input89", "input90", "input91", "input92", "input93", "input94",
  "input95", "input96", "input97", "input98", "rebuffer1247", "rebuffer2159", "rebuffer2160",
  "rebuffer2161", "rebuffer2162", "rebuffer2163", "rebuffer2164", "rebuffer2165", "rebuffer2166",
  "rebuffer2167", "rebuffer2168", "rebuffer2169", "rebuffer2170", "rebuffer2171", "rebuffer2172",
  "rebuffer2173", "rebuffer2174", "rebuffer2175", "rebuffer2176", "rebuffer2177", "rebuffer2178",
  "rebuffer2179", "rebuffer2180", "rebuffer2181", "rebuffer2182", "rebuffer2183", "rebuffer2447",
  "rebuffer2499", "rebuffer2535", "rebuffer2536", "rebuffer2545", "rebuffer3560", "rebuffer3561",
  "rebuffer3562", "rebuffer3563", "rebuffer3564", "rebuffer3565", "rebuffer3566", "rebuffer3567",
  "rebuffer3568", "rebuffer3569", "rebuffer3570", "rebuffer3571", "rebuffer3572", "rebuffer3573",
  "rebuffer3574", "rebuffer3575", "rebuffer3576", "rebuffer3577", "rebuffer3578", "rebuffer3579",
  "rebuffer3580", "rebuffer3581", "rebuffer3582", "rebuffer3848", "rebuffer3875", "rebuffer3876",
  "rebuffer692",
  # changed registers: their D pins move to the new cones
  "u_axi.data*", "u_axi.error*",
  # the old flop whose SI now comes from the last new flop, where the new flops join its chain
  "u_funnel.partial[0][1]", "u_funnel.partial[0][1]$_DFF_P_",
]
# end of except list
reason = "ECO 1 adds GRAD_PEAK: each entry of except is commented with its reason"

# Own targets of the ECO, bounded from the patch's synthesized size before the layout run (runs,
# ECO 1): 44 registers and 417 cells of their cones, 461 in all. Added: those 461, a buffer for
# each old net that the cones read (at most 160) and the repair of the new paths, under 700.
# Removed: the old cones of the 33 changed registers, which compute part of what the new cones
# compute, so at most 461. No old cell is resized. Rerouted nets are recorded.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 461

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "rerouted_nets"
value = "nets_rerouted"

# GRAD_PEAK tied to zero in the patched copy (review row E3) must fail the bench
[[fault]]
patch = "eco/grad_peak_zero.patch"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/eq_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_cluster.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "eq_slice"
lef = "build/eq_slice/abstract/eq_slice.lef"
gds = "build/eq_slice/final/eq_slice.gds"
lib = { slow = "build/eq_slice/abstract/eq_slice_slow.lib", typical = "build/eq_slice/abstract/eq_slice_typ.lib", fast = "build/eq_slice/abstract/eq_slice_fast.lib" }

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
