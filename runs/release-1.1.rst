Release 1.1
===========

Release 1.1 is commit d046e45 ("Release 1.1: release 1.0 with ECO 1 (GRAD_PEAK) on the top"). It
is release 1.0 with ECO 1, which adds ``GRAD_PEAK`` to the top alone (runs, ECO 1). Its run
started from a clean clone of that commit with an empty build folder and an empty ``HOME``, on
eight threads, and ran:

.. code-block:: sh

   make signoff
   make handoff
   make handoff-selftest
   make check-slice-unchanged SLICE_REFERENCE=<the build folder of the release 1.0 run>

``make signoff`` took 60 minutes: the slice's layout 90 s and its sign-off 9.5 minutes, release
1.0's top 95 s, ECO 1 on it 45 s, the release top's sign-off 20.5 minutes and the ECO'd top's 23.7
minutes (the DRC windows and the mutants most of each), the own checks on both tops 52 s and 59 s,
and their negative tests 65 s. ``make handoff`` took 72 s, its self-test 17 s and the slice check
34 s, 62.5 minutes in all. Release 1.0's top came out byte for byte as in release 1.0, and the
ECO'd top as in the ECO run before the release (runs, ECO 1): the same cells, slack and markers.

Verdicts
--------

================================ ============================= ===================================
Configuration                    ``make signoff``              Open or failed
================================ ============================= ===================================
``eq_slice``                     SIGNOFF PASS, 28 passed       none
``eq_cluster`` (release 1.0)     SIGNOFF OPEN, 28 passed       drc, the tool row
``eq_cluster_eco1`` (ECO 1)      SIGNOFF OPEN, 30 passed       drc, its own tool row
================================ ============================= ===================================

``make signoff`` ends with exit 2 and "not signed off; failed or open: cluster-signoff
eco1-signoff", because only SIGNOFF PASS is signed off. Both tops fail the DRC rule M4.W.3 on
the same 2,086 markers inside the slices, and nothing else::

    fail rule/M4.W.3: 2086 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (78.89, 163.63) in eq_cluster, ...

The sign-off command of this run (1.6d) still draws a black box's pins only where it is placed at
the level that it checks, so the row stays open with its 'tool:' reason. The ECO's configuration
has a row of its own, and its marker count did not grow. The ECO's frozen, goals, faults and
levels checks pass: nothing outside the except list changed, 620 cells added (at most 700), 238
removed (at most 461), none resized, 1,189 nets rerouted, the planted fault that ties
``GRAD_PEAK`` to zero fails the bench, and the slice has passed a run of its own on this GDS.

Figures
-------

The slice's figures are release 1.0's to the last digit. So are those of release 1.0's top, which
the run rebuilt as the ECO's start (its DEF and netlist are byte for byte release 1.0's), but for
its setup slack in shift mode: +682 ps here against +6,536 ps in release 1.0's run. The layout is
the same, so the difference is the sign-off command's, whose version in this run is 1.6d. The
flat timing of our own checks gives the same +682 ps at the ports in shift mode for both runs.

============================================== ================= =============== ================
Figure                                         ``eq_slice``      ``eq_cluster``  ``eq_cluster``
                                                                 release 1.0     ECO 1
============================================== ================= =============== ================
setup WNS, functional, SS                      +56.4 ps          +13.1 ps        +10.6 ps
hold WNS, functional, FF                       +10.9 ps          +4.1 ps         +5.6 ps
setup WNS, shift, SS                           +6,716 ps         +682 ps         +682 ps
farthest port register from the mean, SS       10.9 ps           19.6 ps         21.7 ps
clock slew at the registers, TT (limit 60 ps)  31.4 ps           29.9 ps         49.3 ps
workload power                                 21.0 mW           173.1 mW        173.2 mW
static drop                                    0.13%             1.24%           1.24%
cells placed (synthesized)                     15,972 (14,580)   10,416 (4,530)  10,798 (4,793)
cell area                                      2,456.4 um2       1,442.7 um2     1,488.2 um2
wire length                                    87.1 mm           149.4 mm        155.4 mm
router markers, DRC markers judged             0, 0              0, 2,086        0, 2,086
mutants caught (all, control)                  100%, 95%         96.7%, 90%      96.7%, 90%
bench: update interval S = 1 / S = 64          2,602 / 10,604    2,602 / 10,604  2,602 / 10,604
============================================== ================= =============== ================

The clock slew at the ECO'd top's registers rose because the leaf net ``clknet_leaf_21_clk``
took 34 of the new flops. The slice's mutants count its own bench, an extra bench that the
sign-off leaves out at a release (runs, mutants), and the figure here is not a release figure.

Own checks
----------

================================= ================================== ==================================
Check                             Release 1.0's top                  ECO 1's top
================================= ================================== ==================================
flat timing, func SS setup        +2.7 ps at the ports               +1.8 ps at the ports
flat timing, func FF hold         +3.9 ps at the ports               +3.5 ps at the ports
flat timing, shift                +682.0 ps, +9.6 ps                 +682.0 ps, +5.6 ps
scan shift                        chains of 5,784 x 4 and 75         chains of 5,784, 5,828, 5,784,
                                                                     5,784 and 75
four-state reset run              passes (6 items)                   passes on the patched RTL and
                                                                     netlists (6 items)
bus table                         54 items pass                      54 items pass
targets                           10 pass: SLVT 2.1%, combined drop  10 pass: SLVT 2.1%, combined drop
                                  1.32% VDD, 1.35% VSS               1.32% VDD, 1.35% VSS
negative tests                    every check fails its bad input    (shared)
================================= ================================== ==================================

The slice's four chains of 667 flops shift through in both runs.

Slice unchanged
---------------

``make check-slice-unchanged`` compared the slice of this run with the build of the release 1.0
run (release 1.0's record): the 31 files that the slice's stages read (its RTL, constraints, flow
scripts and synthesis script) have no change since db545a7, and its DEF, LEF and Liberty have
the same sha256 as there. Its GDS differs as a file, since the stream carries the time of writing,
and is equal layer by layer (30 layers, no difference) by a layout XOR::

    PASS final/eq_slice.def: sha256 46a0a7afc9a7fe2e351be784a2ac84ece0e4b0137c89aa4883bdc348a5714001
    PASS abstract/eq_slice.lef: sha256 56ac32f9e67d06f9b426e62bd62050f4abda29680ea3b2ac1326df1a90509e26
    PASS abstract/eq_slice_slow.lib: sha256 10ea53bab9158825f9560b7c70b2324427b69c599866cf9fceeedfeac41fd153
    PASS abstract/eq_slice_typ.lib: sha256 64197ccebae231e89f5347d602a019a5a1cf37bad4a6e7c36dea51debe72aa5d
    PASS abstract/eq_slice_fast.lib: sha256 f203fbe856430b5eee432ebf5ea83b882a8de7149cc5554708f7e6f51612b682
    layout XOR: gds_xor: 30 layers compared, 0 differ

The XOR was seen to fail on a copy of the slice's GDS with one shape moved by one database unit
(``scripts/gds_xor.py --spoil``): layer 40/0 differed in one shape.

Hand-off
--------

``make handoff`` wrote 31 files into ``build/handoff/`` (154 MB): the slice's views as in release
1.0 and ECO 1's top (GDS, DEF, netlists with and without supply pins, SPEF, SDC per mode and
corner, LEF, Liberty at SS and FF). The manifest names, for every file, the database it came from
(``eq_slice/results/asap7/eq_slice/base/6_final.odb`` or ``eq_cluster_eco1/db/6_final.odb``) and
the commit d046e45 with a clean work tree. The check passed 20 of 20 pairs: 2 LEF against DEF, 10
Liberty against netlist and 8 SDC files read in fresh sessions on the hand-off netlists. The
self-test failed the bad LEF, Liberty and SDC as it must.

Not run
-------

``signoff run --release`` was not run for release 1.1. Release 1.0's record has it: the slice
passed and the top failed on the same DRC row alone, which the release bars do not allow open.
The ECO's configuration would fail there too, on that row. The sign-off's record check was not
compared, since the run wrote its own rows, which equal the committed ones.
