Release 6.1
===========

Release 6.1 is commit 60110d5 ("Release 6.1: the AXI slave takes a waiting request after at most
one transaction ahead of it"). The slave now takes first, of a read and a write that wait at the
same edge, the kind that it did not take last, so a master that keeps a read waiting can no longer
hold a write off (Luganville-EQ interface, section Ordering). The slice is release 5.0's file for
file, and the top is laid out anew in the same die with the same pins and bump map.

The run started from a clean clone of 60110d5 with an empty build folder, on eight threads:

.. code-block:: sh

   make signoff THREADS=8
   signoff run signoff/eq_slice_spares.toml --release -j 4 --out build/release/eq_slice_spares
   signoff run signoff/eq_cluster_spares.toml --release -j 6 --out build/release/eq_cluster_spares
   make handoff
   make handoff-selftest
   make check-seam-timed check-seam-timed-selftest
   make -j4 check-seam-drawn check-seam-drawn-selftest

``make signoff`` gave SIGNOFF PASS at both levels and passed every step but the own checks'
self-tests, where the scan chain check's self-test expected the line ``chain 4 holds 176 flops,
the plan 175``: the check did fail its bad chain table, but with 177 flops, since the table and
the expected line still held release 6.0's count. Commit 3063cc5 moves the bad table to 176 and
the line to 177, and the self-tests then passed, all 23, on the same build in the clone (the
layouts and sign-off outputs unchanged). The three release runs and the hand-off ran beside each
other after ``make signoff``; the hand-off's manifest names 3063cc5 with ``runs/signoff.csv``
modified, which ``make signoff`` records and this record's commit carries. The uniform grid sweep
was not run again: the die, grid, straps and slices are release 5.1's and the top's drop at the map
repeats release 6.0's to 0.01 points.

The top's databases, final DEF and netlist of the run are equal byte for byte to those of the
working build from which the trial's figures come (``6_final.odb``, ``6_eco.odb``, ``6_eco.def``
and the final DEF compared by checksum), and the slice's nine files equal release 5.0's manifest.

============================================ =========================================================
Step                                         Time
============================================ =========================================================
``make signoff``                             53.0 minutes (10:10 to 11:03 UTC)
  slice layout and spare stage               118 s
  slice sign-off                             13.4 minutes
  slice spare stage's frozen check           41 s
  top layout, ECO and spare stage            223 s
  slice against release 5.0's manifest       4 s, with its self-test
  top sign-off                               27.2 minutes
  top spare stage's frozen check             30 s
  own checks and their negative tests        84 s and 101 s
  RTL against release 6.0                    135 s, with its self-test
``signoff run --release``, slice             28.4 minutes on four threads, beside the top's
``signoff run --release``, top               37.5 minutes on six threads
``make handoff``, its self-test, seam timed  2.4 minutes together, beside the release runs
``make check-seam-drawn`` and self-test      9.6 minutes, side by side (make -j4) with the release runs
============================================ =========================================================

Both ``--release`` runs give SIGNOFF PASS (slice 29 passed, top 31 passed, the top's record and
levels checks among them). The whole run took 90.5 minutes (10:10 to 11:41 UTC). CI passed on a
clean clone of 60110d5 with an empty ``HOME`` (16 steps, 12.8 minutes beside the release run), and
on 3ed088f, the commit of this record, after it (16 steps, 10.8 minutes).

Trials before the release
-------------------------

One layout of the top came before the release run, in the working folder on eight threads, with
two runs of its ECO. The slice was rebuilt from its unchanged files and equalled release 5.0's
manifest.

======================================== ================ =============== ===================================
Layout                                   Setup at SS (ps) Hold at FF (ps) Outcome
======================================== ================ =============== ===================================
new RTL, ECO of release 6.0              -15.9 (ECO)      +9.1 (ECO)      ECO stops: ``m_axi_araddr[4]``
same layout, ECO with shared hold cells  +8.8 (ECO)       +9.1 (ECO)      sign-off +14.0 / +4.3 ps; release
======================================== ================ =============== ===================================

The first ECO ended with ``m_axi_araddr[4]`` 15.9 ps short of setup at SS:

.. code-block:: text

   round 3, m_axi_araddr[4]: hold 61.1 to 61.1 ps, setup -16.3 to -16.3 ps, 0 delay cells, 0 buffers to LVT, 0 delay cells out
   Error: eco.tcl, 532 ECO leaves setup or hold failing at the slow corner

The port shares ``u_forward.request_address[4]`` with ``m_axi_awaddr[4]``, and between them six
hold cells that the tree's and the route's hold repair put in for the ``m_axi`` outputs' minimum of
-180 ps (456 ps of them at SS). Only the port's own two buffers, both LVT already, were open
to the ECO, while the shared cells left 37.5 ps of hold at ``m_axi_awaddr[4]`` and 60.9 ps at
``m_axi_araddr[4]``. The ECO now takes an output whose own buffers are all LVT to the RVT buffers and
hold cells of its setup path, the nearest first, and keeps a swap only where every path through
the cell keeps its endpoint's hold margin. Three cells went to LVT, and the port ended at +53.9 ps
of setup and +44.7 ps of hold in the ECO's extraction.

The project's own checks on that layout found three documents and one check behind the design:

* ``make check-scan``: ``chain 4 holds 177 flops, the plan 176``, since ``write_turn`` joins the
  ``axi_clk`` chain. The plan's chain table and the integration notes now say 177, and chain 4 now
  inverts.
* ``make check-buses``: ``route outputs: over the slices carries 8% and is not named``. The row
  and the table's slack and slew columns were written again from the new top.
* ``make port-windows``: ``registers abstract: 2 paths end at other registers in SS and FF, such
  as s_axi_arvalid, s_axi_bvalid``. ``s_axi_arvalid`` now reaches the grant of both kinds and its
  worst path ends at ``u_axi.state[1]`` at SS and ``u_axi.state[0]`` at FF, and ``s_axi_bvalid``'s at
  its flag at SS and at the reset synchronizer at FF. An AXI port whose paths end at several
  registers may now name two of its own, as the master's handshake ports could; a port with one
  register and every overlap and west path must still name the same at both corners, and the
  self-test moves an ``overlap_in`` register, which fails.
* ``make power-breakdown`` and the top's drop read 5.46 mW and 0.58% in the trial, because the
  top's sign-off ran while the slice's was still running and counted no slice power; in ``make
  signoff`` the slice's run ends first (below).

The benches followed the old choice at ties: the cluster bench's phases run failed with ``COEF
read beside a write of it: 0x0000200a OKAY, expected the old 0x0000100a`` and the lane bench's
registers run with ``write ... accepted before the read ... was answered``. Each pair now follows a
lone access that sets the kind taken last. The sign-off's design check allows twelve runs of the
design's bench (``fail bench/runs: 13 runs (at most 12)``), so the write behind reads is part of
the phases run, and it refuses binds in that bench (``bench/inside: 4 places where the bench
reaches inside the design``), so the cluster bench's assertions run in its four-state runs.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS eq_slice_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eq_cluster_spares: 30 passed; not applicable: frozen, antenna, rebuilt, record
   PASS  power        4 of 4 items passed
         note: each eq_slice counts with the 22.34 mW of its own run
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
         note: lines: 93.0% by the design's own bench alone, which is what binds at a release
         note: branches: 90.5% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed
         note: survivor 101 (control): rtl/eq_axi_forward.sv:79: u_axi.axi_reset_n stuck at 1 in 'if (!axi_reset_n) begin', in the logic of u_forward.rready
         note: survivor 105 (control): rtl/eq_slice_update.sv:134: bit 0 of a constant inverted in 'if (reset) begin', in the logic of g_slice[6].u_slice.u_update.coef_enable
         note: survivor 108 (control): rtl/eq_cluster_funnel.sv:68: u_resets.core_stages[1] inverted in '!rst_n', in the logic of u_funnel.funnel_enable
   PASS  drc          3 of 3 items passed
         note: the deck ran on 147 of the die's 731 windows; --seed draws others
   PASS  faults       6 of 6 items passed

================================ ========================== ========================== ========================
Figure                           Release 6.1                Release 6.0                Run
================================ ========================== ========================== ========================
setup at SS, slice / top         +34.7 / +14.0 ps           +34.7 / +2.5 ps            sign-off, slack
hold at FF, slice / top          +7.0 / +4.3 ps             +7.0 / +5.5 ps             sign-off, slack
flat setup at SS                 +0.3 ps (``overlap_out``)  +5.8 ps (``overlap_out``)  ``make check-flat``
flat hold at FF                  +0.7 ps (``overlap_in``)   +0.8 ps (``overlap_in``)   ``make check-flat``
logic energy, slice / top        7.16 / 4.91 pJ             7.16 / 4.96 pJ             sign-off, goals (5.1 pJ)
top's cell area                  1,722.9 um2 (13,609 cells) 1,735.9 um2 (13,587 cells) sign-off
top's wire                       209.8 mm                   212.8 mm                   sign-off
top's drop at the map, VDD / VSS 1.31% / 1.30%              1.31% / 1.30%              sign-off, ir
both levels added, VDD / VSS     1.40% / 1.44%              1.40% / 1.44%              ``make check-targets``
clock slew at TT, top            41.2 ps                    42.7 ps                    sign-off, clocks
die area, slice / top            7,054 / 71,977 um2         the same                   sign-off, goals
SLVT share, cluster              7.0%                       7.0%                       ``make check-targets``
scan chain 4                     177 flops                  176 flops                  ``make check-scan``
spares' farthest register, top   60.0 of 68.8 um            58.0 of 68.8 um            ``make spare-report``
================================ ========================== ========================== ========================

The top's worst setup path at SS moved off ``u_samples.west_word[1]``, and the top's own slack
rose from +2.5 to +14.0 ps, but flat timing reads ``overlap_out[2]`` at +0.3 ps of setup at SS,
launched from ``u_samples.overlap_word[2]``. The ECO did not touch that port: in its own
extraction it kept at least the outputs' setup margin of 18.6 ps, which allows for the flat mean
6.6 ps earlier than the top's own, so the ECO and flat timing differ there by at least 18 ps. The
difference was not traced. ``make port-windows`` reports that a move of the
budgets' reference register would take ``overlap_out[2]`` to -1.6 ps and ``overlap_in[21]``
(+0.7 ps of hold at FF) to -0.6 ps; it does not judge moves, and flat timing as run meets. The
faults check of ``signoff/eq_cluster_spares.toml`` ran its two own faults and the four of the
slice's assertions. The read-first fault (below) joined that configuration after the run, and its
faults check alone then gave ``PASS faults 7 of 7 items passed`` in the working tree (396 s).

Ports of the AXI
----------------

``make port-windows`` gives every AXI path's window at SS and FF, on the slices' views and flat (the
two are equal, since no AXI path enters a slice):

=============== ===== ================================ ================================
Ports           Paths Worst setup at SS (margin)       Worst hold at FF (margin)
=============== ===== ================================ ================================
``s_axi`` in    69    ``s_axi_rready``, +192.8 ps      ``s_axi_araddr[8]``, +18.3 ps
``s_axi`` out   41    ``s_axi_wready``, +146.9 ps      ``s_axi_rdata[26]``, +52.4 ps
``m_axi`` in    41    ``m_axi_rdata[9]``, +13.9 ps     ``m_axi_rdata[18]``, +8.4 ps
``m_axi`` out   69    ``m_axi_awvalid``, +32.7 ps      ``m_axi_awaddr[5]``, +17.5 ps
``overlap_in``  48    ``overlap_in[12]``, +22.3 ps     ``overlap_in[21]``, +0.7 ps
``overlap_out`` 48    ``overlap_out[2]``, +0.3 ps      ``overlap_out[44]``, +12.2 ps
=============== ===== ================================ ================================

Four ports name another register at each corner, each among the registers that its paths reach:
``s_axi_arvalid`` (``u_axi.state[1]`` at SS, ``u_axi.state[0]`` at FF), ``s_axi_bvalid`` (its flag
and the reset synchronizer), ``m_axi_rvalid`` and ``m_axi_wvalid``.

Slice against release 5.0
-------------------------

.. code-block:: text

   rebuild: PASS, all 9 files equal to the manifest's, byte for byte, each GDS with its dates zeroed
   selftest: release 5.0 comparison failed its bad input, as it must

The slice's power grid script changed in a comment alone, and its stages ran again from it with
the same result.

RTL against release 6.0
-----------------------

.. code-block:: text

   PASS eq_slice against 3794208: 5852 points proved, 2743 registers and clock gates paired by name, 69 outputs and 222 pins of boxes among the points, 39 s
   PASS eq_cluster register bits: 2019 of the same names in both texts, 1 of one text alone and listed as changed, 0 of them without a flip-flop since nothing reads them
   PASS eq_cluster against 3794208 as it stands: 5 of 5597 points differ and 1 bits stand on one side, all of them in the 5 listed changes, which all differ or stand on one side, 5 s
   PASS eq_cluster against 3794208 with the listed changes cut: 5597 points proved, 2051 registers and clock gates paired by name, 420 outputs and 1032 pins of boxes among the points, 4 s
   selftest: the proof failed the moved register u_datapath.window_delay[0] as expected
   selftest: the top's proof failed the unlisted u_crossing.answer_valid and the listed u_axi.word as expected

The listed changes are the slave's ``state[0]`` and ``state[1]`` (``state[2]`` proves equal),
``read_ready``, ``write_ready`` and the new ``write_turn``. A first list named ``u_axi.state``
whole, and the proof refused it, since one of its bits is equal.

Testbench
---------

============================== ======================================================================
File                           Change
============================== ======================================================================
``tb/eq_cluster_tb.sv``        the phases run ends with the write behind back-to-back reads, and its
                               two ties follow a lone access that sets the kind taken last
``tb/eq_lane_tb.sv``           the registers run's ties at the first cluster alternate after a lone
                               read or write, and check the order that follows from it
``tb/eq_slice_assertions.sv``  new: the slice's four internal assertions, bound into
                               ``eq_slice_update``, ``eq_slice_gradient`` and ``eq_update_ctrl``
============================== ======================================================================

The write behind reads, in the phases run (four-state simulator, the sign-off's run agrees):

================ ========================= ==========================
MU write at      Release 6.1 slave         Release 6.0's choice (patch)
================ ========================= ==========================
+40 clk          1 axi_clk cycle, 0 reads  3,581 cycles, 895 reads
+42 clk          4 cycles, 1 read          3,580 cycles, 895 reads
+44 clk          3 cycles, 0 reads         3,579 cycles, 894 reads
+46 clk          2 cycles, 0 reads         3,578 cycles, 894 reads
================ ========================= ==========================

Each figure holds for one and for two reads open alike. The limit is the interface's longest wait
(1,260 ``axi_clk`` cycles and 17 for the lane) and at most the one read under way.
``tests/cases/eq_axi_slave_read_first.patch`` puts back the read-first choice; the faults check of
``signoff/eq_cluster.toml`` sees it fail the bench (7 of 7 faults, in the working tree before the
release), and the phases run then fails with 19 errors. The lane bench's longest wait stays at
2,545 ``clk`` cycles and the held read at 2,510.

The slice's assertions open once their reset has been seen, from state that no random start sets:
eight cycles after it for the three that depend on legal inputs, and for ``grad_valid``'s timing
from the first cycle after it, with ``grad_valid`` held low for five cycles before the ``$past``
window opens. Each of the four patches in ``tests/cases`` fails the four-state adapt run with its
assertion's message in the sign-off's faults check (6 of 6 above). The old form of the ``grad_valid``
assertion, disabled only while the reset is high, fires at time 0 in every four-state random
start tried (6 of 6) and in the lane's random-start runs (4 of 4); the new form passes them all.
Mutants keep release 6.0's three survivors, and none lies in the slave. A hand-planted mutant of
``write_turn``'s reset value to 1 is caught only by the axi_reset run.

Hand-off
--------

``make handoff`` wrote both levels' views from the spare stages (``hand-off check: 22 of 22 pairs
agree``), and ``make handoff-selftest`` failed its bad views as it must. The top's LEF keeps
release 6.0's pins; its Liberty, SDC, netlist, DEF, GDS and bump map come from the new layout.

Seam as timed
-------------

=========================================== ================================== ======================
Case                                        Worst slack (bit), release 6.1     Release 6.0
=========================================== ================================== ======================
overlap setup at SS, receiver 200 ps early  +127.3 ps (``overlap_in[22]``)     +108.0 ps
overlap hold at FF, receiver 100 ps late    +51.5 ps (``overlap_in[34]``)      +49.1 ps
requests setup at SS, east 280 ps early     +286.8 ps (``s_axi_wdata[25]``)    +225.6 ps
requests hold at FF, east 180 ps late       +73.5 ps (``s_axi_awaddr[7]``)     +98.4 ps
responses setup at SS, east 180 ps late     +232.0 ps (``m_axi_arready``)      +192.5 ps
responses hold at FF, east 280 ps early     +95.8 ps (``m_axi_rdata[21]``)     +94.6 ps
=========================================== ================================== ======================

Every arc of the lane matches the top's own derated timing within 1 ps. The self-test's skews are
352.3 ps early (overlap setup) and 176.5 ps late (overlap hold), and for the east cluster's
``axi_clk`` -591.8, +278.5, +437.0 and -400.8 ps; each fails its own case alone, and a missing view
fails the lane.

Seam as drawn
-------------

.. code-block:: text

   PASS overlap bus: 48 of 48 bits touch across the seam, overlap_out[i] of the west die on overlap_in[i] of the east die, on M4
   PASS AXI bits: 111 of 111 touch their partners, m_axi_*[i] of the west die on s_axi_*[i] of the east die and axi_rst_out_n on axi_rst_n, on M4, from y = 120 to 167.544 um
   PASS edge partners: each of the 159 pins of the west edge has its partner on the east edge, and each of the 159 of the east edge its partner on the west edge
   PASS other nets: 2721 conductor shapes of the west die and 1703 of the east die stand within 1 um of the seam, and no shape touches one of another net
   PASS drc: the seam adds no rule and no marker beyond the two lone edges (12 rules with markers, 246 rules of the deck with none counted)

The six self-tests (an overlap, a gap, two swapped overlap bits, two swapped AXI bits, an AXI pin
without its partner, and a missing view) each failed as they must. The counts by rule
are in the integration notes (section Seam as drawn). The check took 9.6 minutes beside the two
``--release`` runs.

Not run or not checked
----------------------

* The uniform bump grid sweep was not run again (release 5.1's figures on release 5.0's layout).
* The top's DRC draws 147 of its 731 windows. The release run made one draw; a second draw
  (``--seed 2``) on the same layout in the working build passed too.
* The difference of at least 18 ps between the ECO's extraction and flat timing at
  ``overlap_out[2]`` was not traced, and a move of the budgets' reference register would take
  flat timing at ``overlap_out[2]`` and ``overlap_in[21]`` below zero (-1.6 and -0.6 ps).
* The slice's assertions run in no mutant run (the sign-off flattens the design for mutants) and
  not in the sign-off's own run of the cluster bench, whose design check refuses binds there; they
  run in the cluster bench's four-state runs (a CI step) and in the slice, lane and scan benches.
* The write behind reads checks writes behind reads; reads behind writes are checked only by the
  phases run's tie after a write and by the axi_reset run. Its two cases (one and two reads open)
  give the same figures on this slave, and its reads return constants.
