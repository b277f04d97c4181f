eq_cluster from placement to GDS, and its sign-off
==================================================

This run takes the placed top (eight hardened slices in one row, 1,871 registers of its own) on
the routed slice's views through the clock trees, global and detailed routing, fill and the GDS
merge with the slice's layout, and signs it off whole in both modes. The stages ran as the flow's
result files, since the stage reports of the make targets stop on the second clock:

.. code-block:: sh

   make DESIGN=eq_cluster synth place
   make DESIGN=eq_cluster $PWD/build/eq_cluster/results/asap7/eq_cluster/base/6_final.odb
   make DESIGN=eq_cluster $PWD/build/eq_cluster/final/eq_cluster.def $PWD/build/eq_cluster/final/eq_cluster.gds
   signoff run signoff/eq_cluster.toml -j 4 --record

Placement took 21 s, the clock tree 14 s, global routing 6 s, detailed routing with its repair,
fill and the final report 11 s, and the GDS merge 9 s, with a peak of 880 MB. The whole sign-off
took 31 min on four threads (5.2 GB), most of it in the DRC windows.

Clock trees
-----------

The tree builder takes the slices' insertion delay from their views (about 225 ps at SS) into its
balance, so each slice's clock pin is reached about 225 ps before the top's own flops. On the
extracted layout the slices' registers sit 3.5 to 11.9 ps after the mean of the top's flops at SS
and 1.2 to 8.0 ps after it at FF.

The builder balances each clock on its own, and left the 77 flops of ``axi_clk`` about 200 ps ahead
of ``clk``. Eleven buffers at the ``axi_clk`` root now bring its mean within 19 ps (SS) and 12 ps
(FF) of the ``clk`` mean, because both clocks are aligned at the pins and their crossings keep
only 40 ps for skew.

======================================= ============== ==============
Clock figure (extracted)                SS             FF
======================================= ============== ==============
``clk`` mean at the top's flops (ps)    324.7          192.4
``clk`` spread at the top's flops (ps)  22.4           25.2
``axi_clk`` mean (ps)                   343.1          180.4
farthest port register from mean (ps)   16.2 (max 50)
clock slew at the registers, TT (ps)    35.5 (max 60)
======================================= ============== ==============

Routing, fill and GDS
---------------------

Global routing on M2 to M7 ended with no overflow, and detailed routing with no marker, on
145.2 mm of wire (M6 36.6 mm, M7 4.1 mm). Over the slices only M6 and M7 carry the top's wires.
The M8 and M9 mesh carries the supply only. The GDS holds the slice's own layout under
``eq_slice``, its pins on the pin datatype (251) with their labels, and sign-off finds every
wire, via and cell of the database in it.

The picture of the routed top is ``build/eq_cluster/reports/asap7/eq_cluster/base/6_final.png``.

Causes and fixes
----------------

The first tree on the placed views gave 480 to 900 ps of latency and 790 ps of slew, because the
placed view's clock pin carries all 2,668 sinks of the slice (909 fF). The routed view's pin
(2.3 fF) builds a normal tree.

The router's repair at global routing buffered 1,887 nets into or over the slices against crosstalk,
which sign-off does not time. Those cures are turned off ahead of global routing.

The platform's wire values put the ``clk`` tree 30 ps later than extraction, while the
``axi_clk`` root chain reads the same either way, so the two trees ended 80 ps apart at SS. With
the kit's extraction rules behind the estimates from the tree on, they agree within 3 ps.

Two hand-made names held brackets inside (``scan_out[3]_chain``), and two nets shared their
names with instances. Sign-off's parasitics left five nets unannotated. They are renamed.

``scan_en`` into the slices has no budget for the top's route. The port takes 30% of the period,
and the slice's own budget starts its 30% at the same mean arrival. What the slice's view actually
asks leaves the route about 125 ps at SS after clock derating. The branch to the eight pins is a
root buffer at the port and one buffer for each pair of slices, 105 to 120 ps in all, and meets
by 7.9 ps here. One buffer for each half of the row missed by 12 ps in a trial.

The equivalence checks compared the slices' scan inputs, which the top's scan segments feed on
chains 0 to 2. They are held at 0 with ``scan_en``, since a slice reads them only in shift.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - setup WNS, SS (ps)
     - +5.1
     - +7.9 (``scan_en`` to ``g_slice[1]``)
   * - hold WNS, FF (ps)
     - +6.5
     - +5.7 (``overlap_in[27]`` to ``u_samples.west_word[27]``)
   * - setup WNS FF, hold WNS SS (ps)
     - +159.1, +32.5
     - +160.9, +31.0
   * - TNS (ps)
     - 0
     - 0
   * - shift mode, setup and hold (ps)
     - not timed
     - +764.5, +8.3
   * - cells placed, hold buffers
     - 10,507, 2,450
     - 10,507
   * - cell area without fill and taps (um2)
     - 1,442
     - 1,442, 73.9% with the slices
   * - router markers, DRC markers
     - 0
     - 0, 2,146 in the slices (below)

The sign-off ends OPEN with 20 checks passed. Equivalence with the synthesized netlist and with
the RTL, timing, clocks, routing, LVS, grid and the macros pass. These stand in
``signoff/pending``:

* bench, coverage, mutants and gatesim: the workload test fails on the RTL (cycle 102, an AXI
  transfer during the coefficient initialization) and on both netlists (an assertion in a slice's
  update engine), so power, IR and the goals have nothing to work from;
* levels: the slice's own sign-off is OPEN;
* drc: 2,146 markers of M4.W.3, all on the M4 landings of the slice's supply vias onto its SRAMs'
  pins. The check draws a black box's pins only at the top level, and the slice's own DRC, which
  draws them, passes on the same GDS.

The flat timing check (``make -f signoff/checks.mk check-flat``) passes 11 of 12 items. It misses
setup by 0.5 ps at ``overlap_out[47]`` at SS, where its mean arrival includes the slices' registers
and lies 1.1 ps after the top's own. The targets check passes, with the top's drop 1.49% (VDD) and
1.24% (VSS) when the supply is fed over all M9 straps at 456 mW (each slice at the 55 mW of its own
estimate).

Open
----

The drop was not judged at the bumps. Our own analysis at the same power, fed only at the bump
points of ``signoff/eq_cluster.toml``, reads 2.07% (VDD) and 2.34% (VSS) against the top's 1.5%.
The worst cells stand in the north strip, and the slices' pins see 1.4 to 1.6%. M6 and M7 at twice
their width brought it to 1.79% and 2.06%, and M8 and M9 at 2.0 um as well to 1.66% and 1.80%.
M6 and M7 at half the pitch left 834 router markers in the strips. Each of these layouts moved
the worst port paths (``overlap_in``, ``overlap_out``, ``scan_en``) by up to 27 ps, so the grid is
left as it was until the workload gives the power.
