Release 4.0
===========

Release 4.0 is commit d1275b7 ("Release 4.0: the 900 ps grade of both levels, ..."). It runs
``clk`` at 900 ps and ``axi_clk`` at 1.8 ns, with the grade's locked limits and testbench, and
lays both levels out anew in release 3.1's outline as a drop-in for it. ``EVENTS`` is in the RTL.
The trial and the changes that closed the top are in runs, the 900 ps grade. The run started from
a clean clone of d1275b7 with an empty build folder, on eight threads:

.. code-block:: sh

   make signoff THREADS=8
   signoff run signoff/eq_slice_spares.toml --release --out build/release/eq_slice_spares
   signoff run signoff/eq_cluster_spares.toml --release --out build/release/eq_cluster_spares
   signoff run signoff/eq_cluster_spares.toml --only drc --seed 2 --out build/release/eq_cluster_spares_drc_seed2
   make handoff
   make handoff-selftest

The slice's ``--release`` run started once both layouts stood, beside the top's sign-off; the
top's ``--release`` run, the second DRC draw and the hand-off followed ``make signoff``. The work
tree stayed clean throughout: ``make signoff``'s ``--record`` wrote the figures that
``runs/signoff.csv`` already held from the working run, whose databases this run repeated byte for
byte (the slice's and the top's ``7_spare.odb``, the top's ``6_eco.odb`` and both final DEFs have
the same sha256). CI passed on a clean clone of d1275b7 with an empty ``HOME`` (12 steps, 10.3
minutes).

The whole run took 85 minutes (07:49 to 09:14 UTC).

============================================ =========================================================
Step                                         Time
============================================ =========================================================
``make signoff``                             52 minutes (3,138 s)
  release 3.1 rebuilt, and its checksums     292 s, 1 s
  slice layout and spare stage               105 s
  slice sign-off                             11.7 minutes
  slice spare stage's frozen check           32 s
  top layout, ECO and spare stage            136 s
  top sign-off                               26.9 minutes, beside the slice's ``--release`` run
  top spare stage's frozen check             33 s
  own checks and their negative tests        88 s and 93 s
  RTL against release 3.1                    44 s
``signoff run --release``, slice             20.2 minutes on four threads, beside the top's sign-off
``signoff run --release``, top               32 minutes on six threads
``--only drc --seed 2``, top                 24.2 minutes on four threads
``make handoff``, ``make handoff-selftest``  95 s and 25 s
============================================ =========================================================

Release 3.1 rebuilt
-------------------

``make signoff`` begins by rebuilding release 3.1 from ced4ee4 in ``build/release31`` (both
levels through their spare stages, then ECO 2), the start of each level's drop-in frozen check.
``make check-release31-rebuild`` compares it with release 3.1's hand-off manifest
(``runs/release-3.1.sha256``); the GDS files carry the time of their writing and are left out:

=================================================== =====================================
File under ``build/release31/source/build``         against release 3.1's manifest
=================================================== =====================================
``eq_slice/.../base/7_spare.odb``                   same (``b0be0a75...``)
``eq_slice/.../base/6_final.odb``                   same (``03e98d51...``)
``eq_cluster/.../base/7_spare.odb``                 same (``c470a16e...``)
``eq_cluster_eco2/db/3_finish.odb``                 same (``6f319a6a...``)
``eq_slice/final/eq_slice.def``                     same (``6fb7928a...``)
``eq_cluster_eco2/final/eq_cluster.def``            same (``d166fcd6...``)
=================================================== =====================================

A sign-off run of ced4ee4 now stops at the lock check, which finds 4 of its 30 locked files
changed (both limits files, ``tb/eq_cluster_tb.sv`` and ``tb/eq_tb_pkg.sv``), as it must with
the grade's lock in place (``signoff run ... --only lock`` on both of its configurations).

Verdicts
--------

===================== ================================= ====================================
Configuration         ``make signoff``                  ``signoff run --release``
===================== ================================= ====================================
``eq_slice_spares``   SIGNOFF PASS, 29 passed           SIGNOFF PASS, 30 passed
``eq_cluster_spares`` SIGNOFF PASS, 31 passed           SIGNOFF PASS, 32 passed
===================== ================================= ====================================

``make signoff`` ends with "every level SIGNOFF PASS and every own check passed": flat timing
(12 of 12), scan shift (11 of 11, the chains against the plan's table), the four-state reset run
(6 of 6), the targets (10 of 10), the bus table (54 of 54), the power breakdown, the spare reports
(6 of 6 at each level), the floorplan rules (6 of 6 at each level), the port windows (6 of 6),
every negative test, the release 3.1 comparison and the RTL's proof. The spare stages' own frozen
checks pass at both levels (6 of 6; slice 288 cells added, top 336, nothing removed, moved or
resized, 32 tie nets routed at each). With ``--release``, which allows nothing pending and
compares the recorded figures (20 of 20 for the slice, 21 of 21 for the top), both levels pass.
The second DRC draw of the top gives::

    PASS  drc          3 of 3 items passed, 1452 s
            note: the deck ran on 162 of the die's 810 windows; --seed draws others
            note: 297904 markers lie in 16 rules that stock blocks break too, and are not judged

The default draw passed too, with 297,730 unjudged markers. The hand-off's manifest names commit
d1275b7 with a clean work tree, and its 22 view pairs agree with their databases. The design is
signed off at 900 ps by this run.

Drop-in and RTL
---------------

The frozen check of each signed-off configuration starts from release 3.1's final DEF and keeps
ports, pins and outline::

    PASS  frozen       3 of 3 items passed
    figures: cells_added=2421 cells_removed=1378 cells_resized=5962 cells_moved=9535 nets_rerouted=13735

Both levels keep every port, pin shape and the outline; the other figures count a layout made
anew (slice: 1,875 added, 1,588 removed, 14,762 moved). The top's hand-off LEF has release 3.1's
sha256 (``26a472ae...``). The spare stage's own frozen check (``signoff/LEVEL_spare_stage.toml``,
``--only frozen``) passes at both levels, with only the spare cells and their ties added.

``make check-rtl-release`` proves the RTL against release 3.1's register by register: the slice
on 5,852 points with 2,743 registers and clock gates paired by name, the top (the slice a black
box) on 5,301 points with 1,943. Its self-test, with the slice's ``u_datapath.window_delay[0]``
loaded one clock early, fails at that register's 16 points alone.

Figures
-------

Release 4.0 from this run beside release 3.1 from its release run (ced4ee4; the top is ECO 2's).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 4.0 (900 ps)
     - Release 3.1 (1.0 GHz)
   * - slice setup, func SS
     - +34.7 ps (``fir_product`` to ``half_sum``)
     - +48.0 ps (``scan_en`` to a clock gate)
   * - slice hold, func FF
     - +7.0 ps (``scan_in[0]``)
     - +6.7 ps
   * - slice setup, shift SS / hold, shift FF
     - +6,709 ps / +7.0 ps
     - +6,674 ps / +6.7 ps
   * - top setup, func SS
     - +8.2 ps (``overlap_in[16]``)
     - +8.9 ps (``overlap_in[16]``)
   * - top hold, func FF
     - +10.3 ps (``west_word[2]`` to ``aligned_word[20]``)
     - +4.4 ps (``overlap_in[35]``)
   * - top setup, shift SS / hold, shift FF
     - +706.9 ps / +10.3 ps
     - +795.9 ps / +9.4 ps
   * - flat setup, func SS
     - +3.3 ps (``overlap_in``), 30.2 ps between registers
     - +1.0 ps (``overlap_in``)
   * - flat hold, func FF
     - +3.2 ps (``sample_in[163]``), 10.3 ps between registers
     - +1.2 ps (``overlap_out``)
   * - flat, shift SS / FF
     - +706.8 ps / +3.2 ps
     - met
   * - overlap_in flat setup SS / hold FF
     - +3.3 / +4.6 ps
     - +1.0 / +10.5 ps
   * - overlap_out flat setup SS / hold FF
     - +12.1 / +8.9 ps
     - met / +1.2 ps
   * - farthest port register from the mean, top
     - ``clk`` 10.9 ps SS, 22.2 ps FF; ``axi_clk`` 2.4 ps, 2.1 ps
     - ``clk`` 19.6 ps SS, 17.8 ps FF; ``axi_clk`` 5.8 ps SS
   * - farthest port register from the mean, slice
     - 14.3 ps SS, 9.5 ps FF
     - 8.7 ps SS, 7.9 ps FF
   * - reference registers, flat
     - ``clk``: slice 4's ``fir_product[5][3][7]`` (SS), slice 0's ``fir_product[8][2][7]`` (FF);
       ``axi_clk``: ``u_axi.data[21]`` (SS), ``u_axi.data[5]`` (FF)
     - see release 3.1's record
   * - reference registers, top's own
     - ``clk``: ``overlap_word[18]`` (SS), ``slice_ctl[17]`` of station 6 (FF)
     - see release 3.1's record
   * - ``clk`` mean at the top's registers
     - 402.7 ps SS, 228.9 ps FF
     - 365.6 ps, 202.4 ps
   * - ``axi_clk`` mean
     - 430.8 ps SS, 221.9 ps FF
     - 394.2 ps, 202.7 ps
   * - ``clk`` spread over both levels
     - 40.6 ps SS, 37.5 ps FF
     - 33.4 ps, 32.7 ps
   * - slice clock insertion, skew
     - 233.7 ps, 28.3 ps
     - 230.6 ps, 16.9 ps
   * - top clock skew
     - 37.4 ps
     - 33.1 ps
   * - clock slew at the registers, TT
     - slice 36.0 ps, top 32.9 ps
     - slice 37.0 ps, top 39.3 ps
   * - SLVT / LVT / RVT, slice
     - 7.7% / 15.1% / 77.2%
     - 2.3% / 12.5% / 85.2%
   * - SLVT / LVT / RVT, top
     - 0% / 13.0% / 87.0%
     - 0% / 4.0% / 96.0%
   * - SLVT / LVT / RVT, cluster (eight slices and the top)
     - 7.1% / 14.9% / 78.0%
     - 2.1% / 11.9% / 86.0%
   * - logic energy per clock, slice
     - 7.16 pJ (limit 7.5)
     - 6.83 pJ
   * - logic energy per clock, top's own cells
     - 4.77 pJ (limit 5.1)
     - 4.66 pJ
   * - logic power, slice / top's own cells
     - 7.96 mW / 5.30 mW
     - 6.83 mW / 4.66 mW
   * - logic leakage, slice / top
     - 0.021 mW / 0.0036 mW
     - 0.006 mW / 0.0022 mW
   * - workload power, slice / cluster
     - 22.34 mW / 183.99 mW
     - 19.80 mW / 163.04 mW
   * - static drop, slice VDD / VSS
     - 0.084% / 0.144%
     - 0.091% / 0.119%
   * - static drop, top VDD / VSS
     - 1.323% / 1.306%
     - 1.173% / 1.157%
   * - cells, slice: synthesized / placed
     - 14,517 / 16,648
     - 14,645 / 16,361
   * - cells, top: synthesized / placed
     - 4,868 / 11,961
     - 4,810 / 10,918
   * - cell area, slice / top
     - 2,498.6 / 1,546.6 um2
     - 2,397.6 / 1,492.9 um2
   * - slice utilization, starting / final
     - 51.2% / 53.6% (54.1% with spares)
     - 51.1% / 52.1% (52.5%)
   * - top's cells over its free rows, starting
     - 4.2%
     - not recorded
   * - channels
     - 7 of 10.37 um
     - same
   * - wire length, slice / top
     - 87.3 mm / 152.6 mm
     - 89.9 mm / 150.3 mm
   * - chains
     - slice 4 x 667; top 5,795 x 3, 5,796 and 77
     - same
   * - DRC at the top
     - 0 judged markers (297,730 not judged)
     - 0 judged in two draws
   * - LVS, equivalence
     - pass, pass
     - pass, pass
   * - coverage, slice / top (lines, branches)
     - 100/100%; 99.3/99.1% (98.6% at a release)
     - same
   * - mutants, slice / top (all, control)
     - 100/90%; 100/90%
     - same
   * - spares, slice / top
     - 256 and 304, 16 groups each; farthest register 20.3 of 64.5 um, 62.7 of 68.8 um
     - 21.9 of 64.5 um, 62.4 of 68.8 um
   * - frozen against release 3.1
     - ports, pins, outline unchanged
     - n/a

The power breakdown (``make power-breakdown``) sets each level's parts beside release 3.1's:

============================ ============ ============ ============ ============
Part (mW)                    slice, 4.0   slice, 3.1   top, 4.0     top, 3.1
============================ ============ ============ ============ ============
leakage                      0.408        0.393        0.0036       0.0022
clock                        1.264        1.194        1.151        0.979
sequential                   2.891        2.615        2.069        1.874
combinational                3.802        3.017        2.080        1.808
============================ ============ ============ ============ ============

The slice's leakage is nearly all its SRAMs'. Its logic leakage rose from 0.006 to 0.021 mW,
82% of it in the 1,282 SLVT cells (7.7% of its cells), which leak about 108 times an RVT cell;
the 2,511 LVT cells leak about 7 times an RVT cell. The thresholds cost the slice 0.018 mW of
leakage against the same cells at RVT. The slice's logic energy per clock rose by 0.34 pJ (4.9%),
its logic power by 16.6% at 11% more clock rate. The top has no SLVT cell; its 1,557 LVT cells
(the ECO's hold chains and west registers among them) hold 61% of its logic leakage, and its
logic energy per clock rose by 0.11 pJ (2.3%).

What failed or was not run
--------------------------

Nothing failed in the run. Not run, or run only in part:

* Release 3.1's sign-off was not run again; its databases and final DEFs equal its manifest,
  and a lock-only run of ced4ee4 fails as stated above. Its GDS files were not compared, since
  they carry their write time.
* The frozen check against release 3.1 keeps ports, pins and outline alone; its cell and net
  figures count a new layout and judge nothing.
* DRC ran on 162 of the top's 810 windows in each of two draws. The slice's DRC ran on 36 of its
  80 windows.
* The mutants keep survivors 92 and 102 in the slice (16 at a release) and 102 and 105 at the top,
  as in release 3.1.
* Power and drop rest on the SRAMs' typical view and the specification's 1.67 mW per SRAM.
* The move of the budgets' reference that the port windows report is a lower bound: each
  register's own arrival is held while another becomes the nearest to the mean.
