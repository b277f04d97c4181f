Power recovery (release 2.0)
============================

Release 2.0 lays out both levels again, and the logic power of release 1.1 is recovered there.
The goals are on logic power, ``power_mw - macro_power_mw`` under the workload: at most 7.2 mW for
the slice and at most 4.7 mW for the top's own cells, each 10% under release 1.1. The SRAMs and
the slices are macros and count apart.

Where the power went in release 1.1
-----------------------------------

We broke down the sign-off power runs of release 1.1 (commit d046e45, mode func, corner TT,
workload run) by unit with ``make power-breakdown``, which runs ``scripts/power_breakdown.py`` on
each level's per-instance table. A register counts to the unit that ``power_units.tsv`` of its level
names. A combinational or repair cell counts to the units of the registers, macros and ports that
its outputs reach, shared equally where it reaches several. Clock-net cells and clock gates form
the clock rows, as in the sign-off's clock group. The sums reproduce every group of the sign-off's
report to rounding. A unit map with a hole fails the script (``make power-breakdown-selftest``).

Slice, 8.02 mW of logic beside 12.97 mW of SRAMs:

======================= ===== ========= ======== ======
Unit                    Cells Registers mW       Logic
======================= ===== ========= ======== ======
FIR products            4,777 576       2.302    28.7%
clock tree buffers      110             1.353    16.9%
cross terms             3,091 306       1.312    16.4%
window delay            620   288       0.728    9.1%
partial and output sums 1,833 172       0.720    9.0%
gradient lanes          1,475 164       0.509    6.3%
window                  314   72        0.281    3.5%
slicer and error        261   56        0.182    2.3%
SRAM inputs             524             0.175    2.2%
update engine           1,844 462       0.170    2.1%
gradient snapshot reads 106   96        0.160    2.0%
other                                   0.129    1.6%
======================= ===== ========= ======== ======

The clock tree is 94 BUFx12f (1.227 mW), 12 BUFx6f, 3 BUFx4 and one BUFx8. Repair cells sit
inside the rows above: 816 hold buffers (0.177 mW, half of it at the SRAMs' inputs and most of the
rest on ``window_in``), 426 setup buffers (0.205 mW) and 472 other repair cells (0.142 mW). The
flops' clock pins take 1.63 mW of the registers' power, by the placed-database estimate below with
every data pin held quiet.

Top, 5.23 mW of its own cells beside eight slices at 20.99 mW each:

==================== ===== ========= ======== ======
Unit                 Cells Registers mW       Logic
==================== ===== ========= ======== ======
sample strips        2,059 480       1.730    33.1%
clock tree buffers   155             0.973    18.6%
paths into slices    1,318           0.835    16.0%
output strip         608   256       0.669    12.8%
ports                928             0.363    6.9%
stations             1,875 672       0.350    6.7%
update control       1,252 151       0.137    2.6%
funnel, AXI, resets, clock gates     0.173    3.3%
==================== ===== ========= ======== ======

Of the top's logic, 2,178 hold buffers take 0.624 mW (0.429 mW in the sample strips), and 2,695
setup buffers 0.801 mW (0.639 mW on the windows into the slices). The hold buffers on the strip's
inputs are 526 on ``sample_in`` to ``sample_word``, 254 on ``overlap_in`` to ``west_word`` and 170
on ``sample_in`` to ``overlap_word``, all BUFx2 and BUFx4. The clock tree has cells of eleven
sizes, led by 50 BUFx6f (0.412 mW).

Power with and without function
-------------------------------

Most of the power serves the function. Every FIR product, cross term and partial sum is read by
the next stage in the next cycle, the gradient lanes run only in the gradient phase behind their
own clock gate, and the taps and the update engine are gated already. The repair buffers on the
windows into the slices carry the windows' timing. Three consumers do not serve the function, or
spend more than the function needs:

* The window delay (288 registers, 0.728 mW with its logic) shifts in every cycle, but only a
  capture reads it, and no capture falls in the gradient phase. That phase takes 2,320 of the
  block's 2,602 cycles at S = 1, the workload's stride (22% of the 10,603 cycles at S = 64), so
  for 89% of the workload the delay line toggles into an SRAM input that nothing writes.
* The stations' copies of the command word (``slice_ctl``, 144 registers) take 0.201 mW of clock
  power with 0.003 mW of switching, because the word changes only with a capture or an
  operation. Each is a register clocked with an unchanged value.
* Hold delay is built from BUFx2 and BUFx4, whose drive nothing needs: 0.18 mW in the slice and
  0.62 mW at the top. The kit's hold cells HB1xp67 to HB4xp67 give the same delay in one cell.

The clock trees serve the function, but the slice's tree holds its clock pins at 31 ps (TT) and 44
ps (SS) against a limit of 60 ps, with 94 BUFx12f where fewer cells of the same size would drive
larger clusters. The timing repair leaves slack at SS on most paths of the slice (its worst is
+56.4 ps), and the cells on those paths are larger or faster than the timing needs.

The ``overlap_in`` paths are left out of the hold-cell change at first, because their hold
padding trades against setup at SS (below).

Placed-database estimate
------------------------

Ideas are judged at the clock tree with ``make power-estimate STAGE=4_cts``
(``flow/checks/power_estimate.tcl``). It reads a stage's database at TT, annotates the ports and
register outputs with the workload's activity from a sign-off run of the same level, and lets the
timer carry it through the logic. The timer adds up the toggles of every input of a gate, which
gave adder and XOR trees several toggles a cycle and the slice twice its logic power. Each
propagated net is therefore held to the toggle rate of random data at its own duty, 2p(1 - p) a
cycle of the fastest clock. On release 1.1's databases, with release 1.1's activity:

=========================== ============ ===== ========== ============= ===== ==========
Level and stage             Parasitics   Clock Sequential Combinational Logic Sign-off
=========================== ============ ===== ========== ============= ===== ==========
slice, placed               placement    0.060 2.950      4.087         7.097 8.021 (-12%)
slice, clock tree           placement    1.343 2.873      4.223         8.439 8.021 (+5%)
slice, routed               placement    1.343 2.873      4.269         8.485 8.021 (+6%)
slice, routed               extracted    1.313 2.859      4.226         8.398 8.021 (+5%)
top (release 1.0), tree     placement    1.022 2.040      1.871         4.933 5.156 (-4%)
top (release 1.0), routed   extracted    0.961 2.007      2.041         5.008 5.156 (-3%)
top (ECO 1), routed         placement    1.033 2.070      2.012         5.114 5.232 (-2%)
=========================== ============ ===== ========== ============= ===== ==========

The sign-off's own groups for the slice are 1.381, 3.031 and 3.610 mW. The estimate tracks the
sign-off within 6% on logic power from the clock tree on, so ideas are compared at the tree. At
placement it misses the tree and the hold buffers. The registers' clock pins, with every data pin
held quiet, take 1.63 mW in the slice and 1.06 mW at the top. An activity file that names no
register of the design stops the estimate (``make power-estimate-selftest``, run in CI).

Changes to the slice
--------------------

RTL
  The window delay's clock stops while the gradient engine is busy (a clock gate enabled by the
  slice's reset register or by the engine being idle). The delay refills in four cycles, and the
  funnel and apply phases that follow the gradient phase are over 150 cycles long.

Clock tree
  The tree is built of BUFx12f alone, with BUFx12f leaves and a slew aim of 54 ps, and the clock
  gates that the RTL instantiates as ICGx1 are sized up. The registers stand about 49 to 100 um2
  in the free rows, and the stock tree gave them 93 leaves of 26 registers (median) within 18 um
  (half-perimeter). The chosen tree gives 65 leaves of 43 within 24 um, and its upper levels
  shrink with the leaf count. We built the tree on one placement of the new RTL with each setting
  below and read the clock group by ``report_power`` at TT and the clock pins' slew at SS:

  ================================================== =========== ============== =========
  Setting                                            Clock (mW)  Slew SS, mean  Slew max
  ================================================== =========== ============== =========
  stock: BUFx4, BUFx6f, BUFx8 and BUFx12f, no aim    1.85        36 ps          44 ps
  the same, slew aim 50 ps                           1.80        36 ps          50 ps
  BUFx6f leaves, BUFx12f left out                    1.87        ..             38 ps TT
  BUFx4 leaves                                       1.91        ..             36 ps TT
  load ratio 1.5                                     1.59        56 ps          82 ps
  slew aim 56 ps, clusters of 40                     1.61        47 ps          69 ps
  BUFx12f leaves, slew aim 54 ps                     1.61        45 ps          77 ps
  BUFx12f alone, slew aim 54 ps, no ICGx1            1.77        44 ps          53 ps
  ================================================== =========== ============== =========

  Smaller leaf cells need more of them for the same load and saved nothing. Every setting that
  saved more than the one chosen left BUFx6f leaves of about 30 registers or ICGx1 gates of six
  registers over 60 ps at SS. The chosen tree holds the limit at SS with 10% to spare.

Hold cells
  The hold repair behind the tree takes the kit's hold cells HB1xp67 to HB4xp67, which the
  platform's list bars with the other weak cells (``flow/common/hold_cells.tcl``). They stay barred
  for every other step, which took them as slow buffers and even as clock cells when they were
  free in a trial. A hold cell in front of several loads can exceed the 320 ps slew limit at SS,
  so design repair sizes those up, a second round of hold cells pads what that leaves, and the
  last misses get ordinary buffers.

Power recovery
  After the tree's timing repair, paths with setup slack at SS beyond the worst path's give it up
  for smaller cells and higher thresholds (``repair_timing -recover_power``, logic and pin order
  unchanged). The repair aims 10 to 15 ps beyond its margin on a placement, so its margin is set
  15 ps under the worst slack, which stays where it was. In the session of the tree's repair the
  recovery changed nothing, and in a session of its own it resized 6,184 cells (2,031 smaller,
  3,185 to a higher threshold). It is therefore a step of its own between the tree and the end
  of the stage.

Estimates at the clock tree of the new RTL, with release 1.1's activity (mW):

============================================ ===== ========== ============= =====
Step                                         Clock Sequential Combinational Logic
============================================ ===== ========== ============= =====
release 1.1                                  1.343 2.873      4.223         8.439
new RTL, stock tree                          1.178 2.662      4.237         8.076
new RTL, stock tree with aim 50 ps, hold     1.180 2.659      4.046         7.886
cells
chosen tree, hold cells                      1.134 2.667      4.068         7.869
chosen tree, hold cells, power recovery      1.133 2.661      3.667         7.461
============================================ ===== ========== ============= =====

The estimate carries release 1.1's activity on the window delay's outputs, so the gated delay
line saves more at sign-off than here.

Changes to the top
------------------

RTL
  The stations clock their copy of the command word only in the cycle after the centre register
  changes it (``ctl_changed``). In a second step the centre register itself, and the two
  registers of ``GRAD_PEAK``, are clocked only when they change. The peak registers had run on the
  free clock only so that ECO 1 could hang them on leaves of the released tree.

Hold cells
  The hold repair behind the tree and on the global routes takes the hold cells, as in the slice,
  but keeps them off the nets to the west registers' D pins and to ``overlap_out``. Those paths
  are short of setup at SS (below), and a hold cell's delay grows more from FF to SS than a
  buffer's. Hold is padded to 8 ps, the margin that the final ECO keeps at the outputs for flat
  timing. With 5 ps the ECO's coarser delay cells left ``overlap_out`` up to 3 ps short of setup.

Trials on the top, each laid out to the final ECO; the estimate reads the routed database with
release 1.1's activity, and the sign-off rows are full sign-off runs:

======================================================= ========== ===============================
Trial                                                   Logic (mW) Result
======================================================= ========== ===============================
release 1.1, sign-off                                   5.23
command copies gated, hold cells behind the tree, 8 ps  4.76 est.  ECO passes
the same with hold cells on the global routes           4.65 est.  ECO passes; sign-off 4.78 mW
power recovery behind the tree, as in the slice         ..         the tree leaves setup below 0
                                                                   at SS, so the recovery repairs
                                                                   setup instead; stopped
tree of BUFx12f with a 54 ps aim, as in the slice       4.73 est.  clock 1.11 mW against 1.01;
                                                                   ECO fails on overlap_in
west registers' leaf 33 ps later (two BUFx4f)           ..         hold at FF 8 ps worse before
                                                                   the ECO, which then leaves
                                                                   overlap_in 10 ps short of setup
centre and peak registers gated, two rounds of hold     4.56 est.  ECO passes
cells
======================================================= ========== ===============================

The stock tree of the top already uses cells of many sizes by load, and a tree of one size cost
clock power there. The power recovery needs setup slack at the worst path, and the top's tree
stage ends below 0 at SS before the routes' repair brings it up.

The overlap lane at the top
---------------------------

``overlap_in`` reaches the 48 west registers of the south strip (``u_samples.west_word``) through
its input buffer and hold padding, which the -50 ps minimum input delay asks for at FF. A later
clock leaf for these registers gives setup at SS what it delays there, but it delays them by
about half as much at FF, which hold must buy back with padding that costs about twice as much at
SS again. So a later leaf gains little at best. In a trial, two BUFx4f in front of the registers'
clock pins made their leaf 33 ps later against the top's flops. Hold at FF then missed by 14.0
ps before the final ECO, against 5.9 ps without them, and the ECO, which buys hold back with LVT
delay cells and gives setup back by swapping the path's own buffers to LVT, left ``overlap_in``
up to 10 ps short of setup. The leaf therefore stays where the tree puts it.

What sets the balance is the padding. The hold repair keeps the hold cells off this lane, whose
delay grows more from FF to SS than a buffer's, and the final ECO swaps each path's own buffers to
LVT, each swap giving about 9 ps of setup at SS for 2 ps of hold at FF, until hold in the top's
own timing is down to its 3 ps margin (or setup has its 20 ps). The input buffer stays, since the
sign-off wants a buffer between a switching port and logic. The top's own hold at FF binds: flat
timing counts from a reference 5 to 8 ps later than the top's flops, so there the lane keeps about
11 ps of hold at FF that the top's own sign-off does not allow to be spent.

Flat timing of both levels, ``make check-flat`` (ps; the leaf is the west registers' mean clock
arrival against the port budgets' reference, both midway between early and late):

========================================== ============== ==============
Figure                                     release 1.1    release 2.0
========================================== ============== ==============
``overlap_in`` setup, func SS              +1.8           +0.4
``overlap_in`` hold, func FF               +11.7          +11.0
``overlap_in`` setup, shift SS             +6,651.8       +6,650.4
``overlap_in`` hold, shift FF              +61.7          +61.0
scan inputs of the west registers, setup   +787.3 (SS)    +581.3 (SS)
scan inputs of the west registers, hold    +22.5 (FF)     +17.8 (FF)
west registers' leaf against the reference -8.3 SS,       -6.0 SS,
                                           -16.4 FF       -14.1 FF
========================================== ============== ==============

The release 1.1 column is release 1.1's top and slice run again through the same flat sessions
(its own sign-off files). Shift mode runs the 10 ns test clock, so its setup is wide. The setup gain of about 10 ps that a later leaf
was expected to bring did not appear in the trial, and the release keeps +0.4 ps of setup at SS
on ``overlap_in``.

Result
------

The release 2.0 run (commit de40412, runs, release 2.0) gives, by ``make power-breakdown``:

==================================== ============ ============ =========
Slice unit                           Release 1.1  Release 2.0  Change
==================================== ============ ============ =========
FIR products                         2.302        2.131        -0.171
clock tree buffers                   1.353        1.163        -0.190
cross terms                          1.312        1.221        -0.091
window delay                         0.728        0.255        -0.473
partial and output sums              0.720        0.675        -0.045
gradient lanes                       0.509        0.451        -0.058
window                               0.281        0.232        -0.049
SRAM inputs                          0.175        0.063        -0.112
other                                0.641        0.634        -0.007
logic (goal at most 7.2)             8.021        6.825        -1.196
SRAMs (macro)                        12.971       12.972
==================================== ============ ============ =========

==================================== ============ ============ =========
Top unit                             Release 1.1  Release 2.0  Change
==================================== ============ ============ =========
sample strips                        1.730        1.438        -0.292
clock tree buffers                   0.973        0.941        -0.032
paths into slices                    0.835        0.833        -0.002
output strip                         0.669        0.671        +0.002
ports                                0.363        0.349        -0.014
stations                             0.350        0.167        -0.183
update control                       0.137        0.071        -0.066
funnel, AXI, resets, clock gates     0.173        0.190        +0.017
logic (goal at most 4.7)             5.232        4.659        -0.573
==================================== ============ ============ =========

Both goals are met: the slice's logic is 14.9% under release 1.1 and the top's own cells 11.0%.
The slice's hold buffers fell from 816 cells and 0.177 mW to 781 and 0.082 mW, and the top's from
2,178 and 0.624 mW to 1,856 and 0.324 mW. The slice's whole power is 19.80 mW and the cluster's
163.04 mW, eight slices at 19.80 mW and the top's 4.66 mW (release 1.1: 20.99 and 173.17 mW).
No SRAM clock was gated, so there is no model figure of that kind to record apart.

Left as they were, with their reasons:

* The FIR products, cross terms and sums serve the function in every cycle. Their power fell only
  by the power recovery's smaller cells.
* The top's setup buffers on the windows into the slices (0.64 mW) carry the windows' timing.
* The top's registers of the strips (``sample_word``, ``aligned_word``, ``eq_out``) are loaded
  with new data in every cycle.
* The top's tree kept its stock cells, which cost less than a tree of one size there.
