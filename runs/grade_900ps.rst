The 900 ps grade: trial and closure
===================================

Release 4.0 lays both levels out again at a ``clk`` period of 900 ps. The RTL is release 3.1's
(``EVENTS`` merged), and the constraints are those of the plan's section Port budgets. Layouts
take a few minutes a level, so the trial ran each level's whole flow at once, and the closure
plan (specification, Release 4.0: the 900 ps grade) was written from its placed class reports
(``make DESIGN=LEVEL path-classes``) and its first sign-off. Every run here is on eight threads.

Trial
-----

=========================== ======================== ======================================
Step                        Slice                    Top
=========================== ======================== ======================================
placement, worst class      +34.1 ps (product array) +53.0 ps (funnel), ideal clocks
after the tree              +20.7 ps                 -21.9 ps (``scan_en`` into the slices,
                                                     ``overlap_out``)
after routing               +29.9 ps                 +6.2 ps
after the top's ECO                                  +4.7 ps
sign-off, setup SS / hold   +34.7 / +7.0 ps          -0.8 / +6.9 ps
FF
SLVT share                  4.5% placed, 7.7% final  0
logic energy                7.16 pJ (limit 7.5)
=========================== ======================== ======================================

The slice closed at once. The top missed setup by 0.8 ps at SS on ``overlap_in[27]`` and
``overlap_in[5]`` into the west registers::

    0.5500    0.9602 v input external delay
    ...       1.2088 v u_samples.west_word[27]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
             -0.0008   slack (VIOLATED)

The ECO trades the padding of such a path for setup by taking its own RVT buffers to LVT. Its log
gave "0 buffers to LVT" for nine of these paths: the tree's hold repair had left an ``HB1xp67``
right before the register, and the ECO's walk back from the register stopped there. With the walk
passing hold cells the ECO's setup WNS went from 4.7 to 14.5 ps, and the sign-off's from -0.8 to
+13.9 ps, hold +5.0 ps.

Flat timing at the ports
------------------------

Timed flat (``make port-windows``), that layout still failed at both seams:

============================ ========================== ==========================
Group                        setup at SS                hold at FF
============================ ========================== ==========================
``overlap_in``, flat         +24.2 ps                   -9.6 ps (47 of 48 bits)
``overlap_out``, flat        -7.7 ps (7 bits)           +24.9 ps
============================ ========================== ==========================

The flat mean, which the slices' 21,344 registers set, lay 14.8 ps (SS) and 13.1 ps (FF) before
the mean of the top's own flops: the tree had clocked the top's flops later than the slices'
registers (release 3.1 had the flat mean 7.4 and 8.3 ps after). The inputs' hold lost that much
in flat timing, and no hold was left to trade. Three changes followed, each in the flow.

1. The tree stage adds a buffer stage at every slice's clock pin for as long as it lowers what the
   inputs need over both views (setup for a later flat mean, 2.3 times the hold for an earlier
   one). One stage was taken. The ECO then read the flat mean 7.2 ps (SS) after and 3.6 ps (FF)
   before the top's own.
2. The ECO takes its port margins from both views, and an input's whole hold chain goes to LVT
   before LVT delay cells are added. A first run with the flat margins alone, before the slices'
   stage, padded the inputs to 19 ps of hold and stopped with -5.4 ps of setup ("ECO leaves setup
   or hold failing at the slow corner"). With both, ``overlap_in[16]`` went from 2.7 ps of hold
   and 15.2 ps of setup to 7.8 and 28.0 ps (ECO's view), with seven chain cells to LVT and two
   delay cells.
3. ``overlap_out[26]`` kept -4.1 ps of flat setup while the top's own view gave it +48.9 ps: the
   top's budget reference, ``u_samples.overlap_word[18]``, shares the leaf with it, and the path
   took 58 ps of reconvergence credit that flat timing, counting from a slice's register, never
   gives (8.6 ps of trunk). The ECO now takes an output's credit beyond the trunk back into its
   margins and speeds the output's own buffers; one hold cell to LVT took 18 ps off that path.

4. The west registers take their LVT twins (same footprint and pins; setup at SS plus 2.3 times
   hold at FF 4 to 6 ps less for SDFHx2), the inputs' hold margin rises by 2 ps, and where a whole
   delay cell would overshoot, chain cells go back to RVT one at a time (about 2 ps at FF each).

============================= ========== ========== =========== ===========
Flat, at the ports            in, setup  in, hold   out, setup  out, hold
============================= ========== ========== =========== ===========
first layout                  +24.2 ps   -9.6 ps    -7.7 ps     +24.9 ps
slices' stage, LVT chains     +4.5 ps    +2.5 ps    -4.1 ps     +7.8 ps
and the outputs' credit       +4.5 ps    +2.5 ps    +12.3 ps    +7.8 ps
LVT registers, finer trim     +3.3 ps    +4.6 ps    +12.1 ps    +8.9 ps
============================= ========== ========== =========== ===========

The last row's overlap window, setup plus 2.3 times hold, is 13.9 ps against 11.9 ps in the row
before; the reference's move takes at most 2.1 ps (SS) and 0.9 ps (FF).

The top's own sign-off gave +8.2 ps of setup and +10.3 ps of hold on the last layout. The release
run's figures are in runs, release 4.0.
