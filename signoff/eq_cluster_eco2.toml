# Luganville-EQ cluster, top level after ECO 2 (EVENTS.BLOCK_DONE, release 3.1): sign-off configuration
include = "signoff/eq_cluster.common.toml"
design = "$src/design.json"

[vars]
src = "build/eq_cluster_eco2/src"

# the patched RTL's synthesized netlist is the equivalence reference; the layout is the ECO's
[files]
synth = "build/eq_cluster_eco2/synth/eq_cluster.v"
def = "build/eq_cluster_eco2/final/eq_cluster.def"
gds = "build/eq_cluster_eco2/final/eq_cluster.gds"

# The slices as in release 3.0, with their spares
[[macro]]
name = "eq_slice"
lef = "build/eq_slice/spare_abstract/eq_slice.lef"
gds = "build/eq_slice/final/eq_slice.gds"
lib = { slow = "build/eq_slice/spare_abstract/eq_slice_slow.lib", typical = "build/eq_slice/spare_abstract/eq_slice_typ.lib", fast = "build/eq_slice/spare_abstract/eq_slice_fast.lib" }

# GRAD_PEAK tied to zero in the patched copy (review row E3) must fail the bench
[[fault]]
patch = "tests/cases/eq_cluster_eco2_grad_peak_zero.patch"
fails = "bench"

# BLOCK_DONE set by a change of the count qualified by the slave's view of the core reset in place
# of init_done (review row B3) must fail the bench
[[fault]]
patch = "tests/cases/eq_cluster_eco2_events_core_reset.patch"
fails = "bench"

# Release 3.0's routed top after its spare stage is the start. The check describes each cell by
# what drives its inputs, so a cell counts as changed when one of its inputs moves: the spare cells
# taken into use and the three old flops whose inputs move. A tie cell that loses its loads, or a
# driver (the clock leaf buffer among them) that gains loads, keeps its inputs and is no change;
# naming one fails 'listed'.
[frozen]
start = "build/eq_cluster/final/eq_cluster.def"
keep = ["base_layers", "pins", "outline", "netlist", "clock_tree"]
except = [
# except list, written by scripts/eco_frozen_list.py from eco/eco2_delta.tsv
  "spare_g01_nand2_1",  # spare NAND2x1_ASAP7_75t_R, now word_5_6
  "spare_g01_nand2_2",  # spare NAND2x1_ASAP7_75t_R, now word_7_high
  "spare_g01_nor2_1",  # spare NOR2x1_ASAP7_75t_R, now word_high_zero
  "spare_g03_nor2_1",  # spare NOR2x1_ASAP7_75t_R, now word_low_aligned
  "spare_g03_ao22_1",  # spare AO22x1_ASAP7_75t_R, now events_word
  "spare_g03_ao22_2",  # spare AO22x1_ASAP7_75t_R, now events_decode
  "spare_g03_nand2_1",  # spare NAND2x1_ASAP7_75t_R, now strobe_ok
  "spare_g03_nand2_2",  # spare NAND2x1_ASAP7_75t_R, now events_ok_n
  "spare_g03_ao22_3",  # spare AO22x1_ASAP7_75t_R, now error_d
  "spare_g03_ao22_4",  # spare AO22x1_ASAP7_75t_R, now events_read
  "spare_g02_ao22_3",  # spare AO22x1_ASAP7_75t_R, now data_0_d
  "spare_g07_ao22_4",  # spare AO22x1_ASAP7_75t_R, now write_events
  "spare_g07_nand2_1",  # spare NAND2x1_ASAP7_75t_R, now write_ok_n
  "spare_g02_oai21_1",  # spare OAI21x1_ASAP7_75t_R, now kept_n
  "spare_g05_xnor2_1",  # spare XNOR2x2_ASAP7_75t_R, now blocks_changed
  "spare_g05_nand2_1",  # spare NAND2x1_ASAP7_75t_R, now block_end_n
  "spare_g05_nand2_2",  # spare NAND2x1_ASAP7_75t_R, now set_or_kept
  "spare_g02_nand2_2",  # spare NAND2x1_ASAP7_75t_R, now block_done_d_n
  "spare_g05_buf_1",  # spare BUFx2_ASAP7_75t_R, now blocks_hold_1
  "spare_g05_buf_2",  # spare BUFx2_ASAP7_75t_R, now blocks_hold_2
  "spare_g04_dff_3",  # spare SDFHx1_ASAP7_75t_R, now block_done, clocked from the axi_clk leaf and on chain 4
  "spare_g04_dff_1",  # spare SDFHx1_ASAP7_75t_R, now blocks_seen, clocked from the axi_clk leaf and on chain 4
  "u_axi.error$_DFFE_PP_",  # its D moves to eco2_error_d
  "u_axi.data[0]$_DFF_P_",  # its D moves to eco2_data_0_d
  "u_axi.read_slice[1]$_DFFE_PP_",  # its SI moves to eco2_blocks_seen_n
# end of except list
]
reason = "ECO 2 adds EVENTS.BLOCK_DONE from spare cells in metal alone; each entry's reason stands beside it"

# Own targets of the ECO: a change in metal alone adds, removes, moves and resizes nothing.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "rerouted_nets"
value = "nets_rerouted"

# A wrong chain link outside the mapping (a register's scan input moved to a new net) must fail
# frozen (review row B1)
[[fault]]
name = "chain_link_outside_mapping"
build = "python3 scripts/def_move_pin.py build/eq_cluster_eco2/final/eq_cluster.def 'u_axi.word[2]$_DFFE_PP_' SI eco2_block_done"
fails = "frozen"
