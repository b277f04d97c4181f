Luganville-EQ integration notes
===============================

Every optical lane of the chip runs its 32 samples per clock through four ``eq_cluster`` blocks,
so the chip holds sixteen of them. The clusters of a lane stand in one row and abut without a
channel. Cluster j (j = 0 to 3, from west to east) takes samples 8j to 8j + 7 of the lane's word
on ``sample_in``, and the two samples before them arrive on ``overlap_in`` from its western
neighbour. Each cluster is a hard block of 448.69 x 178.47 um with its own clock trees, power
grid and scan chains. Its ports and their timing are given in Luganville-EQ interface, and its
pins by edge in Luganville-EQ specification, section Floorplan.

Clocks
------

``clk`` runs at 1.0 GHz. ``axi_clk`` is ``clk`` divided by two in the chip's clock generator, and
each of its rising edges must reach the cluster's ``axi_clk`` pin within 40 ps of the aligned
``clk`` edge at the ``clk`` pin, at every corner. The cluster times the two clocks together and adds these
40 ps as uncertainty on every path between them, so a larger skew is not covered by its timing.
The divider may start in either phase, because the core finds out by itself which of its edges
are aligned.

The port budgets count from the mean clock arrival at the cluster's port registers. The chip uses
the insertion delay from the ``clk`` pin to that mean when it balances the cluster against its
neighbours, the converter front end and the FEC. In the top's sign-off run (runs, eq_cluster to
GDS and sign-off) it is 324.7 ps at SS and 192.4 ps at FF. The cluster's own timing view, which
will carry it, is not yet produced.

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
SS. In a straight row of four clusters these pins are about 1.79 mm apart, so the wrap has to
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

After ``rst_n`` the cluster writes the default coefficients into every slice, and the AXI port
accepts no transfer until that has ended. The initialization ends between 4 x (12 + ``NUM_CROSS``)
and 4 x (12 + ``NUM_CROSS``) + 16 cycles after the release, which is 72 to 88 cycles at
``NUM_CROSS`` = 6. The testbench measured 78 cycles in the slice's sign-off run (runs, eq_slice to
GDS and sign-off). The datapath itself is not reset, so ``eq_out`` is defined from the eighth
cycle after the first defined word on ``sample_in``. Adaptation is off after either reset.
Software sets ``STRIDE`` and ``MU``, writes any coefficients of its own and then sets
``CTRL.ADAPT_EN``.

During scan shift and capture both resets must be held high. The reset synchronizers are not on
the chains, and a reset that is low would reset logic in the middle of a test pattern.

Scan
----

The cluster has five chains. Chains 0 to 3 run on ``clk`` and chain 4 on ``axi_clk``, and no chain
mixes the two. ``scan_en`` is 1 during shift and 0 in functional mode. Shift runs at 100 MHz, with
both clocks at 10 ns, and the scan ports have input and output delays of 30% of that period.

============ ========== ===============================================================
Chain        Flops      Path
============ ========== ===============================================================
0 to 3       5,784 each chain i of all eight slices (667 flops each) and the top's segments
4            75         the ``axi_clk`` flops of the top
============ ========== ===============================================================

One load of the core chains takes 5,784 shift cycles, about 58 us. A shift of a pattern through
every chain of both levels passes in the project's scan check (``make check-scan``) on the
routed netlists.

In functional mode ``scan_en`` is timed like a data input on ``clk``, and its cycle is split
between the chip, the top and the slices:

============================================= ========
Part of the ``scan_en`` path                  Budget
============================================= ========
chip, up to the cluster's ``scan_en`` pin     300 ps
top, from the pin to the eight slices' pins   200 ps
slice, its own enable tree                    500 ps
============================================= ========

The top's share is short because its route must reach all eight slices from the north centre.
The chip must deliver ``scan_en`` within its 300 ps.

Power
-----

The cluster has one supply, ``VDD`` and ``VSS``, with its supply pins on the M9 stripes of its own
mesh. The chip connects its grid or bumps there. Inside the cluster the static IR drop stays
within 2% per rail from those pins, 1.5% in the top and 0.5% in each slice. The chip's own drop up
to the pins comes on top of that and is not part of the cluster's budget.

The top's sign-off analyzes its drop with bumps assumed over the cluster. They are 16 um bumps
on a 45 um grid from (22, 22) um, ``VDD`` and ``VSS`` alternating, and each feeds the M9 straps of
its net beneath it. This grid is our assumption and not the chip's plan, so the chip's bump plan
must confirm it before the top's drop can be taken as final.

================================================ ================ ======================================
Figure                                           Value            Source
================================================ ================ ======================================
power of one slice under the workload            21.1 mW          slice's sign-off run
static drop of the slice (limit 0.5%)            0.13%            slice's sign-off run
drop of both levels added, VDD / VSS (limit 2%)  1.80% / 1.57%    ``make check-targets``, with 55 mW
                                                                  for every slice in place of the
                                                                  workload power
================================================ ================ ======================================

The slice's sign-off run is the one recorded as eq_slice to GDS and sign-off in the table of runs.

Hand-off views
--------------

``make handoff`` gathers what the chip needs of both levels into ``build/handoff/``, with one folder
for each level, a check of the views against their databases (``check.txt``) and a manifest. It
takes the databases and files that the layout kept, so it can run after ``make signoff`` or on its
own, and it never reruns a layout stage. If an input is missing, or is older than the database it
was written from, it stops and names the file and the make target that writes it. The top is handed
off from its hold ECO (``6_eco.odb`` and the GDS that ``make DESIGN=eq_cluster eco-gds`` merges)
where that has run, and from ``6_final.odb`` otherwise.

================== ================================== ======================================
View               ``eq_slice/``                      ``eq_cluster/``
================== ================================== ======================================
GDS                ``eq_slice.gds``                   ``eq_cluster.gds``, with the slice's
                                                      layout merged in
DEF                ``eq_slice.def``                   ``eq_cluster.def``
netlist with scan  ``eq_slice.v``                     ``eq_cluster.v``
netlist for LVS    ``eq_slice.pg.v``                  ``eq_cluster.pg.v``
SPEF               ``eq_slice.rcx_patterns.spef``     ``eq_cluster.rcx_patterns.spef``
SDC                ``eq_slice.func.sdc``,             ``eq_cluster.func.sdc``,
                   ``eq_slice.shift.sdc``             ``eq_cluster.shift.sdc``
LEF                ``eq_slice.lef``                   ``eq_cluster.lef``
Liberty            ``eq_slice_slow.lib``,             ``eq_cluster_slow.lib``,
                   ``eq_slice_typ.lib``,              ``eq_cluster_fast.lib``
                   ``eq_slice_fast.lib``
================== ================================== ======================================

The netlist with scan is the final netlist, written beside the DEF that the sign-off reads. The
netlist for LVS is written from the same database with ``VDD`` and ``VSS`` on every cell and slice,
and like the final netlist it leaves out the cells that have no timing model (taps, decaps and
fill).

ASAP7 has one set of extraction rules with a single density model, so each level has one SPEF,
named for those rules, and the chip reads it at SS, TT and FF alike.

The slice's LEF and Liberty are the views that the top was built on (``make DESIGN=eq_slice
views``). The top's own LEF blocks every layer in use except for a window around each pin, as the
slice's does, so the chip can reach the signal pins on the edges and the ``VDD`` and ``VSS`` pins
on the M9 stripes. Its Liberty covers functional mode at SS and FF and carries the clock insertion
delay of ``clk`` and ``axi_clk``. Each corner is written in a session that loads that corner alone,
the cells together with the slice's view of the same corner. With both corners loaded, the fast
view would get the slow clock-to-output and hide hold. The session reads the functional SDC
without its ``set_driving_cell`` line, because the timing model would otherwise add the clock
port's driving cell to every arc.

Each view is checked against its database before the manifest is written. A LEF must have the same
pins, with the same directions, and the same size as the DEF's die, and a Liberty must have the
ports of both netlists with the same directions and bus ranges. ``make handoff-selftest`` shows the
check failing on a slice LEF without its ``scan_en`` pin, on a slice Liberty where ``grad_valid``
is an input and ``window_in`` is one bit short, on a LEF that is not there and on a Liberty that is
cut short.

``MANIFEST`` gives every file with its stage (the database and the target that wrote it), the
commit of the checkout at hand-off and whether the work tree had changes, and its sha256. Note that
this is the commit checked out when ``make handoff`` runs, and the layout that it gathers may have
been built at an earlier one. ``HANDOFF_BUILD`` and ``HANDOFF_DIR`` point the hand-off at another
build and output folder, and the sessions keep their logs in ``build/handoff_work/``.

Each level's sign-off run is recorded in the table of runs (eq_slice to GDS and sign-off, and
eq_cluster to GDS and sign-off). Its main figures are:

=================================================== ===================== =====================
Figure                                              ``eq_slice``          ``eq_cluster``
=================================================== ===================== =====================
setup WNS, SS (ps)                                  +54.8                 +7.9
hold WNS, FF (ps)                                   +8.7                  +5.7
farthest port register from the mean (ps, max 50)   11.0                  16.2
clock slew at the registers, TT (ps, max 60)        29.4                  35.5
wire length (mm)                                    87.4                  145.2
DRC, LVS                                            clean, clean          open (below), clean
=================================================== ===================== =====================

Slice port budgets
------------------

All eight slices share one set of port budgets, so each budget is set by the position in the row
that needs the most wire in the top (Luganville-EQ specification, section Port budgets). The
budgets count from the mean clock arrival at the slice's registers. Every minimum delay is 0 ps, and
in shift mode every port takes 3,000 ps, which is 30% of the 10 ns shift period.

============================== ====== === ======= ====================================================
Port                           Width  Dir Budget  Position that sets it
============================== ====== === ======= ====================================================
``window_in``                  72     in  600 ps  slices 2 to 7, whose oldest samples come from the
                                                  alignment register under slice k - 2, about 115 um
                                                  away (slices 0 and 1 use the nearer west register)
``bcast_in``, ``ctl_in``       32, 18 in  500 ps  every position alike, one hop from the slice's
                                                  station in the north strip
``rst_n``                      1      in  500 ps  every position alike, from the reset register of
                                                  the slice's station
``scan_en``                    1      in  500 ps  slices 0 and 7, at the ends of the route from the
                                                  top's ``scan_en`` pin at the north centre
``scan_in``                    4      in  300 ps  every position alike, from the top's scan segments
``slice_out``                  32     out 500 ps  every position alike, straight north to the top's
                                                  output register above the slice
``grad_out``, ``grad_valid``   32, 1  out 500 ps  every position alike, to the slice's station
``scan_out``                   4      out 300 ps  every position alike, to the top's scan segments
============================== ====== === ======= ====================================================

The input budgets are the delay that the top may take before the slice's pin, and the output
budgets the delay that it needs after the pin, both as ``set_input_delay`` and ``set_output_delay``
in ``eq_slice.func.sdc``. The scan budgets are 30% of the 1 ns period in functional mode.

Open items
----------

* The top's DRC reports M4.W.3 on the M4 landings of the slices' supply vias onto their SRAMs'
  pins, 2,146 markers inside the slices in the top's sign-off run. The check draws the pins of a
  black box only where the box is placed at the top level, and not inside a hardened block. The
  slice's own DRC, which draws them, passes on the same GDS. We take this as a limit of the check,
  but the item stays open until the top's DRC sees the SRAM pins inside the slices.
* The AXI pins stand on the upper part of the west edge. When clusters abut, they face the east
  edge of the western neighbour, with no channel between, so the chip cannot reach them from the
  side. Where the AXI port is reached from, or whether the clusters of a lane leave a channel for
  it, needs the chip's decision.
* The bump grid of the top's drop analysis is an assumption (section Power).
* Flat timing across both levels misses setup by a few ps on ``overlap_out`` in functional mode
  at SS (Luganville-EQ specification, Port budgets).
