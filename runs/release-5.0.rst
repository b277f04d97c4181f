Release 5.0
===========

Release 5.0 is commit 83aa5ef ("Release 5.0: the top laid out anew in a 424.49 x 169.56 um
die ..."). It reuses release 4.0's slice file for file and lays the top out anew at 900 ps in a die
of 424.49 x 169.56 um (71,977 um2, 2.50 to 1), with release 4.0's RTL, testbench and ports and the
locked limits of release 5.0 (the top's die-area goal of 73,000 um2). The trial and what it
changed are in runs, release 5.0's trial. The run started from a clean clone of 83aa5ef with an
empty build folder, on eight threads:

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
byte (the top's ``7_spare.odb``, ``6_eco.odb`` and final DEF have the same sha256, and the slice's
files equal release 4.0's manifest). CI ran on a clean clone of 83aa5ef with an empty ``HOME``
beside the start of this run and passed (12 steps, 11.5 minutes), and again on 72e30ba, the
record and the metal-only reference after it (10.1 minutes).

The whole run took 95 minutes (11:43 to 13:18 UTC).

============================================ =========================================================
Step                                         Time
============================================ =========================================================
``make signoff``                             60.5 minutes (3,630 s)
  release 3.1 rebuilt, and its checksums     285 s, 0 s
  slice layout and spare stage               136 s
  slice against release 4.0's manifest       4 s, with its self-test
  slice sign-off                             13.8 minutes
  slice spare stage's frozen check           35 s
  top layout, ECO and spare stage            153 s
  top sign-off                               30.4 minutes, beside the slice's ``--release`` run
  top spare stage's frozen check             40 s
  own checks and their negative tests        101 s and 115 s
  RTL against release 4.0                    110 s
``signoff run --release``, slice             24.4 minutes on four threads, beside the top's sign-off
``signoff run --release``, top               34 minutes on six threads
``--only drc --seed 2``, top                 26.5 minutes on four threads
``make handoff``, ``make handoff-selftest``  99 s and 30 s
============================================ =========================================================

Slice
-----

The slice is built as before by ``make signoff`` (``make DESIGN=eq_slice synth place cts route
final views gds spare spare-gds spare-views``), and ``make check-slice-release40`` then compares
it with release 4.0's manifest (``runs/release-4.0.sha256``, written by
``scripts/manifest_sha256.py`` from release 4.0's hand-off MANIFEST, each value checked against
release 4.0's build folder). The GDS is compared with the dates of its headers zeroed; it differs
from release 4.0's only in those dates:

================================================ ==========================
File under ``build/``                            against release 4.0's
================================================ ==========================
``eq_slice/.../base/7_spare.odb``                same (``82b1fb44...``)
``eq_slice/.../base/6_final.odb``                same (``8b9fbee3...``)
``eq_slice/final/eq_slice.def``                  same (``65bfe854...``)
``eq_slice/final/eq_slice.v``                    same (``51fd3f79...``)
``eq_slice/final/eq_slice.gds``, dates zeroed    same (``475fd064...``)
``eq_slice/spare_abstract/eq_slice.lef``         same (``56ac32f9...``)
``eq_slice/spare_abstract/eq_slice_slow.lib``    same (``78d37e8e...``)
``eq_slice/spare_abstract/eq_slice_typ.lib``     same (``e5d43d0d...``)
``eq_slice/spare_abstract/eq_slice_fast.lib``    same (``f857c2f9...``)
================================================ ==========================

Its self-test, with the GDS's value changed in one digit, fails and names that file. The slice's
sign-off then runs again and passes, and its frozen check against release 3.1's slice (ports,
pins and outline) passes as in release 4.0.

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
(6 of 6), the targets (10 of 10), the bus table (54 of 54), the power breakdown beside release
4.0, the spare reports (6 of 6 at each level), the floorplan rules (6 of 6 for the slice, 8 of 8
for the top), the port windows (6 of 6), the bump sources, every negative test, the release 3.1
comparison, the slice's comparison with release 4.0 and the RTL's proof. The spare stages' own
frozen checks pass at both levels. With ``--release``, which allows nothing pending and compares
the recorded figures (20 of 20 for the slice, 21 of 21 for the top), both levels pass, the top
with its die-area goal (71,977 against 73,000 um2). The second DRC draw of the top gives::

    PASS  drc          3 of 3 items passed, 1591 s
            note: the deck ran on 147 of the die's 731 windows; --seed draws others
            note: 287260 markers lie in 14 rules that stock blocks break too, and are not judged

The default draw passed too, with 288,906 unjudged markers. The hand-off's manifest names commit
83aa5ef with a clean work tree, and its 22 view pairs agree with their databases. The design is
signed off at 900 ps by this run.

Top and RTL
-----------

The top's frozen check keeps its ports against release 3.1's final top (ECO 2's), which ``make
signoff`` rebuilds from ced4ee4: every port name and direction is kept. Its outline and pins are
new, and the hand-off LEF of the top differs from release 4.0's (``2b5b5792...`` against ``26a472ae...``), so release 5.0 is no
drop-in for release 4.0. The floorplan rules check the pins' edges (194 south, 267 north,
156 west, 48 east), each time step's samples and outputs over its slice, ``overlap_out[i]`` at the
height of ``overlap_in[i]`` and the AXI pins above the overlap pins, and the M6 and M8 pairs at the
slices' centre row (82.08 um). ``make check-bump-sources`` finds the sign-off's bump sources to be
those of the final die.

``make check-rtl-release`` proves the RTL against release 4.0's (d1275b7) register by register: the
slice on 5,852 points with 2,743 registers and clock gates paired by name, the top (the slice a
black box) on 5,301 points with 1,943. Its self-test, with the slice's ``u_datapath.window_delay[0]``
loaded one clock early, fails at that register's 16 points alone.

Bump sites
----------

The sign-off's drop analysis feeds the top at these bumps (16 um, 45 um pitch, centred on the
die; ``scripts/bump_sources.py`` from the final DEF), each feeding the M9 stripes of its net
wholly under it at four points a stripe, 184 points for ``VDD`` and 160 for ``VSS``:

============ ================= ================= ================= =================
x (um)       y = 17.28         y = 62.28         y = 107.28        y = 152.28
============ ================= ================= ================= =================
9.75         VDD               VSS               VDD               VSS
54.75        VSS               VDD               VSS               VDD
99.75        VDD               VSS               VDD               VSS
144.75       VSS               VDD               VSS               VDD
189.75       VDD               VSS               VDD               VSS
234.75       VSS               VDD               VSS               VDD
279.75       VDD               VSS               VDD               VSS
324.75       VSS               VDD               VSS               VDD
369.75       VDD               VSS               VDD               VSS
414.75       VSS               VDD               VSS               VDD
============ ================= ================= ================= =================

Release 4.0 had the same ten columns and four rows from (22, 22) um, with 160 points a net.

Figures
-------

Release 5.0 from this run beside release 4.0 from its release run (d1275b7). The slice is the
same file for file, so its figures are release 4.0's: setup +34.7 ps at SS, hold +7.0 ps at FF,
logic energy 7.16 pJ, drop 0.084% / 0.144%, 16,648 placed cells, SLVT 7.7%, spare reach 20.3 of
64.5 um, four chains of 667 flops.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 5.0
     - Release 4.0
   * - die, ratio
     - 424.49 x 169.56 um, 71,977 um2, 2.50 to 1
     - 448.69 x 178.47 um, 80,077 um2, 2.51 to 1
   * - strips, south / north
     - 4.32 / 9.72 um
     - 10.8 / 12.15 um
   * - channels
     - 7 of 6.91 um (pitch 52.272 um)
     - 7 of 10.37 um (pitch 55.728 um)
   * - top's wire by layer (router's count)
     - M2 37.2, M3 13.3, M4 43.7, M5 3.9, M6 44.9, M7 9.9 mm
     - M2 40.7, M3 14.3, M4 51.7, M5 4.3, M6 37.1, M7 4.2 mm
   * - top's wire (sign-off)
     - 153.3 mm
     - 152.6 mm
   * - gradient lanes over the slices
     - 23% of the bus's wire
     - the outer lanes' upper parts
   * - top's buffers, inverters, delay cells (final DEF)
     - 3,955, 1,860, 2,558
     - 4,030, 1,881, 2,707
   * - top's cells placed, cell area
     - 11,733, 1,529.5 um2
     - 11,961, 1,546.6 um2
   * - top setup, func SS
     - +14.2 ps (``overlap_in[17]``)
     - +8.2 ps (``overlap_in[16]``)
   * - top hold, func FF
     - +5.1 ps (``overlap_in[16]``)
     - +10.3 ps (``west_word[2]`` to ``aligned_word[20]``)
   * - top setup, shift SS / hold, shift FF
     - +734.1 ps / +11.9 ps
     - +706.9 ps / +10.3 ps
   * - flat setup / hold, func
     - +3.3 ps SS (``overlap_out``) / +7.5 ps FF (``overlap_in``); between registers +18.1 / +10.8 ps
     - +3.3 ps (``overlap_in``) / +3.2 ps (``sample_in[163]``); +30.2 / +10.3 ps
   * - flat, shift SS / FF
     - +734.1 ps / +8.4 ps
     - +706.8 ps / +3.2 ps
   * - ``overlap_in`` flat setup SS / hold FF, and the reference's move
     - +6.7 ps (``[17]``) / +7.5 ps (``[16]``); move 1.6 / 1.1 ps
     - +3.3 / +4.6 ps; move 2.1 / 0.9 ps
   * - ``overlap_out`` flat setup SS / hold FF, and the reference's move
     - +3.3 ps (``[12]``) / +9.2 ps (``[18]``); move 1.6 / 3.8 ps
     - +12.1 / +8.9 ps; move 2.1 / 0.9 ps
   * - ``overlap_in`` window at FF, hold built / needed (flat)
     - 94.1 / 86.6 ps
     - 99.6 / 95.0 ps
   * - west registers to slices 0 and 1, flat setup / hold
     - +345.0 / +42.0 ps
     - +434.2 / +54.1 ps
   * - flat mean after the top's own (final ECO)
     - 6.5 ps SS, 5.0 ps FF
     - 7.2 ps SS, -3.6 ps FF
   * - ``clk`` mean at the top's port registers
     - 417.2 ps SS, 226.8 ps FF
     - 402.7 ps SS, 228.9 ps FF
   * - ``axi_clk`` mean
     - 446.7 ps SS, 232.0 ps FF
     - 430.8 ps SS, 221.9 ps FF
   * - farthest port register from the mean, top ``clk``
     - 16.8 ps SS, 23.8 ps FF
     - 10.9 ps SS, 22.2 ps FF
   * - ``clk`` spread over both levels' registers
     - 37.3 ps SS, 39.1 ps FF
     - 40.6 ps SS, 37.5 ps FF
   * - slices' mean against the top's
     - within 8.1 ps SS, 7.2 ps FF
     - within 7.2 ps SS, 11.8 ps FF
   * - clock slew at the registers, TT, top
     - 35.4 ps
     - 32.9 ps
   * - SLVT / LVT / RVT, top
     - 0% / 14.2% / 85.8%
     - 0% / 13.0% / 87.0%
   * - SLVT, cluster
     - 7.1%
     - 7.1%
   * - logic energy per clock, top's own cells
     - 4.93 pJ (limit 5.1)
     - 4.77 pJ
   * - top's switching / internal power
     - 2.44 / 3.04 mW
     - 2.30 / 3.00 mW
   * - workload power, cluster
     - 184.17 mW
     - 183.99 mW
   * - static drop, top VDD / VSS
     - 1.349% / 1.344% (9.44 / 9.41 mV, on the centre row at slices 3 and 4)
     - 1.323% / 1.306%
   * - drop of both levels added, VDD / VSS
     - 1.43% / 1.49%
     - 1.41% / 1.45%
   * - bumps a net, feed points
     - 20 VDD (184 points), 20 VSS (160 points), centred
     - 20 VDD (160), 20 VSS (160), from (22, 22) um
   * - spare reach, top
     - 63.9 of 68.8 um (``lane[28]`` of station 7)
     - 62.7 of 68.8 um
   * - chains, top
     - 5,795 x 3, 5,796 and 77
     - same
   * - DRC at the top
     - 0 judged in two draws (288,906 and 287,260 not judged)
     - 0 judged in two draws

What got better: the die is 10.1% smaller, all of it from the strips. The top's setup at SS
(+14.2 ps) and the flat hold (+7.5 ps) are larger, and ``overlap_in`` keeps more of its window in
flat timing (+6.7 and +7.5 ps), because the flat mean now comes after the top's own at both
corners (release 4.0 had it 3.6 ps before at FF), so the inputs' hold needs no padding for flat
timing. The top has 75 fewer buffers and 149 fewer delay cells, and 1.1% less cell area with its
registers in the shorter strips; the lane of four dies is 1.70 mm long, so its
wrap-around needs about 5% less speed than release 4.0's.

What got worse: the top's own hold at FF (+5.1 ps, from +10.3 ps) is now the ECO's margin on the
overlap inputs, which no longer pad past it. ``overlap_out`` keeps +3.3 ps of flat setup (from
+12.1 ps), because its outputs now take delay cells to hold their flat hold above the reference's
move of 3.8 ps. The top's logic energy rose 3.4% to 4.93 pJ (limit 5.1), mostly switching power
on the longer M6 wiring of the gradient lanes (44.9 mm of M6 against 37.1 mm) and the lanes'
stations drawn toward the adder. The drop rose to 1.35%: the same current
is fed through a smaller mesh, and the slices' centre row, where the analysis sinks each slice's
current, lies 19.8 um and 25.2 um from the bump rows below and above it (21.6 um and 23.4 um in release
4.0). The clock slew and
the farthest port register from the mean are a few ps larger on the new tree. All stay within
their limits.

Earlier releases
----------------

Each earlier release is rebuilt from its own commit (``git checkout COMMIT``, ``make signoff``).
Its sign-off now stops at the lock check, since the locked limits are release 5.0's. ``signoff
lock`` in a checkout of each commit (``git archive``) against the current lock gives:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Commit
     - ``signoff lock``
   * - d1275b7 (4.0)
     - fail files: 1 of 30 locked files are missing or changed: signoff/eq_cluster.limits.toml
   * - ced4ee4 (3.1), de7d1f6 (3.0), 68f0cb1 (2.1), de40412 (2.0), d046e45 (1.1)
     - fail files: 4 of 30 locked files are missing or changed: signoff/eq_cluster.limits.toml,
       signoff/eq_slice.limits.toml, tb/eq_cluster_tb.sv, tb/eq_tb_pkg.sv
   * - db545a7 (1.0)
     - fail files: 14 of 30 locked files are missing or changed (both limits files, the
       testbench files and more)

Release 4.0's slice files are compared with its manifest in every ``make signoff`` (above), and
release 3.1's databases and final DEFs with its own (``make check-release31-rebuild``: the same
six files equal, as in release 4.0's run).
