Release 1.0
===========

Release 1.0 is commit db545a7 ("Release 1.0: both levels closed but for the top's DRC tool row").
Its run started from a clean clone of that commit with an empty build folder, on eight threads,
and ran:

.. code-block:: sh

   make signoff
   make handoff
   signoff run signoff/eq_slice.toml --release --out build/release/eq_slice
   signoff run signoff/eq_cluster.toml --release --out build/release/eq_cluster

``make signoff`` took 29 minutes: the slice's layout 58 s and its sign-off 7.6 minutes, the top's
layout with its ECO 90 s and its sign-off 17.5 minutes (most of it in the DRC windows and the
mutants), the own checks 46 s and their negative tests 48 s. ``make handoff`` took 9 s, the
slice's release run 8.5 minutes and the top's 17.3 minutes, 55 minutes in all. The DEFs of both levels
came out byte for byte as in the closure runs before the release, since each level repeats at a
fixed thread count, and so did the top's DRC markers.

Verdicts
--------

===================================== =========================== ==============================
Run                                   ``eq_slice``                ``eq_cluster``
===================================== =========================== ==============================
``make signoff``                      SIGNOFF PASS, 28 passed     SIGNOFF OPEN on drc, 28 passed
``signoff run --release``             SIGNOFF PASS, 29 passed     SIGNOFF FAIL on drc, 29 passed
===================================== =========================== ==============================

``make signoff`` ends with exit 2 and "not signed off; failed or open: cluster-signoff", because
only SIGNOFF PASS is signed off. The top's one open item is the DRC rule M4.W.3, whose pending row
starts with 'tool:'::

    fail rule/M4.W.3: 2086 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (190.13, 163.63) in eq_cluster, ...

All 2,086 markers lie inside the eight slice outlines, on the M4 landings of the slices' supply vias
onto their SRAMs' pins. The check draws a black box's pins only where it is placed at the level
it checks, so these show at the top alone. The slice's own DRC passes on the same GDS and stands in
for this row. The release bars allow nothing open, so the top's release run fails on the same
row and on nothing else::

    FAIL  drc          3 of 4 items passed, 1036 s
    SIGNOFF FAIL eq_cluster (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

In release mode the record check compares the figures with ``runs/signoff.csv`` as the release
run's ``make signoff`` wrote it, and passed all 19 of the slice's and 20 of the top's.

Figures
-------

============================================== ================== ==================
Figure                                         ``eq_slice``       ``eq_cluster``
============================================== ================== ==================
setup WNS, functional, SS                      +56.4 ps           +13.1 ps
hold WNS, functional, FF                       +10.9 ps           +4.1 ps
setup WNS, shift, SS                           +6,716 ps          +6,536 ps
farthest port register from the mean, SS       10.9 ps            19.6 ps
clock slew at the registers, TT                31.4 ps            29.9 ps
workload power                                 21.0 mW            173.1 mW
static drop, VDD / VSS                         0.08% / 0.13%      1.24% / 1.23%
cells placed (synthesized)                     15,972 (14,580)    10,416 (4,530)
cell area                                      2,456.4 um2        1,442.7 um2
die area                                       7,054 um2          80,077 um2
wire length                                    87.1 mm            149.4 mm
router markers, DRC markers judged             0, 0               0, 2,086 (M4.W.3)
bench: latency, overlap, samples per cycle     8, 1, 32           8, 1, 32
bench: update interval S = 1 / S = 64          2,602 / 10,604     2,602 / 10,604
============================================== ================== ==================

Own checks
----------

================================= ====================================================================
Check                             Result
================================= ====================================================================
flat timing                       passes: setup +2.7 ps (func SS, at the ports), hold +3.9 ps (func
                                  FF, at the ports), between registers +24.4 ps and +10.8 ps; shift
                                  mode +682.0 ps and +9.6 ps
scan shift                        passes: slice 4 chains of 667 flops, top 4 chains of 5,784 and one
                                  of 75
four-state reset run              passes on the RTL and the netlists, 24 SRAM enables and AXI outputs
                                  known
targets                           pass: SLVT 2.1% of 138,192 cells, slice utilization 51.3%, channels
                                  10.37 um, outline 2.51 to 1, combined drop 1.32% (VDD) and 1.35%
                                  (VSS), slices within 16.3 ps (SS) and 16.6 ps (FF) of the top's
                                  clock mean
bus table                         passes: 54 items, the specification's table matches the database
negative tests                    every check fails its bad input as it must
hand-off views                    12 of 12 view and database pairs agree
================================= ====================================================================

The clock-path slew of the targets check is not judged, because no SDC sets a clock-path limit,
and the sign-off's clocks check holds it to its limit (29.9 ps at the top, 31.4 ps in the slice).

Hand-off
--------

``make handoff`` wrote 22 files into ``build/handoff/`` (151 MB) with their checksums in the
manifest. The manifest records the release commit with one path modified, ``runs/signoff.csv``,
which the sign-off's ``--record`` rewrites during ``make signoff``. Its new rows are committed
after the run. Both levels have one SPEF, because the kit's extraction rules hold one density
model.

Not run
-------

Nothing of the commands above was left out. The sign-off's frozen, antenna, rebuilt and faults
checks have nothing to judge (no frozen view, no antenna rules in the kit, no rebuilt view and no
listed fault), and levels applies to the top alone.
