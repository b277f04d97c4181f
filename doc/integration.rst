Luganville-EQ integration notes
===============================

Every optical lane of the chip runs its 32 samples per clock through four ``eq_cluster`` blocks,
so the chip holds sixteen of them. The clusters of a lane stand in one row and abut without a
channel. Cluster j (j = 0 to 3, from west to east) takes samples 8j to 8j + 7 of the lane's word
on ``sample_in``, and the two samples before them arrive on ``overlap_in`` from its western
neighbour. Each cluster is a hard block with its own clock trees, power grid and scan chains. Its
ports and their timing are given in Luganville-EQ interface, and its pins by edge in
Luganville-EQ specification, section Floorplan.

Clocks
------

``clk`` runs at 1.0 GHz. ``axi_clk`` is ``clk`` divided by two in the chip's clock generator, and
each of its rising edges must reach the cluster's ``axi_clk`` pin within 40 ps of the aligned
``clk`` edge at the ``clk`` pin, at every corner. The cluster times the two clocks together and adds these
40 ps as uncertainty on every path between them, so a larger skew is not covered by its timing.
The divider may start in either phase, because the core finds out by itself which of its edges
are aligned.

The port budgets count from the mean clock arrival at the cluster's port registers. The timing
view gives the insertion delay from the ``clk`` pin to that mean, and the chip uses it when it
balances the cluster against its neighbours, the converter front end and the FEC.

The seam between clusters
-------------------------

``overlap_out`` of one cluster meets ``overlap_in`` of its eastern neighbour at the shared edge,
with no wire in between. Bit i of ``overlap_out`` stands at the same height and on the same layer
as bit i of ``overlap_in``, so the two connect by abutment.

The transfer takes one cycle of 1,000 ps. Each cluster keeps 350 ps of it for its own register and
wiring, which is what the 650 ps budgets on ``overlap_out`` and ``overlap_in`` leave, and the
other 300 ps are allowed for clock skew between the two clusters. That allowance serves setup
only. The lane must run its clock against the overlap data, from east to west, so that the
receiving cluster is clocked between 0 and 300 ps before the sender.

================================================== ===============
Condition at the seam                              Value
================================================== ===============
receiver clocked before the sender (required)      0 to 300 ps
receiver clocked after the sender (tolerated)      at most 100 ps
minimum output delay of ``overlap_out``            -50 ps
minimum input delay of ``overlap_in``              -50 ps
================================================== ===============

The 100 ps of the other sign is a margin for the lane's clock error, not a budget to plan with. It
is split evenly between the two sides, so each cluster holds its side for a -50 ps minimum delay.
The skew counts between the mean clock arrivals at the two clusters' port registers.

Splitting the seam as plus and minus 150 ps would not close in ASAP7. Its cells are about twice as
slow at SS as at FF. On the receiving side, holding 150 ps at FF needs about 165 ps of delay
between ``overlap_in`` and its register once the register's hold time is added, and the same cells
take about 330 ps at SS. The side has only about 270 ps of setup room, which is what remains of
its 350 ps after the 30 ps uncertainty, the register's setup and the derate. The sending side has
even less, because the overlap register's own clock-to-output (about 110 ps at SS) comes out of
its 350 ps. At 50 ps per side the padding is about 65 ps at FF and 130 ps at SS, which fits on
both sides.

Wrap-around of the overlap
--------------------------

The first cluster of a lane takes its overlap from the last cluster's ``overlap_out``. The lane
must add exactly one register on that path, clocked by ``clk``. The first cluster then sees, in
cycle n, steps 6 and 7 of the word that the last cluster took in on ``sample_in`` in cycle n - 2,
which is the word before its own. Without the register it would pair each word with the last two
samples of the same word. A single cluster that stands alone closes its lane the same way, with
one register from ``overlap_out`` back to ``overlap_in``.

Each leg of the wrap has the 650 ps that the cluster's budget leaves at its port, less the lane's
uncertainty and the register's own delays. That is about 590 ps of wire from the last cluster's
east pins to the register and about 490 ps from the register to the first cluster's west pins, at
SS. In a straight row of four clusters these pins are about 1.84 mm apart, so the wrap has to
travel at about 0.6 ps per um. By our estimate that is at or beyond what buffered M6 and M7 wire
reaches at SS. The lane must plan the placement of this register and the route of the wrap early.

Resets
------

Both resets are active low and asynchronous at the pins. Either may be asserted at any time, in
any cycle of a transfer, alone or with the other, and the cluster synchronizes the release to its
own clocks. Both clocks must run while a reset is low, because the minimum lengths count clock
cycles.

=============== ====================== ==================================================
Reset           Minimum length         After release
=============== ====================== ==================================================
``rst_n``       16 ``clk`` cycles      coefficient initialization, then the port accepts
``axi_rst_n``   8 ``axi_clk`` cycles   the port accepts
=============== ====================== ==================================================

After ``rst_n`` the cluster writes the default coefficients into every slice, which takes
4 x (12 + ``NUM_CROSS``) + 16 cycles (80 at ``NUM_CROSS`` = 4), and the AXI port accepts no
transfer until that has ended. The datapath itself is not reset, so ``eq_out`` is defined from the
eighth cycle after the first defined word on ``sample_in``. Adaptation is off after either reset.
Software sets ``STRIDE`` and ``MU``, writes any coefficients of its own and then sets
``CTRL.ADAPT_EN``.

During scan shift and capture both resets must be held high. The reset synchronizers are not on
the chains, and a reset that is low would reset logic in the middle of a test pattern.

Scan
----

The cluster has five chains. Chains 0 to 3 run on ``clk`` and chain 4 on ``axi_clk``, and no chain
mixes the two. ``scan_en`` is 1 during shift and 0 in functional mode. Shift runs at 100 MHz, with
both clocks at 10 ns, and the scan ports have input and output delays of 30% of that period. By the
size estimate each core chain will hold about 5,000 flops, so one load takes about 50 us. The
exact lengths follow from scan insertion.

Power
-----

The cluster has one supply, ``VDD`` and ``VSS``, with its supply pins on the M9 stripes of its own
mesh. The chip connects its grid or bumps there. Inside the cluster the static IR drop stays
within 2% per rail from those pins, 1.5% in the top and 0.5% in each slice. The chip's own drop up
to the pins comes on top of that and is not part of the cluster's budget. The analysis counts
1.5 mW for every SRAM, which is 36 mW for the 24 SRAMs of a cluster. The power of the cells comes
from the sustained workload of the testbench, which has not been run yet.

Hand-off views
--------------

``make handoff`` builds the hand-off views of both levels from the routed databases. None has been
built yet.

=========== ======================================================= ===============
View        Contents                                                Status
=========== ======================================================= ===============
GDS         merged layout of ``eq_cluster`` and ``eq_slice``        not yet built
LEF         abstracts with pins, blockages and supply pins          not yet built
Liberty     timing views at SS and FF, both modes                   not yet built
netlist     gate-level Verilog with scan                            not yet built
SPEF        extracted parasitics at each corner                     not yet built
SDC         constraints by level and mode                           not yet built
=========== ======================================================= ===============
