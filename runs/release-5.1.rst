Release 5.1
===========

Release 5.1 is commit ba5f2c3 ("Release 5.1: the cluster in its lane, ..."). It keeps release
5.0's layout file for file and adds what the chip needs to use the cluster in a lane: the top's
drop signed off at the cluster's own bump map, the map as a hand-off view, and the project's checks
of two abutted clusters at the seam, as drawn and as timed (specification, section Release 5.1: the
cluster in its lane). The RTL, the testbench, the constraints, the layout flow and the locked limits
are release 5.0's.

The run started from a clean clone of a388072 with an empty build folder, on eight threads.
``make signoff`` ran there, and the clone was then fast-forwarded to ba5f2c3 before the hand-off
and the lane checks. The two commits between them add only the seam's drawn check
(``scripts/seam_drawn.py``, ``signoff/seam_drawn.mk``, its include in the Makefile), the tools
table and the README's commands, none of which the layout, the sign-off configurations or the own
checks of ``make signoff`` read:

.. code-block:: sh

   make signoff THREADS=8
   signoff run signoff/eq_slice_spares.toml --release --out build/release/eq_slice_spares
   signoff run signoff/eq_cluster_spares.toml --release --out build/release/eq_cluster_spares
   git pull --ff-only            # a388072 to ba5f2c3
   make handoff
   make handoff-selftest
   make check-handoff-release50
   make check-seam-timed check-seam-timed-selftest
   make -j4 check-seam-drawn check-seam-drawn-selftest
   make -j4 grid-sweep           # with a second make -j4 on its last twelve runs

The work tree stayed clean throughout, and ``make handoff``'s MANIFEST names ba5f2c3 with a clean
tree. The second DRC draw of release 5.0 was not repeated, since both levels equal release 5.0's
files and release 5.0 passed two draws. The whole run took 99 minutes (16:05 to 17:44 UTC).
CI passed on a clean clone of a388072 with an empty ``HOME`` before the run (13 steps, 11.3
minutes), and on b48038a, the commit of this record, after it (13 steps, 10.7 minutes).

============================================ =========================================================
Step                                         Time
============================================ =========================================================
``make signoff``                             51.5 minutes (3,092 s)
  slice layout and spare stage               115 s
  slice sign-off                             12.1 minutes
  slice spare stage's frozen check           32 s
  top layout, ECO and spare stage            155 s
  both levels against release 5.0's manifest 7 s, with its self-test
  top sign-off                               28.6 minutes, beside the slice's ``--release`` run
  top spare stage's frozen check             31 s
  own checks and their negative tests        87 s and 99 s
  RTL against release 4.0                    125 s
``signoff run --release``, slice             25.0 minutes on four threads, beside the top's sign-off
``signoff run --release``, top               35.4 minutes on six threads, beside the hand-off, lane checks and sweep
``make handoff``, its self-test, manifest    98 s, 29 s, under 1 s
``make check-seam-timed`` and self-test      3 s
``make check-seam-drawn`` and self-test      8 minutes, side by side (make -j4)
``make grid-sweep``                          45.5 minutes, four runs side by side, and four more on the last twelve runs once the seam checks had ended
============================================ =========================================================

Both levels against release 5.0
-------------------------------

``make check-release50`` compares the rebuilt files with ``runs/release-5.0.sha256``, which
``scripts/manifest_sha256.py`` wrote from release 5.0's hand-off MANIFEST, each value checked
against release 5.0's build folder. It replaces the frozen tables of both spare configurations,
which held the ports against release 3.1's rebuilt final DEFs, so ``make signoff`` no longer
rebuilds release 3.1, and both sign-offs report ``frozen`` as not applicable. The spare stages keep
their own frozen checks against the databases they started from.

.. code-block:: text

   rebuild: PASS, all 14 files equal to the manifest's, byte for byte, each GDS with its dates zeroed
   selftest: release 5.0 comparison failed its bad input, as it must
   (after make handoff)
   rebuild: PASS, all 3 files equal to the manifest's, byte for byte

The 14 files are both levels' spare-stage and pre-spare databases, final DEFs, netlists and GDS,
and the slice's LEF and three Liberty views; the 3 after the hand-off are the top's LEF and its two
Liberty views, which the hand-off writes. The layouts are therefore release 5.0's, and every
figure of the sign-off that does not depend on the bump plan repeats release 5.0's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS eq_slice_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eq_cluster_spares: 30 passed; not applicable: frozen, antenna, rebuilt, record
   make signoff: every level SIGNOFF PASS and every own check passed
   (--release)
   SIGNOFF PASS eq_slice_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eq_cluster_spares: 31 passed; not applicable: frozen, antenna, rebuilt

The top's drop is judged at the bump map, ten columns at the die's width over ten (42.449 um) from
x = 21.225 um and four rows from y = 17.28 um, 20 bumps and 176 feed points a net:

.. code-block:: text

   pass drop/VDD: 1.3123 % (at most 1.7), 9.19 mV at g_slice[0].u_slice (30.654, 82.08)
   pass drop/VSS: 1.2979 % (at most 1.7), 9.08 mV at g_slice[4].u_slice (240.227, 82.08)
   note: static, with ideal supplies: VDD at the 176 points of power.sources; VSS at the 176 points of power.sources
   PASS IR drop VDD: 1.40% = eq_cluster 1.31% + eq_slice 0.08%, limit 2%
   PASS IR drop VSS: 1.44% = eq_cluster 1.30% + eq_slice 0.14%, limit 2%
   PASS bump sources: signoff/eq_cluster.bumps.toml holds the sources of the die in .../eq_cluster.def

The map's end columns stand 11.5 um further in than release 5.0's (21.225 um against 9.75 um from
each edge), and its pitch is 2.55 um shorter, so the middle of the row is fed a little closer. The
worst ``VDD`` point moved from slice 3 to slice 0 and fell 0.04 points; ``VSS`` stays at slice 4
and fell 0.05 points.

==================================== ============================== ==============================
Figure                               Release 5.1, bump map          Release 5.0, centred 45 um
==================================== ============================== ==============================
bumps a net                          20                             20
feed points a net, VDD / VSS         176 / 176                      184 / 160
top's drop, VDD                      1.31%, 9.19 mV, slice 0        1.35%, 9.44 mV, slice 3
                                     (30.65, 82.08)                 (187.47, 82.08)
top's drop, VSS                      1.30%, 9.08 mV, slice 4        1.34%, 9.41 mV, slice 4
                                     (240.23, 82.08)                (240.23, 82.08)
both levels added, VDD / VSS         1.40% / 1.44%                  1.43% / 1.49%
==================================== ============================== ==============================

Every other figure of the sign-off and the own checks equals release 5.0's: setup +34.7 ps (slice)
and +14.2 ps (top) at SS, hold +7.0 and +5.1 ps at FF, flat timing +3.3 ps of setup
(``overlap_out[12]``) and +7.5 ps of hold (``overlap_in[16]``), logic energy 7.16 and 4.93 pJ, die
area 7,054 and 71,977 um2, clock slew 36.0 and 35.4 ps, workload power 22.3 and 184.2 mW, no judged
DRC marker at the top (147 of 731 windows).

Hand-off
--------

``make handoff`` wrote the views of both levels and the bump map ``eq_cluster/eq_cluster.bumps.csv``
from the top's final DEF. Its MANIFEST names ba5f2c3 with a clean work tree, and its check passed
25 lines, the first of them the map against the sign-off's feed points:

.. code-block:: text

   PASS bump sources: .../signoff/eq_cluster.bumps.toml holds the sources of .../handoff/eq_cluster/eq_cluster.bumps.csv
   selftest: the map check failed the map with two nets swapped as expected
   selftest: the SDC check failed the bad constraints and the untied spare flop as expected
   selftest: the hand-off check failed the bad views as expected

``make check-handoff-release50`` then found the top's LEF and both Liberty views equal to release
5.0's (3 of 3), so the chip's timing and abstract views are release 5.0's.

Uniform 45 um grid
------------------

``make grid-sweep`` wrote one configuration a run (the spare configuration's files with the common
settings and the grid's feed points from ``scripts/bump_sources.py --uniform``) and ran the top's
drop check in each, 40 runs on one thread each. Each run's count of feed points is checked against
its configuration. A run whose drop passes 1.7% ends in SIGNOFF FAIL, which is a figure here.
``scripts/grid_sweep.py`` gathered them:

.. code-block:: text

   phase um   part VDD %   part VSS %  whole VDD %  whole VSS %
        0.0        1.347        1.350        1.520        1.529
        4.5        1.297        1.348        1.456        1.662
        9.0        1.350        1.344        1.350        1.344
       13.5        1.345        1.327        1.816        1.560
       18.0        1.344        1.343        1.649        1.616
       22.5        1.337        1.478        1.470        1.478
       27.0        1.529        1.376        1.529        1.376
       31.5        1.443        1.378        1.443        1.378
       36.0        1.419        1.363        1.419        1.363
       40.5        1.499        1.337        1.499        1.338
       45.0        1.347        1.348        1.613        1.440
       49.5        1.311        1.345        1.555        1.581
       54.0        1.352        1.350        1.352        1.350
       58.5        1.352        1.315        1.730        1.657
       63.0        1.349        1.352        1.546        1.710
       67.5        1.349        1.576        1.353        1.576
       72.0        1.426        1.470        1.426        1.470
       76.5        1.360        1.472        1.360        1.472
       81.0        1.359        1.441        1.359        1.441
       85.5        1.396        1.356        1.396        1.371

   worst part VDD: 1.529 % (10.70 mV) at phase 27.0 um, at g_slice[7].u_slice (396.558, 82.08); best 1.297 % at phase 4.5 um
   worst part VSS: 1.576 % (11.00 mV) at phase 67.5 um, at g_slice[7].u_slice (397.043, 82.08); best 1.315 % at phase 58.5 um
   worst whole VDD: 1.816 % (12.70 mV) at phase 13.5 um, at g_slice[7].u_slice (396.558, 82.08); best 1.350 % at phase 9.0 um
   worst whole VSS: 1.710 % (12.00 mV) at phase 63.0 um, at g_slice[7].u_slice (397.043, 82.08); best 1.338 % at phase 40.5 um
   grid sweep: PASS, every run read (40 runs)

Part counts the bumps that lie partly on the die, each feeding the stripes under its part there;
whole counts whole bumps alone. Where both columns agree, every bump lies wholly on the die. Every
worst point lies in slice 7 on the centre row, at phases whose last whole column falls well short of
the east edge (at 13.5 um the ninth and last whole column stands at 373.5 um). The review's case of
22.5 um gave 1.47% and 1.48% with whole bumps: its VSS, fed no further east than 386.08 um, cost
less than the 1.8% estimated before release 5.0, while 13.5 um, with both nets fed no further east
than about 380 um, passed 1.7% on VDD. Phases 45 um apart carry the same bumps with their nets
swapped and differ by up to 0.1 points (VSS 1.48% at 22.5 um and 1.58% at 67.5 um with edge bumps
joined). The same sweep on the working build before the release gave the same table to the last
digit.

Seam as drawn
-------------

``make check-seam-drawn`` builds the pair from the hand-off GDS (the east cluster at x = 424.494 um,
R0) and runs the flow's KLayout deck on three windows of 20 x 169.56 um, clipped and flattened, each
run on one deck thread side by side (228, 235 and 443 s). A marker counts when it lies wholly inside
its window less 1 um at each cut side; 4,271, 8,981 and 13,252 markers lie in that margin in the
west, east and seam windows, and the seam's is exactly the other two's sum.

.. code-block:: text

            rule                            west    east     sum    seam
   PASS drc LIG.LISD.S.7                       8       0       8       8
   PASS drc LIG.S.4-5                          4     252     256     256
   PASS drc M1.S.2                             8     251     259     259
   PASS drc M4.S.3                             0      12      12      12
   PASS drc M4.S.5                             4      28      32      32
   PASS drc V0.S.1                             2       0       2       2
   PASS drc V2.M3.AUX.2                     1242    4075    5317    5317
   PASS drc V4.M5.AUX.2                     2488    1334    3822    3822
   PASS drc V5.M6.AUX.2                     1400    2230    3630    3630
   PASS drc V6.M7.AUX.2                     2352    2499    4851    4851
   PASS drc V7.M8.AUX.2                    14196   14196   28392   28392
   PASS drc: the seam adds no rule and no marker beyond the two lone edges (11 rules with markers, 247 rules of the deck with none counted)
   PASS overlap bus: 48 of 48 bits touch across the seam, overlap_out[i] of the west die on overlap_in[i] of the east die, on M4
   PASS other nets: 797 conductor shapes of the west die and 1621 of the east die stand within 1 um of the seam, and no shape touches one of another net
   PASS supply: no VDD or VSS shape meets the other die at the seam
   PASS west edge's other pins: 108 pins (106 s_axi_*, axi_clk, axi_rst_n) from y = 121.296 to 167.544 um face the neighbour's east edge by the edge plan, the open item on AXI; none touches the other die
   seam as drawn: PASS, 23 findings

The eleven rules with markers are all among the 14 rules that the top's sign-off takes as broken by
stock blocks too (its own DRC of the top holds 288,906 such markers and none of a judged rule).
Every count at the seam equals the sum of the lone edges, so the abutment adds nothing. No supply
shape reaches the seam: the M9 stripes and the rails stop 1.08 um inside each edge, and the lane's
supply joins the clusters only through the bumps.

The self-test ran its four cases beside the check (about 8 minutes for all, on make -j4):

.. code-block:: text

   (east cluster 0.048 um west)
   FAIL outline: the dies overlap by 0.048 um (west die to x = 424.494, east die from x = 424.446)
   (east cluster 0.012 um east)
   FAIL outline: a gap of 0.012 um between the dies, which must abut
   FAIL overlap bit 0: overlap_out[0] of the west die touches nothing of the east die
   FAIL drc M4.S.2                             0       0       0      96  new at the seam
   FAIL drc: the seam adds markers beyond the two lone edges in 1 rules (M4.S.2)
   (labels of overlap_in[3] and overlap_in[4] swapped on the east cluster)
   FAIL overlap bit 3: overlap_out[3] of the west die touches overlap_in[4] of the east die, not overlap_in[3]
   FAIL overlap bit 4: overlap_out[4] of the west die touches overlap_in[3] of the east die, not overlap_in[4]
   (the LEF missing)
   FAIL seam as drawn: missing input .../selftest/missing/eq_cluster.lef

With the overlap of one M4 pitch the deck finds no new marker, since the overlapping pins merge;
only the outline check sees it. Deck rules that reach further than the 1 um margin, such as the
30 um latch-up rule ACTIVE.LUP.1, are not judged at the seam, and real markers within 1 um of a cut
are left out alike in all three windows.

Seam as timed
-------------

``make check-seam-timed`` joins two clusters (``west/overlap_out[i]`` to ``east/overlap_in[i]``)
on the hand-off's ``eq_cluster_slow.lib`` and ``eq_cluster_fast.lib`` at 900 ps with 30 ps and
8 ps of uncertainty. Each overlap arc was first compared with the top's own hand-off netlist and
SPEF under the functional constraints, with the derates and without them:

.. code-block:: text

   PASS arcs SS in_setup: setup of overlap_in[0] -149.09 ps in the lane, -149.09 ps in the top with the derates, -177.54 ps without
   PASS arcs SS in_hold: hold of overlap_in[7] 242.42 ps in the lane, 242.43 ps in the top with the derates, 213.91 ps without
   PASS arcs SS out_setup: late clk to overlap_out[42] 670.19 ps in the lane, 669.21 ps in the top with the derates, 637.34 ps without
   PASS arcs SS out_hold: early clk to overlap_out[43] 581.21 ps in the lane, 581.76 ps in the top with the derates, 612.38 ps without

The setup and hold arcs of the views hold the derates already. The clock-to-output arcs do not:
in a trial on release 5.0's views with no derate in the lane, the late arc to ``overlap_out[30]``
at SS read 652.13 ps, against 651.68 ps in the top without derates and 684.26 ps with them. The
lane therefore derates the clusters' cell delays, which moves the clock-to-output arcs alone, and
every arc then matches the top's derated figure within 1 ps.

.. code-block:: text

   PASS setup SS skew 0: worst 324.32 ps at bit 24, 0 of 48 bits fail
   PASS setup SS skew -200.0: receiver 200.0 ps earlier, worst 124.32 ps at bit 24, 0 of 48 bits fail
   PASS hold FF skew 0: worst 154.62 ps at bit 16, 0 of 48 bits fail
   PASS hold FF skew 100.0: receiver 100.0 ps later, worst 54.62 ps at bit 16, 0 of 48 bits fail
   seam timed: 16 passed, 0 failed
   selftest: receiver earlier by 349.3 ps for setup, later by 179.6 ps for hold
   FAIL setup SS skew -349.3: receiver 349.3 ps earlier, worst -24.98 ps at bit 24, 41 of 48 bits fail
   PASS hold FF skew -349.3: receiver 349.3 ps earlier, worst 503.92 ps at bit 16, 0 of 48 bits fail
   FAIL hold FF skew 179.6: receiver 179.6 ps later, worst -24.98 ps at bit 16, 48 of 48 bits fail
   PASS setup SS skew 179.6: receiver 179.6 ps later, worst 503.92 ps at bit 24, 0 of 48 bits fail

The joined setup slack is above the review's estimate of 230 ps less the skew plus both ports'
own slacks, which took the top's worst setup slack (+14.2 ps, ``overlap_in[17]``) for both ports.
The top's own report gives ``overlap_out`` +56.4 ps of setup (``overlap_out[12]``), which puts the
estimate at about 300 ps; the views' arcs of one bit together give +324.3 ps at bit 24, where
neither port is at its worst. Without the derate on the output arcs the lane would read about 32 ps
more setup and 16 ps more hold.

Checked by hand and not by the check: the sign-off's own timing report gives ``overlap_in[17]``
-128.0 ps of setup arc at SS where the view gives -135.3 ps at the same slews. The sign-off
extracts its own parasitics and reads its own copy of the kit's Liberty; the gap was not traced.

What did not run or stays open
------------------------------

- The top's DRC ran one draw of windows (147 of 731), on layouts equal to release 5.0's, which
  passed two.
- The seam's DRC leaves out markers within 1 um of each window's cut sides, alike in all three
  windows, so rules that reach further than 1 um are not judged at the seam.
- The views' clock-to-output arcs lack the derates; the chip must derate the cluster's cell delays
  (integration notes, Open items).
- The uniform grid is for information: with whole bumps alone it passes 1.7% at its worst phases.
