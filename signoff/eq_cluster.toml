# Luganville-EQ cluster, top level: sign-off configuration
include = "signoff/eq_cluster.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/eq_cluster/synth/eq_cluster.v"
def = "build/eq_cluster/final/eq_cluster.def"
gds = "build/eq_cluster/final/eq_cluster.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan segments are stitched in the layout; the RTL ties scan_out[4] low"
