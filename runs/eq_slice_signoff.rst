eq_slice from placement to GDS, and its sign-off
================================================

This run takes the placed slice (2,668 registers, 74 clock gates, three SRAMs) through the clock
tree, global and detailed routing, fill, the GDS merge and the block's views, and signs it off
whole in both modes. Each stage is a make target and saves its own database:

.. code-block:: sh

   make DESIGN=eq_slice cts route final gds views
   signoff run signoff/eq_slice.toml -j 6

All stages after placement took about 24 s of wall time together (clock tree 6.5 s, global
routing 4.6 s, detailed routing 2.9 s, GDS merge 4.9 s), with a peak of 781 MB in global routing. The whole sign-off took 9 to 10 minutes on six threads, in about 3 GB.

Clock tree and repair
---------------------

The tree is built as the clock tree run describes, with a buffer of its own for each SRAM. The
repair after the tree adds 660 hold buffers, most of them on scan hops and on the ports, whose
minimum delay is 0 ps from the mean arrival. The repair at global routing adds 212 more and
changes the threshold of 872 cells. The clock cells (111 tree buffers, three SRAM buffers and the
74 clock gates) are all RVT.

Routing, fill and GDS
---------------------

Global routing on M2 to M5 ended with no overflow after three extra iterations, and its tightest
spot, in the product array at (25, 81) um, is 83% full::

    [INFO GRT-9038] Overflow of the first routes: 2329 tracks on 1276 gcell edges, 193 edges short of tracks.
    [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
    Total           535508        154264           28.81%             0 /  0 /  0

Detailed routing converged from 1,120 markers to none, with 87.4 mm of wire and no wire on M1 or
above M5. The kit has no antenna rules, so the antenna repair found nothing to do. Filler cells
fill every row. The GDS, merged by KLayout from the final DEF, carries the pin shapes on the
layer map's pin datatype (50/251) and their labels on 50/2, and sign-off's LVS finds all 200
ports labelled on their pins.

The picture of the routed block is ``build/eq_slice/final/eq_slice.png``.

Views for the top
-----------------

The Liberty views come from the final database with extracted wires, one corner a session, from
the SDC without ``set_driving_cell``. Each keeps its own clock-to-output, such as that of
``slice_out[0]`` at the smallest load:

========== ===== ===== =====
View       SS    TT    FF
========== ===== ===== =====
clk to Q   349   245   186
========== ===== ===== =====

The LEF blocks M1 to M5 over the die but for a window around each pin, the pin widened by its
layer's spacing (0.024 um on M5). The window is checked against the routed block, so that no
other net's metal lies in it. That check stopped the view as it should when the windows were made
ten times as wide for a trial, on the M5 supply straps beside the pins. ``make check-views`` then
checks that no obstruction of the LEF lies within spacing of any pin. It failed the placed
block's LEF, whose M5 obstruction buried all 200 pins, and passes the routed one.

Results
-------

The flow's own report of the final database against the sign-off, both with extracted wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow report
     - Sign-off
   * - setup WNS, SS (ps)
     - +51.0
     - +54.8
   * - setup WNS, FF (ps)
     - +265.7
     - +265.3
   * - hold WNS, SS (ps)
     - +36.0
     - +32.5
   * - hold WNS, FF (ps)
     - +10.3
     - +8.7
   * - TNS, both corners (ps)
     - 0
     - 0
   * - mean clock arrival, SS / FF (ps)
     - 225.2 / 124.7
     - 225.4 / 125.9
   * - farthest port register from the mean, SS (ps)
     - 10.9
     - 11.0 (limit 50)
   * - clock slew at the registers, TT (ps)
     - not reported
     - 29.4 (limit 60)
   * - cell area (um2), utilization
     - 2,449.2, 53.3%
     - 2,449.2, 53.9% with the taps
   * - router markers, DRC markers
     - 0
     - 0, 0

The worst hold path at FF runs from ``scan_in[0]`` to a scan input, and the worst setup path at SS
from ``u_gradient.feature[1]`` to the gradient lane's total. The hold into the SRAMs is +15.6 ps
at FF above their 58 ps requirement.

The sign-off ends OPEN, with 22 checks passed. Every check of the layout, the timing, the logic
and the decks passes, and the main figures are recorded in ``runs/signoff.csv``.
The workload test of the testbench fails on the RTL at cycle 102 (an AXI transfer is accepted 78
cycles after the reset, before the 88-cycle initialization), so bench, coverage, mutants and
gatesim fail, and power and IR have no activity to work from. These stand in ``signoff/pending``.
The static drop was therefore not judged on this layout. The flow's own estimate (``make final``,
``build/eq_slice/final/ir.txt``), with extracted wires and every input toggling in one cycle of
five in place of the workload, is 0.31% on VDD and 0.34% on VSS against the slice's 0.5%::

    VDD  worst static drop 2.17 mV, 0.31% of 0.70 V
    VSS  worst static drop 2.35 mV, 0.34% of 0.70 V

The same estimate on the placed database reads 0.58% and 0.68% at less power (55 mW against
59 mW). We have not found why the two differ, so the drop still wants the sign-off's own reading
once the workload runs.
