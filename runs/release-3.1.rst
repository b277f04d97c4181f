Release 3.1
===========

Release 3.1 is commit ced4ee4 ("Release 3.1: ECO 2 on release 3.0, ..."). It is release 3.0 with
ECO 2, which adds ``EVENTS.BLOCK_DONE`` (``0x01C``) to the top in metal and vias alone from 22 of
its spare cells (runs, ECO 2), signed off on ``eq_cluster_eco2`` beside the unchanged slice
(``eq_slice_spares``). A first release commit, b8bbe80, stopped in ``make handoff``: the hand-off's
SDC check took the ECO's two spare flops for untied spares, because the hand-off's make did not
pass the table of spares in use, and the manifest's note on the ECO split make's ``$(if)`` at a
comma. Commit 39bc371 fixed both, and ced4ee4 marks the release. Its run started from a clean
clone of ced4ee4 with an empty build folder, on eight threads:

.. code-block:: sh

   make signoff THREADS=8      # beside it, the rebuild of de7d1f6 for check-metal-only
   signoff run signoff/eq_slice_spares.toml --release --out build/release/eq_slice_spares
   signoff run signoff/eq_cluster_eco2.toml --release --out build/release/eq_cluster_eco2
   signoff run signoff/eq_cluster_eco2.toml --only drc --seed 2 --out build/release/eq_cluster_eco2_drc_seed2
   make check-metal-only METAL_CURRENT_DEF_eq_cluster=build/eq_cluster_eco2/final/eq_cluster.def \
     METAL_CURRENT_GDS_eq_cluster=build/eq_cluster_eco2/final/eq_cluster.gds
   make check-metal-only-moved (the same settings)
   make handoff
   make handoff-selftest

The three sign-off runs and the metal-only comparison started while ``make signoff`` was in the
ECO's sign-off, once the ECO's layout and the slice's sign-off had been written, and ``make
handoff`` followed ``make signoff``. The work tree stayed clean throughout: ``make signoff``'s
``--record`` wrote the figures that ``runs/signoff.csv`` already held. The hand-off's manifest
names commit ced4ee4 with a clean work tree.

============================================ =========================================================
Step                                         Time
============================================ =========================================================
``make signoff``                             78 minutes (4,694 s), with the rebuild of de7d1f6
                                             beside it and, in its last 30 minutes, the runs below
  slice layout and spare stage               131 s
  slice sign-off                             11.3 minutes
  top layout, hold ECO and spare stage       107 s
  top's release 3.0 sign-off                 25.5 minutes
  own checks and their negative tests        143 s
  ECO 2: source, synthesis, layout           27 s
  ECO 2's sign-off                           32.8 minutes
  ECO 2's own checks, negative tests, slice  112 s
  held to release 3.0
``make check-metal-only`` (after the         4.5 minutes, its moved-cell run 34 s
rebuild)
``signoff run --release``, slice             22.6 minutes on four threads
``signoff run --release``, ECO 2             37.8 minutes on six threads
``--only drc --seed 2``, ECO 2               29.3 minutes on four threads
``make handoff``, ``make handoff-selftest``  94 s and 26 s
============================================ =========================================================

The databases that the ECO and the hand-off started from are release 3.0's. The hand-off's
manifest gives their checksums, and they equal those of release 3.0's manifest (run of de7d1f6):

============================================= ======================================================
Database                                      sha256, release 3.1 run and release 3.0 run
============================================= ======================================================
``eq_slice/.../base/7_spare.odb``             ``b0be0a75d93c8d674fe98675d61a8b95558a2de0cd8481c5ec97987a622eb6bc``
``eq_cluster/.../base/7_spare.odb``           ``c470a16e6d1b7542fdfdebd556f3f0600b1eddd75012712714617d09742e0dfb``
``eq_slice/.../base/6_final.odb``             ``03e98d51c93f58898463e22f4c1f5ec3476a1b3eceb5182b6293b6ba9cdbf778``
============================================= ======================================================

The ECO's own database (``eq_cluster_eco2/db/3_finish.odb``, sha256 ``6f319a6a...0402893``) is
the same as the working run's, so the figures of runs, ECO 2 hold for this run too.

Verdicts
--------

===================== ================================= ====================================
Configuration         ``make signoff``                  ``signoff run --release``
===================== ================================= ====================================
``eq_slice_spares``   SIGNOFF PASS, 29 passed           SIGNOFF PASS, 30 passed
``eq_cluster_spares`` SIGNOFF PASS, 31 passed           not run (release 3.0's top)
``eq_cluster_eco2``   SIGNOFF PASS, 31 passed           SIGNOFF PASS, 32 passed
===================== ================================= ====================================

``make signoff`` ends with "every level SIGNOFF PASS and every own check passed". The second DRC
draw of the ECO'd top, which release 3.0 did not run, gives::

    PASS  drc          3 of 3 items passed, 1754 s
            note: the deck ran on 162 of the die's 810 windows; --seed draws others
            note: 296785 markers lie in 16 rules that stock blocks break too, and are not judged

The default draw of the ECO's sign-off passed too, with 297,163 unjudged markers (release 3.0's
top 296,843). With ``--release``, which allows nothing pending and compares the recorded figures
(22 of 22), the slice and the ECO'd top pass. The design is signed off by this run.

The frozen check of the ECO starts from release 3.0's final DEF and keeps base layers, pins,
outline, netlist and clock tree, with the delta's 25 cells excepted::

    PASS  frozen       6 of 6 items passed, 42 s
            note: netlist: frozen.except allows 25 changes
            note: clock_tree: frozen.except allows 2 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=52

The 52 rerouted nets are the nets that the ECO touched (``db/wiring.txt``: 52 changed, 0 outside
the list). Its three faults are caught: ``GRAD_PEAK`` tied to zero by the bench's workload run,
``BLOCK_DONE`` qualified by the slave's view of the core reset by the events run at cycle 42,368
("first EVENTS read after rst_n asserted before an unaligned clk edge with BLOCKS = 1"), and the
chain link moved outside the mapping by frozen.

Figures
-------

The ECO'd top beside release 3.0's top, both from this run (``eq_cluster_eco2`` and
``eq_cluster_spares``); the slice's figures are release 3.0's to the last digit (setup +48.0 ps at
SS, hold +6.7 ps at FF, logic power 6.83 mW, drop 0.091% and 0.119%, clock slew 37.0 ps).

============================================== ================================== ==============================
Figure                                         ECO'd top (3.1)                    top (3.0)
============================================== ================================== ==============================
setup WNS, functional, SS                      +8.9 ps (``overlap_in[16]``)       +9.1 ps (the same path)
hold WNS, functional, FF                       +4.4 ps (``overlap_in[35]``)       +4.4 ps (the same path)
setup WNS, shift, SS                           +795.9 ps                          +795.9 ps
hold WNS, shift, FF                            +9.4 ps (``scan_in[4]`` to         +9.3 ps (``s_axi_awaddr[1]``)
                                               ``u_axi.phase``)
hold WNS, functional, SS (AXI input)           +25.7 ps                           +26.1 ps
farthest port register from the mean, SS       19.6 ps (``clk``), 5.8 ps          18.7 ps, 2.7 ps
                                               (``axi_clk``)
clock slew at the registers, TT (limit 60 ps)  39.3 ps                            39.3 ps
logic power (goal 4.7 mW)                      4.6607 mW                          4.6591 mW
workload power of the cluster                  163.04 mW                          163.04 mW
static drop, VDD / VSS                         1.173% / 1.157%                    same
cells placed, spares included                  10,918 (22 spares in use)          10,918
cell area                                      1,492.9 um2                        same
wire length                                    150.35 mm                          150.04 mm
die and core area                              80,077 / 78,727 um2                same
outline                                        448.69 x 178.47 um                 same
signal layers                                  M1 to M7                           same
scan chains                                    5,795 x 3, 5,796, 77               5,795 x 3, 5,796, 75
SLVT share, both levels                        2.1%                               2.1%
router markers, DRC markers judged             0, 0 (two draws)                   0, 0 (one draw)
LVS, equivalence                               pass, pass                         pass, pass
frozen: added, removed, moved, resized         0, 0, 0, 0; 52 nets rerouted       336 added (the spare stage)
mutants caught (all, control)                  100%, 90%                          100%, 90%
coverage, lines and branches (release)         99.3%, 98.6%                       99.3%, 98.6%
bench: update interval S = 1 / S = 64          2,602 / 10,604                     same
============================================== ================================== ==============================

Flat timing of both levels, own check:

============================================== ================================== ==============================
Figure                                         release 3.1                        release 3.0
============================================== ================================== ==============================
setup at the ports, func SS                    +1.0 ps (``overlap_in[16]``)       +2.2 ps (the same path)
hold at the ports, func FF                     +1.2 ps (``overlap_out``)          +1.3 ps
``overlap_in``: setup SS, hold FF              +1.0 ps, +10.5 ps                  +2.2 ps, +10.6 ps
shift: setup SS, hold FF                       +795.8 ps, +9.3 ps                 +795.8 ps, +9.2 ps
``clk`` mean SS / FF, flat                     365.6 / 202.4 ps                   365.6 / 202.3 ps
``axi_clk`` mean SS / FF, flat (registers)     394.2 / 202.7 ps (79)              391.5 / 201.5 ps (77)
============================================== ================================== ==============================

Clock means and references
--------------------------

The port budgets count from the register nearest the mean clock arrival. The top's own timing
(the hand-off SDC, written per corner on the hand-off's SPEF, the same register in both modes)
and flat timing of both levels (per corner, the same register in both modes) give:

=========== ====== ============================================== ============================================
Clock       Corner Top alone: release 3.0 to 3.1                  Flat: release 3.0 to 3.1
=========== ====== ============================================== ============================================
``clk``     SS     ``g_slice[5].u_station.slice_bcast[30]``       ``fir_product[10][0][1]`` of slice 1
                   in both, mean 365.05 to 365.09 ps              to ``g_tap[67].tap[5]`` of slice 0
``clk``     FF     the same register in both,                     ``fir_product[0][2][5]`` to
                   mean 201.11 to 201.13 ps                       ``fir_product[6][3][0]``, both of slice 4
``axi_clk`` SS     ``u_axi.read_slice[2]`` to ``u_axi.word[5]``,  ``u_resets.u_axi_sync.first_stage`` to
                   mean 394.97 to 397.72 ps                       ``u_axi.word[5]``
``axi_clk`` FF     ``u_axi.read_slice[2]`` to ``u_axi.word[5]``,  ``u_axi.data[14]`` to ``u_axi.word[5]``
                   mean 202.86 to 204.06 ps
=========== ====== ============================================== ============================================

The ``axi_clk`` moves come from ECO 2's flops and wires (runs, ECO 2): the leaf
``clknet_leaf_4_axi_clk`` with two more sinks arrives 7.0 ps later at SS, and coupling of the
ECO's wires to the ``axi_clk`` trunk moves the other leaves by 1.5 to 3.0 ps. The AXI port paths
move with the mean: at the top, the hold of ``s_axi_awaddr[1]`` into ``u_axi.misaligned`` at SS
from +26.1 to +25.7 ps, and in shift mode at FF ``scan_in[4]`` into ``u_axi.phase`` (a register of
the leaf) becomes the thinnest hold, +9.4 ps; ECO 2's slack comparison names 71 AXI port paths that
moved by more than 0.1 ps, the largest the ready outputs (-11.3 ps of setup, 630 ps left). The
``clk`` tree is untouched; its top-alone mean moved by 0.04 ps and kept its register, which moved
the top's setup at SS by -0.2 ps on ``overlap_in[16]``. In flat timing its mean moved by less than
0.1 ps, but enough to make other registers the nearest, which moved flat setup at SS by -1.2 ps and
hold at FF by -0.1 ps on the same paths. The farthest ``clk`` port register from the mean,
``u_funnel.partial[0][2]``, arrives 0.9 ps later at SS, by coupling of the ECO's wires to its leaf.

The hand-off's top Liberty carries the new ``axi_clk`` insertion delays; ``clk``'s are unchanged:

=========================================== ================ ================
Clock tree path at the first slew index     release 3.1      release 3.0
=========================================== ================ ================
``axi_clk``, SS, min / max                  376.55 / 402.35  375.07 / 396.41
``axi_clk``, FF, min / max                  195.10 / 205.50  194.10 / 203.12
``clk``, SS, min / max                      323.51 / 376.96  323.50 / 376.96
``clk``, FF, min / max                      179.95 / 217.51  179.95 / 217.51
=========================================== ================ ================

Own checks
----------

=============================== ===================================================================
Check                           Result
=============================== ===================================================================
flat timing (12 items)          pass on the slice and the ECO'd top (table above); 302 tied spare
                                flops without a clock, 2 spare flops in use, clocked
scan shift (11 items)           pass: chains of 667 flops in the slice, 5,795, 5,795, 5,795, 5,796
                                and 77 at the top, every bit through; ``spare_g04_dff_3`` and
                                ``spare_g04_dff_1`` after ``u_axi.data[0]`` on chain 4
four-state reset (6 items)      pass on the patched RTL and the ECO's netlist
targets (10 items)              pass: SLVT 2.1%, drop 1.12% / 1.06% combined, clocks across levels
                                within 13.8 ps, ``axi_clk`` insertion 390.9 to 400.0 ps at SS
bus table (54 items)            pass on the ECO's database
spare report (7 items, top)     pass: 22 spares in use by gate and group, none tied and none other
                                untied, 16 of 16 groups complete at their lowered counts, the
                                farthest register 62.4 um from a complete group (R 68.8 um)
floorplan rules, final DEFs     pass, 6 of 6 at each level; chain 4 with 77 flops, 2 spare flops
                                in use on it, 46 tied off the chains
hand-off check                  22 of 22 view and SDC pairs agree, 46 tied spare flops at the top;
                                the self-test failed its bad views
negative tests                  each check failed its bad inputs, the four cases of spares in use
                                among them (a used flop left out of the table, a tied flop put in,
                                a used group short of a kept cell, the groups moved away); the
                                wiring comparison failed with a touched net left off its list
slice held to release 3.0       pass: its 43 input files as at de7d1f6, its databases, DEF,
                                netlist, LEF and Liberty with release 3.0's sha256; the self-test
                                failed a wrong checksum
metal only                      pass: de7d1f6 rebuilt in ``build/reference``; the slice's DEF
                                byte-equal and none of its 30 GDS layers different; the top's
                                frozen check (reference DEF against ``build/eq_cluster_eco2/final``)
                                4 of 4 with 52 nets rerouted and no cell moved, and its GDS XOR
                                with 12 of 43 layers different, all metal and via layers (M2 to M7,
                                V1 to V6); with ``spare_g01_buf_1`` moved by a site in the ECO's
                                DEF the frozen check failed under placement and base_layers
=============================== ===================================================================

The compared paths of check-metal-only, each level:

* slice: ``build/reference/source/build/eq_slice/final/eq_slice.{def,gds}`` against
  ``build/eq_slice/final/eq_slice.{def,gds}``
* top: ``build/reference/source/build/eq_cluster/final/eq_cluster.{def,gds}`` against
  ``build/eq_cluster_eco2/final/eq_cluster.{def,gds}``

What failed or was not run
--------------------------

* The first release commit, b8bbe80, failed ``make handoff`` (above); its ``make signoff`` had
  passed with the same figures. Its later steps were stopped, and this run repeats all of them.
* ``signoff run --release`` of release 3.0's top (``eq_cluster_spares``) was not run; it is the
  base of the ECO and passed at release 3.0, and ``make signoff`` signed it off here.
* The slice's survivor 16 counts at ``--release``; its survivors 92 and 102 and the top's 102 and
  105 stay, on the patched copy too (runs, mutants).
* The top's DRC judged 162 of its 810 windows in each of its two draws, the slice's 36 of its 80.
* CI (``.ci/run``) passed on a clean clone of the release commit (ced4ee4) with an empty
  ``HOME``: 13 steps, the patched copy's bench, coverage and mutants among them, in 13.1 minutes
  with the release run beside it.
