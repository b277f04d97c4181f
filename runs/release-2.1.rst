Release 2.1
===========

Release 2.1 is commit 68f0cb1 ("Release 2.1: the slice's SRAM supply landings legal on their
own, ..."). It is release 2.0 with the slice's supply landings on its SRAMs trimmed to 0.216 x
0.094 um (runs, SRAM landings), an extra bench of the top that raises ``scan_en``, and the slice's
typical-corner SDC in the hand-off. Its run started from a clean clone of that commit with an
empty build folder, on eight threads, and ran in this order:

.. code-block:: sh

   make DESIGN=eq_slice synth place cts route final views gds
   make DESIGN=eq_cluster synth place cts route final gds eco eco-gds
   make handoff
   make handoff-selftest
   make signoff THREADS=8
   signoff run signoff/eq_slice.toml --release --out build/release/eq_slice
   signoff run signoff/eq_cluster.toml --release --out build/release/eq_cluster
   make check-metal-only
   make DESIGN=eq_slice landings

The layouts come first and the hand-off right after them, so the hand-off's manifest names commit
68f0cb1 with a clean work tree. ``make signoff`` then found ``THREADS`` keying every stage (it
reached the inner makes as a command-line variable) and laid both levels out again. The second
layouts came out byte-equal to the first (the same databases as the manifest's checksums, and the
same DEF, netlists, LEF and Liberty as the hand-off), so the hand-off and the sign-off judge one
layout. A later commit keeps ``THREADS`` out of the stage keys. ``make signoff`` left the work
tree clean too, since its ``--record`` wrote the same figures to ``runs/signoff.csv``.

The layouts took 68 s and 79 s, ``make handoff`` 85 s and its self-test 17 s. ``make signoff`` took
34 minutes: the slice's sign-off 9.1 minutes, the top's 21.3 minutes (DRC 18.5 minutes of it and
the mutants 19.5, side by side), the own checks 48 s and their negative tests 49 s. The two
``--release`` runs went side by side on seven threads each and took 10.0 and 22.6 minutes, and
``make check-metal-only``, which rebuilt both levels of release 2.0 first, 3.1 minutes.

Verdicts
--------

================ ================================= ====================================
Configuration    ``make signoff``                  ``signoff run --release``
================ ================================= ====================================
``eq_slice``     SIGNOFF PASS, 28 passed           SIGNOFF PASS, 29 passed
``eq_cluster``   SIGNOFF PASS, 30 passed           SIGNOFF PASS, 31 passed
================ ================================= ====================================

``make signoff`` ends with "every level SIGNOFF PASS and every own check passed", and with
``--release``, which allows nothing pending, both levels pass as well, their records among the
checks. The design is signed off by this run. The top's DRC passes with no marker of a judged
rule::

    PASS  drc          3 of 3 items passed, 1112 s
            note: the deck ran on 162 of the die's 810 windows; --seed draws others
            note: 296496 markers lie in 16 rules that stock blocks break too, and are not judged

The sign-off draws 162 of the top's 810 windows of 10 um from its default seed, the same windows as
in release 2.0's run, which found the 1,978 M4.W.3 markers there. Before the release commit, a
run with ``--seed 2`` on the same layout checked another 162 and passed as well (296,285 markers
of stock rules). The markers of stock rules that lie on M4 and V4 (M4.S.3 to M4.S.5 and
V4.M5.AUX.2) are release 2.0's, place for place.

Figures
-------

Every figure of both sign-offs equals release 2.0's but for the DRC and the top's coverage:

============================================== ================= ================= =============
Figure                                         ``eq_slice``      ``eq_cluster``    Release 2.0
============================================== ================= ================= =============
setup WNS, functional, SS                      +49.0 ps          +9.0 ps           same
hold WNS, functional, FF                       +6.7 ps           +4.4 ps           same
setup WNS, shift, SS                           +6,674.8 ps       +795.9 ps         same
farthest port register from the mean, SS       8.7 ps            18.7 ps           same
clock slew at the registers, TT (limit 60 ps)  37.0 ps           39.3 ps           same
logic power (goal 7.2 / 4.7 mW)                6.83 mW           4.66 mW           same
workload power                                 19.80 mW          163.04 mW         same
static drop, VDD / VSS                         0.091% / 0.119%   1.173% / 1.157%   same
cells placed (synthesized)                     16,073 (14,645)   10,582 (4,825)    same
cell area                                      2,366.3 um2       1,447.4 um2       same
wire length                                    89.8 mm           149.8 mm          same
router markers, DRC markers judged             0, 0              0, 0              0 / 1,978
mutants caught (all, control)                  100%, 90%         100%, 90%         same
coverage, lines and branches                   100%, 100%        99.3%, 99.1%      same / 98.6
bench: update interval S = 1 / S = 64          2,602 / 10,604    2,602 / 10,604    same
============================================== ================= ================= =============

The top's branch coverage counts the extra bench of ``scan_en`` (runs, mutants); at a release the
locked bench counts alone, and the figure there is 98.6%. The slice's mutants count its own bench,
which ``--release`` leaves out (29/30 there, survivor 16).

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
power breakdown                 written for both levels, as in release 2.0
negative tests                  each check failed its bad input, the power breakdown too
hand-off check                  22 of 22 view and SDC pairs agree, the slice's typical SDC among
                                them; the self-test failed its bad views
metal only                      pass: frozen 24 of 24 against release 2.0 rebuilt from de40412
                                (itself byte-equal to the release 2.0 run), XOR on M4 alone
                                (3,360 strips of 0.216 x 0.001 um, 1,120 in each SRAM), the
                                slice's netlist, LEF and Liberty and the top's DEF and netlist
                                byte-equal, the slice's DEF different in one via definition
landings                        560 per SRAM, two cuts each, 0.216 x 0.094 um (release 2.0's
                                database: 0.216 x 0.096 um)
=============================== ===================================================================

``make check-metal-only`` was seen to fail once: with a line added to the top's netlist it printed
``DIFFERS  eq_cluster/final/eq_cluster.v`` and stopped with an error. ``make doc-images`` on the
release build gives the committed pictures byte for byte, so they stand for release 2.1 too.

What failed or was not run
--------------------------

* Nothing failed.
* The slice's survivor 16 counts at ``--release``, and its survivors 92 and 102 and the top's 102
  and 105 stay (runs, mutants).
* The top's DRC judged 162 of its 810 windows in the release run, as the sign-off draws them.
* CI (``.ci/run``) passed on a clean clone of the record's commit with an empty ``HOME``: 12 steps,
  the GDS comparison's self-test among them, in 7.4 minutes.
