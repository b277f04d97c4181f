Release 2.0
===========

Release 2.0 is commit de40412 ("Release 2.0: both levels laid out anew with GRAD_PEAK in the RTL
and the logic power recovered"). It lays out both levels again from RTL that carries
``GRAD_PEAK`` and the clock gates of the power recovery (runs, power recovery). Its run started
from a clean clone of that commit with an empty build folder and an empty ``HOME``, on eight
threads, and ran:

.. code-block:: sh

   make signoff
   make handoff
   make handoff-selftest
   signoff run signoff/eq_slice.toml --release --out build/release/eq_slice
   signoff run signoff/eq_cluster.toml --release --out build/release/eq_cluster

The two ``--release`` runs went side by side on seven threads each. ``make signoff`` took 37
minutes: the slice's layout 73 s and its sign-off 11 minutes, the top's layout 89 s and its
sign-off 21.6 minutes (the DRC windows and the mutants most of it), the own checks 57 s and their
negative tests 56 s. ``make handoff`` took 77 s and its self-test 17 s. Both levels came out byte for
byte as in the trial layouts before the release commit (same DEF).

Verdicts
--------

================ ================================= ====================================
Configuration    ``make signoff``                  ``signoff run --release``
================ ================================= ====================================
``eq_slice``     SIGNOFF PASS, 28 passed           SIGNOFF PASS, 29 passed
``eq_cluster``   SIGNOFF OPEN, 29 passed, drc open SIGNOFF FAIL, 30 passed, drc
================ ================================= ====================================

``make signoff`` ends with exit 2 and "not signed off; failed or open: cluster-signoff", because
only SIGNOFF PASS is signed off. The top fails the DRC rule M4.W.3 on 1,978 markers inside the
slices, and nothing else::

    fail rule/M4.W.3: 1978 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (190.42, 164.02) in eq_cluster, ...

The sign-off command (1.6d) still draws a black box's pins only where it is placed at the level
that it checks, so the row stays open with its 'tool:' reason. The marker count follows the new
slice's SRAM landings (2,086 in releases 1.0 and 1.1).

With ``--release`` the pending list does not count, so the top's run fails on the same DRC row
alone, with 30 checks passed, as release 1.0's did. The slice's run passes with 29 checks, its
record among them.

Figures
-------

============================================== ================= ================= =============
Figure                                         ``eq_slice``      ``eq_cluster``    Release 1.1
============================================== ================= ================= =============
setup WNS, functional, SS                      +49.0 ps          +9.0 ps           +56.4 / +10.6
hold WNS, functional, FF                       +6.7 ps           +4.4 ps           +10.9 / +5.6
setup WNS, shift, SS                           +6,674.8 ps       +795.9 ps         +6,716 / +682
farthest port register from the mean, SS       8.7 ps            18.7 ps           10.9 / 21.7
clock slew at the registers, TT (limit 60 ps)  37.0 ps           39.3 ps           31.4 / 49.3
logic power (goal 7.2 / 4.7 mW)                6.83 mW           4.66 mW           8.02 / 5.23
workload power                                 19.80 mW          163.04 mW         20.99 / 173.17
clock, sequential, combinational power         1.19, 2.61,       0.98, 1.87,       1.38, 3.03,
                                               3.02 mW           1.81 mW           3.61 / 0.99,
                                                                                   2.14, 2.10
macro power                                    12.97 mW          158.38 mW         12.97 / 167.94
static drop, VDD / VSS                         0.09% / 0.12%     1.17% / 1.16%     0.13 / 1.24
cells placed (synthesized)                     16,073 (14,645)   10,582 (4,825)    15,972 / 10,798
cell area                                      2,366.3 um2       1,447.4 um2       2,456.4 /
                                                                                   1,488.2
wire length                                    89.8 mm           149.8 mm          87.1 / 155.4
router markers, DRC markers judged             0, 0              0, 1,978          0 / 2,086
mutants caught (all, control)                  100%, 90%         100%, 90%         100, 95 /
                                                                                   96.7, 90
bench: update interval S = 1 / S = 64          2,602 / 10,604    2,602 / 10,604    same
============================================== ================= ================= =============

The release 1.1 column gives the slice's figure, then the ECO'd top's. The slice's mutants count
its own bench, which ``--release`` leaves out (29/30 there, runs, mutants). Power by unit is in
runs, power recovery.

Own checks
----------

=============================== ===================================================================
Check                           Result
=============================== ===================================================================
flat timing (12 items)          pass: setup +0.5 ps (func SS, ports), hold +5.0 ps (func FF, ports),
                                shift +795.8 ps and +9.8 ps; ``overlap_in`` +0.4 ps setup at SS and
                                +11.0 ps hold at FF
scan shift (11 items)           pass: chains of 667 flops in the slice, 5,795, 5,795, 5,795, 5,796
                                and 75 at the top, every bit through
four-state reset (6 items)      pass on the RTL and the netlists
targets (10 items)              pass: SLVT 2.2%, slice utilization 51.1%, channels 10.37 um, outline
                                2.51 to 1, drop 1.26% / 1.28% combined, clocks across levels within
                                13.9 ps
bus table (54 items)            pass
power breakdown                 written for both levels (runs, power recovery)
negative tests                  each check failed its bad input, the power breakdown too
hand-off check                  20 of 20 SDC and view pairs agree; the self-test failed its bad views
=============================== ===================================================================

The hand-off manifest names commit de40412 and flags the work tree as modified, because the
sign-off's ``--record`` rewrote ``runs/signoff.csv`` before ``make handoff`` ran.

Update interval at S = 64
-------------------------

The sign-off records ``bench_update_cycles_s64`` = 10,604 from the bench, while the block length
that the bench infers at S = 64 is 10,603. Both are right, and they count different things.

A block captures snapshot 0 in its first cycle and then every S cycles up to 127 S. The gradient
phase takes the next 2,320 cycles. The funnel then sends its 72 reads on even beats from cycle
127 S + 2,321, and each step returns as an apply 11 cycles after its read: the centre register,
the station, five cycles in the slice, the lane station, the adder station and the two adder
stages. The 72nd apply, in cycle 127 S + 2,474, ends the block and raises ``BLOCKS``, and the next
block captures its snapshot 0 in the following cycle. The block period is therefore
T = 127 S + 2,475, which is 2,602 at S = 1 and 10,603 at S = 64, the specification's
T = 128 S + 128 (12 + ``NUM_CROSS``) + F with F = 171 - S. A simulation of the update controller
alone, with the return path as a fixed 11-cycle delay, gave ``BLOCKS`` rising exactly 2,602 and
10,603 cycles apart.

The bench finds 10,603 from the data: only that block length reproduces every ``GRAD_PEAK`` read
and the final coefficients of the run. The recorded figure is not a count of cycles. The bench
polls ``BLOCKS`` over AXI, one read every 8 core cycles, so it knows each rise only to within 8
cycles. Over the two intervals that it uses at S = 64 the bounds are 10,599.5 and 10,608.5
cycles, and the figure is their midpoint, which on the 8-cycle grid of the polls can only come out
as 10,600 or 10,604. The locked bench is therefore not wrong, and nothing is listed as pending for
it. The figure is an estimate good to about 4 cycles, and the limit of 12,000 cycles holds with
either number.

What failed or was not run
--------------------------

* The top's DRC row stays open with its 'tool:' reason, as above.
* The slice's survivor 16 counts at ``--release`` (runs, mutants).
* No typical-corner SDC of the slice is handed off, as in release 1.1.
* The CI of the release commit ran on a clean clone with an empty ``HOME`` beside this run: 11
  steps passed in about 9 minutes.
