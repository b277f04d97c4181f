Luganville-EQ integration notes
===============================

Every optical lane of the chip runs its 32 samples per clock through four ``eq_cluster`` blocks, so
the chip holds sixteen of them. The clock runs at 900 ps (1.11 GHz). The clusters of a lane stand in
one row and abut without a channel. Cluster j (j = 0 to 3, from west to east) takes samples 8j to 8j
+ 7 of the lane's word on ``sample_in``, and the two samples before them arrive on ``overlap_in``
from its western neighbour.

Each cluster is a hard block of 424.49 x 169.56 um (release 5.0; 448.69 x 178.47 um in releases
1.0 to 4.0) with its own clock trees, power grid and scan chains. Its signals are routed on M1 to M7 and its supply mesh takes M8 and M9, so the cluster
uses every metal layer of the kit and the chip cannot route signals across it. The ports and
registers are given in Luganville-EQ interface, and the budgets at the ports in Luganville-EQ
specification, section Port budgets. Release 2.1 draws the slices' supply landings on their SRAMs
legal on their own, so the top's DRC no longer depends on SRAM pins that it does not draw
(section Power). Release 3.0 adds groups of tied spare cells to both levels, so that a later fix
can be made in metal alone (section Spare cells). Release 3.1 is the first such fix: ECO 2 adds
the register ``EVENTS`` (``0x01C``, the block-done flag of Luganville-EQ interface, section Block
done) to release 3.0's top from 22 of its spare cells, in metal and vias alone, and leaves the
slice as it was (section Spare cells).

Release 4.0 is the 900 ps speed grade, with both levels laid out anew as a drop-in for release 3.1
(Luganville-EQ specification, section Release 4.0: the 900 ps grade). It keeps the outline, the
ports and pins, and the behaviour at every port in every cycle of functional mode, and ``EVENTS`` is
part of its RTL. What changes for the chip is the clock (section Clocks), the port budgets and the
lane's clock at the seam (section The seam between clusters), the wrap-around (section Wrap-around
of the overlap) and the test patterns (section Scan). Release 3.1 stays the 1.0 GHz part. Each measured
figure in these notes names its run: the pins, clocks, seam and power are release 6.1's, the
wrap-around release 5.0's and the uniform bump grid release 5.1's, and some sections keep release
3.0 or 3.1 figures at 1.0 GHz.

Release 5.0 takes area out of the top (Luganville-EQ specification, section Release 5.0: area
recovery at the top). The slice is release 4.0's, file for file, and the top is laid out anew at
900 ps in a die of 424.49 x 169.56 um (71,977 um2, 10.1% less than release 4.0's 80,077 um2). The
ports, their order, edges and layers, the clocks, the budgets, the seam and the behaviour at every
port are release 4.0's. What changes for the chip is the outline and the pin positions (section
Pins by edge), the length of a lane and its wrap-around (section Wrap-around of the overlap), and
the bump plan that the top's drop analysis assumes (section Power). Release 5.0 is therefore no
drop-in for release 4.0: a chip that has placed release 4.0's outline keeps release 4.0, and
release 3.1 stays the 1.0 GHz part. Each is rebuilt from its own commit.

Release 5.1 is a drop-in for release 5.0 (Luganville-EQ specification, section Release 5.1: the
cluster in its lane). Both levels are release 5.0's file for file, and what it adds is the
cluster's bump map, a hand-off view at which the top's drop is now signed off (section Power), and
the project's own checks of two abutted clusters at the seam, as drawn and as timed (section The
seam between clusters).

Release 6.0 carries configuration through the lane (Luganville-EQ specification, section Release
6.0: configuration through the lane). In a lane only the first cluster's west edge is free, so each
cluster now passes every AXI request that is not its own to the next one east, through a master
port ``m_axi_*`` on its east edge that abuts the next cluster's slave, and passes the AXI reset on
through ``axi_rst_out_n`` (section Configuration through the lane). The slice is release 5.0's file
for file, and the top is laid out anew in release 5.0's die with release 5.1's bump map. Release 6.0
is not a drop-in for release 5.1: ports are added, the address widens from 12 to 14 bits,
``axi_clk`` moves to the south edge beside ``clk``, and the order of every scan chain changes
(section Scan). Release 6.0 is the part for a lane of abutted clusters, and release 5.1 stays the
part for a chip that reaches each cluster's west edge. Each is rebuilt from its own commit.

Release 6.1 is a drop-in for release 6.0 at every pin and in every view but timing and scan. Its
slave chooses between a waiting read and a waiting write as the Luganville-EQ interface, section
Ordering, states. Release 6.0 took a waiting read first, so a master that kept a read waiting,
software polling ``STATUS`` for example, held a write off for as long as it polled. The slice is
release 5.0's file for file, and the top is laid out anew in the same die with the same pins and
bump map, so its timing views and its scan chains change (chain 4 holds 177 flops, section Scan). A
chip that uses release 6.0 should move to release 6.1.

Hand-off views
--------------

``make handoff`` gathers what the chip needs of both levels into ``build/handoff/``, with one folder
for each level, a check of the views against their databases (``check.txt``) and a manifest. It
takes the databases and files that the layout kept, so it can run after ``make signoff`` or on its
own, and it never reruns a layout stage. If an input is missing, or is older than the database it
was written from, it stops and names the file and the make target that writes it. Each level is
handed off from its spare stage (``7_spare.odb``, the files of ``make spare-gds`` and the slice's
views of ``make DESIGN=eq_slice spare-views``), and the manifest also gives the checksum of the
database that the stage started from, the slice's final database and the top's final ECO. The
views of release 4.0 are at 900 ps; release 3.1's come from its own commit. Release 5.1's views were
release 5.0's with the bump map added. Releases 6.0 and 6.1 write the top's views anew, 6.0 with
the new ports, and ``make check-release50`` holds the slice's database, DEF, netlist, GDS, LEF and Liberty to
release 5.0's manifest.

================== ================================== ======================================
View               ``eq_slice/``                      ``eq_cluster/``
================== ================================== ======================================
GDS                ``eq_slice.gds``                   ``eq_cluster.gds``, with the slice's
                                                      layout merged in
DEF                ``eq_slice.def``                   ``eq_cluster.def``
netlist with scan  ``eq_slice.v``                     ``eq_cluster.v``
netlist for LVS    ``eq_slice.pg.v``                  ``eq_cluster.pg.v``
SPEF               ``eq_slice.rcx_patterns.spef``     ``eq_cluster.rcx_patterns.spef``
SDC                ``eq_slice_slow.func.sdc``,        ``eq_cluster_slow.func.sdc``,
                   ``eq_slice_typ.func.sdc``,         ``eq_cluster_fast.func.sdc``,
                   ``eq_slice_fast.func.sdc``,        and the same for ``shift``
                   and the same for ``shift``
LEF                ``eq_slice.lef``                   ``eq_cluster.lef``
Liberty            ``eq_slice_slow.lib``,             ``eq_cluster_slow.lib``,
                   ``eq_slice_typ.lib``,              ``eq_cluster_fast.lib``
                   ``eq_slice_fast.lib``
bump map                                              ``eq_cluster.bumps.csv`` (release 5.1)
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
port's driving cell to every arc. The SDC's 5% derates are in force in that session, and the model
keeps them in its setup and hold arcs but not in its clock-to-output arcs (section Seam as timed):
a chip that times the top on these views should derate the cluster's cell delays by 5% to count
them once.

The SDC files hold only OpenSTA's own commands, so the chip can read them without the sign-off
tool. Our constraints count the port budgets from the mean clock arrival at each level's
registers, through a helper of the sign-off tool. The hand-off files write that reference out as
numbers: the early and late clock arrival, on the hand-off SPEF, at the register nearest the
mean, one file for each corner, since the arrival at SS is nearly twice that at FF. The timer
credits the clock path that a port shares with that register, which numbers cannot carry, so the
output budgets come out 4 to 21 ps tighter than in our own timing, and the input budgets equal.
Each file is read in a fresh OpenSTA session on the hand-off netlist and the Liberty of its
corner, and the hand-off fails on a name that matches nothing, an input or output without a
budget (the two reset inputs and ``axi_rst_out_n`` have a maximum delay instead), a register
without a clock and an unconstrained endpoint. In shift mode the kit's clock gates pass no edge in OpenSTA with their test enable held,
so about 1,700 endpoints of each level have no path there, and the check counts them.

Each view is checked against its database before the manifest is written. A LEF must have the same
pins, with the same directions, and the same size as the DEF's die, and a Liberty must have the
ports of both netlists with the same directions and bus ranges. The bump map is checked against the feed points of the top's sign-off. ``make handoff-selftest``
shows the check failing on a bump map with two bumps' nets swapped, on a slice LEF without its
``scan_en`` pin, on a slice Liberty where ``grad_valid``
is an input and ``window_in`` is one bit short, on a LEF that is not there, on a Liberty that is
cut short, and on a slice SDC that names a port that does not exist and leaves ``scan_out``
without an output delay.

``MANIFEST`` gives every file with its stage (the target that wrote it), the database it came from,
the commit of the checkout at hand-off and whether the work tree had changes, and its sha256, and
it lists the sha256 of each database. Note that
this is the commit checked out when ``make handoff`` runs, and the layout that it gathers may have
been built at an earlier one. ``HANDOFF_BUILD`` and ``HANDOFF_DIR`` point the hand-off at another
build and output folder, and the sessions keep their logs in ``build/handoff_work/``.

The latest sign-off is the release 6.1 run (runs, release 6.1). It built both levels from a clean
clone, spare stages included, and both give SIGNOFF PASS. Its main figures are:

=================================================== ============== ==============
Figure                                              ``eq_slice``   ``eq_cluster``
=================================================== ============== ==============
verdict                                             SIGNOFF PASS   SIGNOFF PASS
setup WNS, functional, SS (ps)                      +34.7          +14.0
hold WNS, functional, FF (ps)                       +7.0           +4.3
setup WNS, shift, SS (ps)                           +6,709.4       +1,552.2
farthest port register from the mean (ps, max 45)   14.3           17.3
clock slew at the registers, TT (ps, max 60)        36.0           41.2
wire length (mm)                                    87.3           209.8
DRC, LVS                                            clean, clean   clean, clean
=================================================== ============== ==============

The top's timing takes the slices from their abstract views. Flat timing of both extracted
levels meets in both modes at SS and FF (``make check-flat``), with +0.3 ps of setup at SS and
+0.7 ps of hold at FF at the ports (release 6.1 run).
The slice's timing takes its SRAMs from their typical view with 10% of derate at every corner, so
its SRAM paths are estimates too.

Slice port budgets
------------------

All eight slices share one set of port budgets, so each budget is set by the position in the row
that needs the most wire in the top (Luganville-EQ specification, section Port budgets). The
budgets count from the mean clock arrival at the slice's registers. Every minimum delay is 0 ps, and
in shift mode every port takes 3,000 ps, which is 30% of the 10 ns shift period. Release 3.1 had
500 ps where the table has 450 ps, and 300 ps on the scan ports.

============================== ====== === ======= ====================================================
Port                           Width  Dir Budget  Position that sets it
============================== ====== === ======= ====================================================
``window_in``                  72     in  600 ps  slices 2 to 7, whose oldest samples come from the
                                                  alignment register under slice k - 2, about 115 um
                                                  away (slices 0 and 1 use the nearer west register)
``bcast_in``, ``ctl_in``       32, 18 in  450 ps  every position alike, one hop from the slice's
                                                  station in the north strip
``rst_n``                      1      in  450 ps  every position alike, from the reset register
                                                  of the slice's station to the pin beside ``clk``
``scan_en``                    1      in  500 ps  slices 0 and 7, at the ends of the route from the
                                                  top's ``scan_en`` pin at the north centre
``scan_in``                    4      in  270 ps  every position alike, from the top's scan segments
``slice_out``                  32     out 450 ps  every position alike, straight north to the top's
                                                  output register above the slice
``grad_out``, ``grad_valid``   32, 1  out 450 ps  every position alike, to the slice's station
``scan_out``                   4      out 270 ps  every position alike, to the top's scan segments
============================== ====== === ======= ====================================================

The input budgets are the delay that the top may take before the slice's pin, and the output
budgets the delay that it needs after the pin, both as ``set_input_delay`` and ``set_output_delay``
in ``eq_slice.func.sdc``. The scan budgets are 30% of the 900 ps period in functional mode.

Pins by edge
------------

The cluster has 780 signal pins. The south and north pins are on M5 and the west and east pins on
M4. Each pin is 0.024 um wide, reaches 0.24 um into the die from its edge and stands on a track of
its layer. Positions are given in um from the die's south-west corner, as the pins stand in the
routed top of release 6.1, where they stand as in release 6.0. Release 5.0 and 5.1 had 665 pins:
no master port, a 12-bit address and ``axi_clk`` on the west edge above ``axi_rst_n``, with the slave's pins from 121.30 to 167.54 um.
Releases 1.0 to 4.0 had those pins in the same order on a die of 448.69 x 178.47 um, with the
samples and outputs of each time step over its slice on a pitch of 55.73 um and the AXI pins
8.91 um higher. On the south and north edges bit 0 of each bus stands furthest west, and the
overlap buses have bit 0 lowest. The AXI pins run down the west edge from ``axi_rst_n`` in the
order of the interface's list, each bus with bit 0 uppermost, and the east edge holds
``axi_rst_out_n`` and the master port's pins at the same heights in the same order.

South edge (y = 0), 195 pins:

================================= ====== ===== ==================================================
Pins                              Count  Layer Position (x)
================================= ====== ===== ==================================================
``sample_in``, time step k        8 x 24 M5    under slice k, from 1 um inside its west edge to
                                               1 um inside its east edge (step 0 from 9.18 to
                                               52.52, step 7 from 375.08 to 418.43)
``axi_clk``                       1      M5    210.73, beside ``clk``
``clk``                           1      M5    211.74, the centre
``rst_n``                         1      M5    212.70, beside ``clk``
================================= ====== ===== ==================================================

North edge (y = 169.56), 267 pins:

================================= ====== ===== ==================================================
Pins                              Count  Layer Position (x)
================================= ====== ===== ==================================================
``scan_in[4:0]``, ``scan_out[4]`` 6      M5    west end, 1.50 to 6.68
``eq_out``, time step k           8 x 32 M5    above slice k, over the same span as the samples
                                               of step k
``scan_en``                       1      M5    212.22, the centre
``scan_out[3:0]``                 4      M5    east end, 420.44 to 422.99
================================= ====== ===== ==================================================

West edge (x = 0), 159 pins, and east edge (x = 424.49), 159 pins, listed from the south:

========================================== ========================================== ====== ===== =================
West edge                                  East edge                                  Count  Layer Position (y)
========================================== ========================================== ====== ===== =================
``overlap_in``                             ``overlap_out``                            48     M4    1.98 to 22.28
read data (``s_axi_r*``)                   ``m_axi_r*``                               36     M4    120.01 to 135.13
read address (``s_axi_ar*``)               ``m_axi_ar*``                              16     M4    135.56 to 142.04
write response (``s_axi_b*``)              ``m_axi_b*``                               4      M4    142.48 to 143.77
write data (``s_axi_w*``)                  ``m_axi_w*``                               38     M4    144.20 to 160.19
write address (``s_axi_aw*``)              ``m_axi_aw*``                              16     M4    160.62 to 167.10
``axi_rst_n``                              ``axi_rst_out_n``                          1      M4    167.53
========================================== ========================================== ====== ===== =================

The pins of each edge stand 0.432 um apart, and each east pin stands at the height of its partner
on the west edge: bit i of ``overlap_out`` at that of bit i of ``overlap_in``, ``m_axi_X[i]`` at that
of ``s_axi_X[i]`` and ``axi_rst_out_n`` at that of ``axi_rst_n``.

``VDD`` and ``VSS`` are pins on M9. Each net has 66 stripes of 2.0 um on a pitch of 6.4 um,
running north to south from 1.07 to 168.49 um, and the two nets alternate 3.2 um apart. The first
``VSS`` stripe is centred at x = 2.08 um and the last ``VDD`` stripe at x = 421.28 um.

The seam between clusters
-------------------------

``overlap_out`` of one cluster meets ``overlap_in`` of its eastern neighbour at the shared edge,
with no wire in between. Both buses stand on M4 at the same heights (section Pins by edge), so the
pins of bit i touch across the seam and connect by abutment. The clusters of a lane must therefore
stand at the same height and in the same orientation (R0), exactly 424.49 um apart (448.69 um
for releases 1.0 to 4.0). The seam's condition is unchanged by releases 5.0 to 6.0, and release
5.1 checks the seam as drawn and as timed, below. Release 6.0 adds the AXI port across the same
seam (section Configuration through the lane), and both checks take it in.

The transfer takes one cycle of 900 ps. Each cluster keeps 350 ps of it for its own register and
wiring, which is what the 550 ps budgets on ``overlap_out`` and ``overlap_in`` leave, and the
other 900 - 2 x 350 = 200 ps are allowed for clock skew between the two clusters. That allowance
serves setup only. The lane must run its clock against the overlap data, from east to west, so
that the receiving cluster is clocked between 0 and 200 ps before the sender.

================================================== ===============
Condition at the seam                              Value
================================================== ===============
receiver clocked before the sender (required)      0 to 200 ps
receiver clocked after the sender (tolerated)      at most 100 ps
minimum output delay of ``overlap_out``            -50 ps
minimum input delay of ``overlap_in``              -50 ps
================================================== ===============

The 100 ps of the other sign is a margin for the lane's clock error, not a budget to plan with. It
is split evenly between the two sides, so each cluster holds its side for a -50 ps minimum delay.
The skew counts between the mean clock arrivals at the two clusters' port registers.

Splitting the 200 ps as plus and minus 100 ps would not close in ASAP7, where a hold window at FF
costs about 2.3 times its delay at SS. On the receiving side, holding 100 ps at FF needs about
115 ps of delay between ``overlap_in`` and its register once the register's hold time is added,
and the same cells take about 265 ps at SS. The side has only about 270 ps of setup room, which is
what remains of its 350 ps after the 30 ps uncertainty, the register's setup and the derate, and
its input buffer and wire need part of that. The sending side has even less, because the overlap
register's own clock-to-output (about 110 ps at SS) comes out of its 350 ps. At 50 ps per side the
padding is about 65 ps at FF and 150 ps at SS, which fits on both sides.

Release 3.1 kept the same 350 ps in each cluster of a 1,000 ps cycle. Its budgets were 650 ps, and
the seam allowed 0 to 300 ps of skew and the same 100 ps of the other sign. The 900 ps grade takes
the whole 100 ps from the skew, because neither side has time to give. Release 3.1 closed both paths
with about 1 ps to spare in flat timing: ``overlap_in`` had +1.0 ps of setup at SS behind five hold
buffers of about 230 ps in all, and ``overlap_out`` +1.2 ps of hold at FF.

Flat timing counts the port budgets from the mean clock arrival over the registers of both
levels, which in the release 3.0 run lies 5.2 ps (SS) and 7.7 ps (FF) after the mean of the top's
own flops, and the register nearest it sits in a slice, whose deeper tree takes more of the late
derate. The top's final ECO therefore gives the outputs 25 ps of hold and the inputs 20 ps of
setup in the top's own timing. It pads ``overlap_out`` with slower twins of its own buffers
before delay cells, and trades the hold padding of ``overlap_in`` for setup by LVT buffers until
the top's own hold has 3 ps. Timed flat, the worst port paths then had +0.4 ps of setup
(``overlap_in``, SS) and +5.0 ps of hold (``overlap_out``, FF) in release 2.1, +2.2 ps and
+1.3 ps in release 3.0, and +1.0 ps and +1.2 ps in release 3.1. The budgets count from the
register nearest the flat mean, and with the spares' tie wires that is another register, whose
arrivals give the inputs 1.7 ps more setup at SS and the outputs 3.7 ps less hold at FF (runs,
release 3.0).

Seam as drawn
~~~~~~~~~~~~~

``make check-seam-drawn`` places two clusters from the hand-off GDS side by side, the east one at
x = 424.494 um, both at y = 0 in R0, and runs the flow's KLayout deck for ASAP7 on three windows
20 um wide and as tall as the die: one across the seam and one across each of a lone cluster's
west and east edges. Each window is clipped and flattened, and a marker counts only when it lies
wholly inside the window less 1 um at each cut side, the same for all three, since the cut itself
makes markers. Several rules of the deck fire in every stock block, so the lone edges are the
baseline, and the seam passes when it adds no rule that both lone edges keep clean and no rule
counts more markers there than the two lone edges together.

======================= ========== ========== ========== ========== ==============
Rule (markers counted)  West edge  East edge  Sum        Seam       Release 6.0
======================= ========== ========== ========== ========== ==============
LIG.LISD.S.7            0          8          8          8          8
LIG.S.4-5               17         265        282        282        260
M1.S.2                  34         275        309        309        266
M4.S.3                  4          10         14         14         10
M4.S.5                  8          38         46         46         48
M5.S.5                  0          12         12         12         14
V0.S.1                  0          2          2          2          2
V2.M3.AUX.2             1,242      4,075      5,317      5,317      5,317
V4.M5.AUX.2             2,488      1,334      3,822      3,822      3,822
V5.M6.AUX.2             1,393      2,460      3,853      3,853      3,870
V6.M7.AUX.2             2,352      2,499      4,851      4,851      4,851
V7.M8.AUX.2             14,196     14,196     28,392     28,392     28,392
======================= ========== ========== ========== ========== ==============

In the release 6.1 run every count at the seam equals the sum of the lone edges, and no rule is new
there, as in releases 6.0 and 5.1 (runs, release 6.1). The new top moves some markers between the
edges. All twelve rules are among those that the top's sign-off takes as broken by stock blocks
too, and 246 rules of the deck count no marker in any window.

The same layout is checked for connectivity from the GDS's pin shapes and labels, on M1 to M9
within 1 um of the seam. All 48 ``overlap_out`` bits of the west cluster touch the ``overlap_in``
bit of the same number on the east cluster, on M4, and so do all 111 AXI pins (each ``m_axi_X[i]``
on ``s_axi_X[i]`` and ``axi_rst_out_n`` on ``axi_rst_n``), and no shape touches a shape of another
net. Every one of the 159 pins of the west edge has its partner on the east edge, and the check
fails by name on a pin of either edge without one.
No supply shape reaches the seam, because the M9 stripes and the rails stop 1.08 um inside each
edge, so the lane's supply joins the clusters through the bumps alone. The dies' outlines (LEF,
DEF and the GDS's boundary) abut without overlap. In release 5.1 the 108 AXI pins of the west edge
(106 ``s_axi_*``, ``axi_clk`` and ``axi_rst_n``, from y = 121.30 to 167.54 um) touched nothing on
the neighbour. The check fails with the east cluster moved west by one M4 pitch (the outlines
overlap by 0.048 um), moved east by 0.012 um (new M4.S.2 spacing markers at the seam, two for each
of the 159 pairs of pins, and no pin touching), with the labels of ``overlap_in[3]`` and
``overlap_in[4]`` swapped, with those of ``s_axi_wdata[3]`` and ``s_axi_wdata[4]`` swapped, and with
``m_axi_rresp[1]`` left out of the east edge.

This is our own check of the lane and not a sign-off: each level's DRC is the sign-off's, and the
deck's rules that reach further than the windows' 1 um margin, such as the 30 um latch-up rule,
are not judged at the seam.

Seam as timed
~~~~~~~~~~~~~

``make check-seam-timed`` joins two clusters at the seam in one netlist and times the 48 overlap
bits and the 110 AXI bits on the top's hand-off Liberty views, at SS for setup and FF for hold, at
900 ps and 1.8 ns with the constraints' uncertainties (30 ps setup, 8 ps hold). The receiving
cluster's clock is moved against the sender's by a source latency, and each cluster has an
``axi_clk`` of its own.

The views were written with the constraints' 5% derates in force, but they do not hold them in
every arc. Timed against the top's own hand-off netlist and SPEF with the functional constraints,
the setup and hold arcs of ``overlap_in`` equal the derated figures within 0.01 ps (about 28 ps at
SS and 15 ps at FF away from the figures without derates), while the clock-to-``overlap_out`` arcs
equal the figures without derates within 1 ps. The timing model keeps the derates in its check
arcs and leaves them out of its delay arcs. A chip that times the cluster on these views must
therefore derate the cluster's cell delays by 5% (1.05 late, 0.95 early), which moves the
clock-to-output arcs alone, and the lane check does so. Every overlap and AXI arc of the lane
matches the top's own derated timing within 1 ps at both corners (release 6.1 run).

The overlap's cases take the receiver early for setup and late for hold, on ``clk``. The AXI cases
take the four corners of the ``axi_clk`` window at the seam (section Configuration through the
lane): requests run from the west cluster's ``m_axi`` outputs into the east cluster's ``s_axi``
inputs, so the east cluster is their receiver, and responses and readies run back, so the west
cluster is theirs and the east cluster late is the setup case. A skew is the east cluster's
``axi_clk`` arrival less the west cluster's.

=========================================== ================================== ======================
Case                                        Worst slack (bit), release 6.1     Release 6.0
=========================================== ================================== ======================
overlap setup at SS, receiver 0 ps early    +327.3 ps (``overlap_in[22]``)     +308.0 ps
overlap setup at SS, receiver 200 ps early  +127.3 ps (``overlap_in[22]``)     +108.0 ps
overlap hold at FF, receiver 0 ps late      +151.5 ps (``overlap_in[34]``)     +149.1 ps
overlap hold at FF, receiver 100 ps late    +51.5 ps (``overlap_in[34]``)      +49.1 ps
requests setup at SS, east 280 ps early     +286.8 ps (``s_axi_wdata[25]``)    +225.6 ps
requests hold at FF, east 180 ps late       +73.5 ps (``s_axi_awaddr[7]``)     +98.4 ps
responses setup at SS, east 180 ps late     +232.0 ps (``m_axi_arready``)      +192.5 ps
responses hold at FF, east 280 ps early     +95.8 ps (``m_axi_rdata[21]``)     +94.6 ps
=========================================== ================================== ======================

Every bit meets every case, and each slack moves one for one with the skew. The self-test derives
its skews from these slacks, 25 ps past the point where each fails, and each must fail its own
case alone: the overlap's receiver 352.3 ps early fails setup and 176.5 ps late fails hold, and
the east cluster's ``axi_clk`` at -591.8 ps fails request setup, at +278.5 ps request hold, at
+437.0 ps response setup and at -400.8 ps response hold (release 6.1 run). Without the derate on the
output arcs the lane would read about 30 ps (overlap) and 50 ps (AXI) more setup and 15 to 23 ps
more hold than it has.

Wrap-around of the overlap
--------------------------

The first cluster of a lane takes its overlap from the last cluster's ``overlap_out``. The lane
must add exactly one register on that path, clocked by ``clk``. The first cluster then sees, in
cycle n, steps 6 and 7 of the word that the last cluster took in on ``sample_in`` in cycle n - 2,
which is the word before its own. Without the register it would pair each word with the last two
samples of the same word. A single cluster that stands alone closes its lane the same way, with
one register from ``overlap_out`` back to ``overlap_in``.

When the register and the two end clusters are clocked together, each leg of the wrap has the
550 ps that the cluster's budget leaves at its port, less the lane's uncertainty and the
register's own delays. These take about 60 ps on the first leg (uncertainty and the register's
setup) and about 160 ps on the second (uncertainty and the register's clock-to-output), as they
did at 1.0 GHz. That leaves the chip's route, at SS:

================================= =============== ================ ====================
Part of the wrap                  Release 5.0     Release 4.0      Release 3.1, 1.0 GHz
================================= =============== ================ ====================
budget at each cluster's port     550 ps          550 ps           650 ps
last cluster's east pins to the   about 490 ps    about 490 ps     about 590 ps
register
register to the first cluster's   about 390 ps    about 390 ps     about 490 ps
west pins
both legs                         about 880 ps    about 880 ps     about 1,080 ps
straight distance, four dies      4 x 424.49 um,  4 x 448.69 um,   4 x 448.69 um,
                                  1.70 mm         1.79 mm          1.79 mm
wire delay allowed on a straight  0.52 ps per um  0.49 ps per um   0.60 ps per um
route
================================= =============== ================ ====================

A lane of four release 5.0 clusters is 1.70 mm long. Even a straight wrap therefore has to cover
1.70 mm at about 0.52 ps per um, or 1.93 mm per ns, which is about 16% faster than release 3.1
needed and about 5% slower than release 4.0's 2.04 mm per ns. By our estimate that is still beyond
what buffered M6 and M7 wire reaches at SS, and the real route is longer, because it must go
around the row. The register may stand anywhere along the route, as long as neither leg takes more
than its share.

The skew that the seams allow does not help by itself. Every seam may be at 0 ps, and then the
first cluster is clocked together with the last. Where the lane's clock reaches the first cluster
later than the last, which the seams allow by up to 3 x 200 = 600 ps in a lane of four, the wrap
gains that time for setup and loses it for hold. The lane must then time its register against the
two clusters' actual arrivals, with the -50 ps minimum delays of both ports. The lane must plan
the placement of this register, the route of the wrap and its clock early.

Configuration through the lane
------------------------------

The chip's AXI interconnect reaches the first cluster of each lane on its west edge, and every
other cluster is reached through the clusters west of it. Each cluster's master port ``m_axi_*``
on its east edge abuts the next cluster's slave ``s_axi_*``, pin for pin (section Pins by edge), and
no wire joins them. The port's behaviour is given in Luganville-EQ interface, section
Configuration through the lane.

=================== ========= ==================================================================
Address             Hop count Cluster of the lane
=================== ========= ==================================================================
``0x0000-0x0FFF``   0         cluster 0, whose west edge the interconnect reaches
``0x1000-0x1FFF``   1         cluster 1
``0x2000-0x2FFF``   2         cluster 2
``0x3000-0x3FFF``   3         cluster 3, the last
=================== ========= ==================================================================

The lane is one 16 KB window of 14-bit addresses, bits 13 and 12 being the hop count. Within each
4 KB the registers are those of one cluster. The chip must tie the last cluster's ``m_axi`` inputs
(``m_axi_awready``, ``m_axi_wready``, ``m_axi_bvalid``, ``m_axi_bresp``, ``m_axi_arready``,
``m_axi_rvalid``, ``m_axi_rdata`` and ``m_axi_rresp``) low and may leave its ``m_axi`` outputs and
``axi_rst_out_n`` open. The last cluster never raises a valid there, because no hop count passes
it. A lane of fewer clusters must not use hop counts beyond its last, since such a request would
wait on the tied inputs until ``axi_rst_n``.

Each cluster carries out one transaction at a time and holds its port while a forwarded one is on
its way, so the lane's configuration traffic is serialized at the first cluster.

========================================== ===============================================
Access with every port on the way idle     ``axi_clk`` cycles, address taken to response valid
========================================== ===============================================
register of cluster 0                      2
register of cluster 1                      7
register of cluster 2                      12
register of cluster 3                      17
each hop                                   5 more
========================================== ===============================================

A coefficient access adds its time in the core of its cluster, within 40 ``clk`` cycles while the
update controller is idle or capturing. The longest wait of a request is set by the transaction
ahead of it. A coefficient access that meets an update's gradient, funnel or apply phase in any
cluster holds the whole lane for up to 2,520 ``clk`` cycles (1,260 ``axi_clk`` cycles) plus its way
through the lane, and a cluster on the way that is in a core reset or initializing its
coefficients takes no new request until it has finished. Software that polls one cluster while
another adapts should keep that in mind.

The AXI reset is passed east: the chip drives ``axi_rst_n`` of the first cluster only, and each
cluster drives the next cluster's ``axi_rst_n`` from ``axi_rst_out_n``. An assertion reaches every
cluster of the lane at once and drops the valid and ready outputs of every port. The release moves
east one synchronizer, two ``axi_clk`` cycles, a cluster: cluster k's slave leaves its reset on the
(2k + 4)-th ``axi_clk`` edge after the first cluster's ``axi_rst_n`` rises, the 10th for cluster 3.
The minimum length of 8 ``axi_clk`` cycles at the first cluster clears the whole lane, and a request
made right after the release waits at each cluster until it is out of reset. ``rst_n`` stays a pin
of each cluster and resets its core alone. A core reset of a cluster on the way never ends or
answers a request that it has already forwarded, so its response passes back unchanged.

At the seam the AXI signals cross between two clusters' ``axi_clk`` trees. The lane holds ``clk``
to its window (each cluster 0 to 200 ps before its western neighbour, up to 100 ps after it,
section The seam between clusters), and the chip delivers ``axi_clk`` within 40 ps of the aligned
``clk`` edge at each cluster (section Clocks). At the seam the east cluster's ``axi_clk`` may
therefore be from 280 ps early to 180 ps late against the west cluster's, and the port budgets
cover exactly that window (Luganville-EQ specification, section Release 6.0: configuration through
the lane). Both rules are the lane's conditions for configuration through the lane, as the clock
window is for the overlap.

Clocks
------

``clk`` runs at 900 ps (1.11 GHz, 8.89 GBd per channel). ``axi_clk`` is ``clk`` divided by two in
the chip's clock generator, 1.8 ns (555.6 MHz), and each of its rising edges must reach the
cluster's ``axi_clk`` pin within 40 ps of the aligned rising edge of ``clk`` at the ``clk`` pin, at
every corner. The cluster times the two clocks together and adds these 40 ps to its own
uncertainty (30 ps for setup, 8 ps for hold) on every path between them, so a larger skew is not
covered by its timing. The divider may start in either phase, that is with its rising edges on the
even or on the odd ``clk`` edges, because the core finds out by itself which of its edges are
aligned. Scan shift runs both clocks at 100 MHz (section Scan). Release 3.1 ran ``clk`` at
1.0 GHz and ``axi_clk`` at 2.0 ns. From release 6.0 ``axi_clk`` enters at the south centre, 1 um
west of ``clk``, where the chip's clock tree reaches the cluster anyway; until release 5.1 it stood
on the west edge, which faces the neighbour in a lane.

The port budgets count from the mean clock arrival at the cluster's port registers. The chip uses
the insertion delay from the ``clk`` pin to that mean when it balances the cluster against its
neighbours, the converter front end and the FEC. The cluster's Liberty view carries it (section
Hand-off views). The figures below are release 6.1's beside release 5.0's, the means and the
spread from flat timing of both levels (``make check-targets`` and ``make port-windows``). Release
6.1 has a new tree at the top and release 5.0's slices. As in release 4.0, the top's tree gives each slice's clock pin one
buffer stage more than the tree builder chose, so that the slices' registers, which set the flat
mean, are not clocked before the top's own (Luganville-EQ specification, section Release 5.0:
area recovery at the top).

=============================================== ============== ============== ============== ==============
Clock figure                                    SS, 6.1        FF, 6.1        SS, 5.0        FF, 5.0
=============================================== ============== ============== ============== ==============
``clk`` mean at the top's port registers (ps)   375.6          210.0          417.2          226.8
``clk`` spread over both levels' registers (ps) 49.7           34.2           37.3           39.1
``axi_clk`` mean (ps)                           389.0          221.5          446.7          232.0
``axi_clk`` registers                           181            181            79             79
=============================================== ============== ============== ============== ==============

In release 6.1 the mean of each slice's registers lies within 18.2 ps (SS) and 8.5 ps (FF) of the
top's mean (release 5.0: 8.1 and 7.2 ps), with the slices clocked before the top's own flops. The
flat mean lies at 364.2 ps (SS) and 206.9 ps (FF) (release 5.0: 420.6 and 230.9 ps). The
``axi_clk`` tree reaches the master port at the east end as well as the slave at the west end
from the south centre, and its registers arrive from 383.9 to 393.5 ps at SS and 214.6 to 227.4 ps
at FF. The hand-off SDC names the register nearest each mean, from which the budgets count, with
its arrival (section Hand-off views), and the top's Liberty carries the insertion delays of the
release as its clock tree paths.

Resets
------

Both resets are active low and asynchronous at the pins. ``rst_n`` enters at the south centre
beside ``clk``, and ``axi_rst_n`` at the top of the west edge, from where ``axi_rst_out_n`` passes it
on to the next cluster (section Configuration through the lane). Either may be asserted at
any time, in any cycle of a transfer, alone or with the other, and the cluster synchronizes the
release to its own clocks. Both clocks must run while a reset is low, because the minimum lengths
count clock cycles.

=============== ====================== ==================================================
Reset           Minimum length         After release
=============== ====================== ==================================================
``rst_n``       16 ``clk`` cycles      coefficient initialization, then the port accepts
``axi_rst_n``   8 ``axi_clk`` cycles   the port accepts; at the first cluster of a lane,
                                       8 cycles clear the whole lane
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
both clocks at 10 ns and their rising edges aligned as in functional mode, and the scan ports have
input and output delays of 30% of that period. How the chip's clock generator gives ``axi_clk``
that test clock is the chip's decision (section Open items).

========== =========== ====== ================================================================
Chain      Clock       Flops  Order from ``scan_in`` to ``scan_out``
========== =========== ====== ================================================================
i = 0 to 3 ``clk``     5,795  chain i of slices 0 to 7 (667 flops each), from west to east, with
                              the top's segment i (459 flops, 460 in chain 3, which therefore
                              holds 5,796) between slices 2i + 1 and 2i + 2, and segment 3 after
                              slice 7
4          ``axi_clk`` 177    the ``axi_clk`` flops of the top: the slave's 83 at the west end of
                              the north strip, with the two ``EVENTS`` flops, the master port's
                              90 at the east end and four reset stages (176 flops in release 6.0,
                              77 in releases 4.0 to 5.1, 75 in release 3.0)
========== =========== ====== ================================================================

Release 4.0 keeps the count, clock and length of every chain, at the top as in the table and in each
slice four chains of 667 flops. The two ``EVENTS`` flops come from the RTL and stay on chain 4. Only
the order of the flops along a chain may change, so the order within each segment is the
layout's. The
chip must regenerate its test patterns for release 4.0's netlists, because release 3.1's patterns
follow release 3.1's order. Releases 6.0 and 6.1 each lay the top out anew, so the order of the
top's segments in chains 0 to 3 changes as well as chain 4, which grows to 176 flops in release 6.0
and 177 in release 6.1. The chip must regenerate its patterns for all five chains of release 6.1;
release 6.0's patterns would fail a good die.

The chains enter at the west end of the north edge and leave at its east end, except chain 4, which
enters and leaves at the west end of the north edge although it also holds the master port's flops
at the east end (section Pins by edge). Every flop is a scan flop except the two
of each reset synchronizer and the spare flops that stand unused, which are on no chain (section
Spare cells). The chains hold no lockup
latches, since no chain crosses a clock, and each hop between a slice and the top's segments is
timed in shift mode like any other (hold between registers +10.3 ps at FF in flat timing of the release 4.0 run, +9.3 ps in release 3.1). The
kit's scan flop has only an inverted output, so every stage inverts. A bit therefore leaves chains 0
to 2 and 4, which hold an odd number of flops, inverted, and chain 3, which holds an even number, as
it entered (chain 4 held 176 and did not invert in release 6.0).

One load of the core chains takes 5,796 shift cycles, about 58 us (release 3.1 run). A shift of a
pattern through every chain of both levels passes in the project's scan check (``make check-scan``)
on the routed netlists of the release 3.1 run, chain 4 at 77 flops, and of the release 6.1 run,
chain 4 at 177 flops, with the unused spare flops off the chains.

In functional mode ``scan_en`` is timed like a data input on ``clk``, and its cycle is split
between the chip, the top and the slices:

============================================= ======== =======================
Part of the ``scan_en`` path                  Budget   Release 3.1, 1.0 GHz
============================================= ======== =======================
chip, up to the cluster's ``scan_en`` pin     270 ps   300 ps
top, from the pin to the eight slices' pins   230 ps   200 ps
slice, its own enable tree                    400 ps   500 ps
============================================= ======== =======================

The chip's share is 30% of the period, like every scan port's. The top's share is short because
its route must reach all eight slices from the north centre. At 900 ps the chip's share shrinks to
270 ps and the top's route takes the 30 ps that this frees, so the slice's budget on ``scan_en``
stays 500 ps and the slice's own tree gives up the 100 ps that the cycle loses. The chip must
deliver ``scan_en`` within its 270 ps.

Power
-----

The cluster has one supply, ``VDD`` and ``VSS`` at a nominal 0.7 V, and the chip connects its
bumps or grid to the M9 stripes (section Pins by edge). Inside the cluster the static IR drop stays
within 2% per rail (14 mV) from those pins to every cell. The two levels' drops add, and the split
was locked at the RTL freeze:

=============== ============== ====================================================================
Level           Drop limit     Path
=============== ============== ====================================================================
top             1.7%, 11.9 mV  from the M9 pins through the mesh and the M6 and M7 straps to the
                               slices' M5 pins and the strip rails
slice           0.3%, 2.1 mV   from its M5 pins to its cells and SRAM pins
both added      2%, 14 mV
=============== ============== ====================================================================

The chip's own drop up to the pins comes on top of that and is not part of the cluster's budget.

From release 5.1 the top's sign-off feeds its drop analysis at the cluster's bump map, the hand-off
view ``eq_cluster/eq_cluster.bumps.csv``. The map has 16 um bumps in ten columns at the die's width
divided by ten (42.449 um), centred, so from x = 21.225 um to 403.269 um, and four rows 45 um
apart from y = 17.28 um, with ``VDD`` and ``VSS`` alternating in both directions, so each net has
20 bumps. Each bump feeds the two or three M9 stripes of its net beneath it, at four points on each
stripe (176 points a net).

========================== ====================================================================
Bump map                   Value
========================== ====================================================================
bump                       16 um, its centre given in the map from the die's south-west corner
columns                    10, x = 21.225 + 42.449 j um (j = 0 to 9)
rows                       4, y = 17.28 + 45 r um (r = 0 to 3)
net                        ``VDD`` where j + r is even, ``VSS`` otherwise
joined to                  every M9 stripe of the bump's net that lies under it (2 or 3)
========================== ====================================================================

Clusters abut at the die's width, so their maps join into one uniform grid of 42.449 um across
the lane, and column j of cluster k is the lane's column 10 k + j. Ten is even, so the nets keep
their checkerboard across every seam. The lane's bumps over the clusters are the clusters' maps
side by side, and the map is the part's condition: the top's drop figures hold when each bump
stands where the map puts it, carries the map's net and is joined to the M9 stripes of that net
under it. A chip whose bumps stand otherwise over the cluster must run the top's drop analysis
again on its own sites.

Release 5.0 assumed ten columns on a 45 um pitch centred on the die, from x = 9.75 um. That plan
cannot continue into the next cluster, whose first column would stand 19.49 um from the last one,
and releases 1.0 to 4.0 anchored the same grid at (22, 22) um on their 448.69 um die. A uniform
45 um grid across the lane is no substitute, because it meets cluster k at an x phase of
k x 19.494 um modulo 45 um, and its nets repeat every 90 um. For the chip's information we ran the
top's drop under such a grid with the map's rows at 20 phases 4.5 um apart over 90 um, once with a
bump that lies partly on the die feeding the stripes under its part there, and once with whole
bumps alone. The phase is the x of an even column of the chip's grid from the die's west edge.
The sweep ran on release 5.0's layout, which release 5.1 kept (runs, release 5.1), and was not run
again for releases 6.0 and 6.1, whose die, grid, straps and slices are the same and whose top cells
differ only in the north strip's AXI logic:

=========================== ================ ================ ========================================
Uniform 45 um grid          Worst ``VDD``    Worst ``VSS``    Where
=========================== ================ ================ ========================================
partial bumps feed          1.53% at phase   1.58% at phase   slice 7, x = 396.6 um (``VDD``) and
                            27.0 um          67.5 um          397.0 um (``VSS``), on the centre row
whole bumps only            1.82% at phase   1.71% at phase   the same
                            13.5 um          63.0 um
best phase, partial bumps   1.30% at 4.5 um  1.32% at 58.5 um
the cluster's bump map      1.31%            1.30%            slice 0 (``VDD``) and slice 4 (``VSS``)
                                                              on the centre row
=========================== ================ ================ ========================================

Every worst point of the grid lies at the east end of the slice row, in slice 7, at phases where
the grid's last whole column stands well short of the east edge (at 13.5 um the ninth and last
whole column is at 373.5 um). With the parts of edge bumps joined to the stripes under them the
grid stays within 1.7% at every phase, and with whole bumps alone it passes 1.7% at three
phases, on ``VDD`` at 13.5 and 58.5 um and on ``VSS`` at 63.0 um. The two net patterns differ by up to 0.1 points at the same
geometry (for example 1.48% and 1.58% on ``VSS`` at 22.5 and 67.5 um), which is why the sweep
covers 90 um. The bump map gives 1.31% and 1.30%, 0.2 to 0.5 points under the grid's worst, and
is the reason the cluster brings its own map.

Every analysis counts 1.67 mW for each SRAM at 900 ps (1.5 mW at 1.0 GHz, scaled with the clock),
which is 5.0 mW per slice and 40 mW per cluster. The SRAM has a typical view only, so this is the
specification's figure and not a measurement, and every power and drop figure that includes it is
an estimate. The figures below are release 6.1's (runs, release 6.1), from the slice of release
5.0 and the top laid out anew; releases 6.0 and 5.1 gave the same to 0.1 mW and 0.01 points.

========================================= =========== ============================================
Figure                                    Value       Run
========================================= =========== ============================================
power of one slice under the workload     22.3 mW,    release 6.1 run, the slice's sign-off
                                          estimate
power of the cluster under the workload   184.2 mW,   release 6.1 run, the top's sign-off with
                                          estimate    each slice at 22.3 mW
mean current per bump of either net       13.2 mA,    from the cluster's 184.2 mW at 0.7 V, shared
                                          estimate    evenly by 20 bumps
========================================= =========== ============================================

A lane of four clusters then draws about 0.74 W and the chip's sixteen clusters about 2.9 W. The
worst current of a single bump was not measured.

The power grid record (runs, the top's power grid sized for the workload) derives the grid and
gives the trials.

============= ====== ================ ================ =============================================
Level         Limit  VDD              VSS              Run
============= ====== ================ ================ =============================================
slice         0.3%   0.08%, 0.6 mV    0.14%, 1.0 mV    the slice's sign-off, estimate
top           1.7%   1.31%, 9.2 mV    1.30%, 9.1 mV    the top's sign-off at the bump map, with each
                                                       slice at 22.3 mW on its abstract, estimate
both added    2%     1.40%            1.44%            ``make check-targets`` on those two runs
============= ====== ================ ================ =============================================

The top's worst drop lies at the slices' supply pins on the centre row, at slice 0 for ``VDD``
and slice 4 for ``VSS``, half way between two rows of bumps. The analysis sinks each slice's
current at its centre height on every supply pin, so the top's grid runs an M6 pair along that
height (Luganville-EQ specification, section Power and IR drop).

Inside each slice the M5 straps land on the SRAMs' M4 supply pins with two cuts each, 1,680
landings per slice. The grid generator draws each landing as tall as the pin (0.096 um), and the
DRC deck forbids an M4 shape that tall on its own (M4.W.3). Where the SRAM's pins are drawn the pin
covers it, but a DRC of the chip sees a hardened slice without its SRAMs' pins. The slice therefore
trims each landing to 0.216 x 0.094 um, 1 nm inside the pin's edges, right after its grid is built
(``flow/eq_slice/landings.tcl``), with the same cuts and straps. No landing on the 24 nm grid fits
two cuts inside the pin, so these landings are the one place where the slice's M4 leaves that grid,
which the deck does not check.

Spare cells
-----------

Both levels carry groups of spare cells for a fix in metal alone, added on each level's routed
database after its last stage. Their mix, their places and their reach are derived in
Luganville-EQ specification, section Spare cells. Every spare and tie cell is named
``spare_gNN_*`` (group NN), each input is tied through the group's ``TIEHIx1`` or ``TIELOx1``
(NAND2 inputs high, all others low) and each output is open.

============ ====== ================================================ ========================
Level        Groups Per group                                        Cells
============ ====== ================================================ ========================
``eq_slice`` 16     2 INVx1, 2 BUFx2, 2 NAND2xp33, 2 NOR2xp33,        256 spares, 32 tie cells
                    AOI21xp33, OAI21xp33, 2 AO22x1, XOR2xp5,
                    XNOR2xp5, 2 SDFHx1
top          16     2 INVx1, 2 BUFx2, 2 NAND2x1, 2 NOR2x1, AOI21x1,   304 spares, 32 tie cells
                    OAI21x1, 4 AO22x1, XOR2x2, XNOR2x2, 3 SDFHx1
============ ====== ================================================ ========================

All cells are RVT. In the slice the groups cover the whole standard-cell area. At the top four
groups stand at the AXI slave and configuration registers at the west end of the north strip,
one each at the update controller and the funnel, four along the output registers in the north
strip, four along the sample registers in the south strip, one in the channel between slices 2
and 3 beside the core reset synchronizer and one by the stations of slice 7. Every register lies
within the reach R of a complete group (64.5 um in the slice, 68.8 um at the top), and ``make
spare-report`` gives each group's place and the registers' distances.

.. image:: images/eq_slice_spares.png
   :alt: The slice with its spare groups marked

.. image:: images/eq_cluster_spares.png
   :alt: The top with its spare groups marked

A spare is taken into use as ECO 2 took them:

* Its inputs are taken off the tie net (the tie cell stays, with the group's other spares on it)
  and wired to the nets of the fix, and its output to the loads. The spare keeps its name, since
  a metal-only change adds, removes and renames no cell. The ECO's table of spares in use
  (release 3.1's ``eco/eco2_delta.tsv``, given to the checks as ``SPARE_USED_eq_cluster``) tells the project's
  checks that these are functional cells, and the spare report judges each group against the mix
  less the cells taken from it.
* A flop takes its clock from an ungated leaf net of its clock's tree within reach, one more sink
  on a net that the tree builder sized, and loads or holds its value through gates on D, since
  there is no spare clock gate and no flop with an enable. It is stitched into the chain of its
  clock in metal: SI from the QN of the flop before it on the chain, its QN to the SI of the flop
  after it, and SE on its neighbours' scan enable net. The chain grows by one flop, and its
  inversion from ``scan_in`` to ``scan_out`` flips with each flop added.
* The changed nets are routed with every other wire held, as the spare stage routes its tie nets,
  so that the change stays in the nets that it names.

In release 4.0 every spare of both levels is unused: the top's 304 and the slice's 256 stand in
16 complete groups each, and the farthest register is 62.7 um (top) and 20.3 um (slice) from a
group. ECO 2 (release 3.1) took 20 gates and 2 flops of release 3.0's top at the west end of the
north strip for ``EVENTS.BLOCK_DONE``; Luganville-EQ specification, section ECO 2: block-done
flag, maps each onto its spare. That top kept 282 unused spares of its 304:

===== ============================================= ======== =========
Group Spares taken                                  Left     Complete
===== ============================================= ======== =========
g01   2 NAND2x1, NOR2x1                             16 of 19 yes
g02   AO22x1, NAND2x1, OAI21x1                      16 of 19 yes
g03   4 AO22x1, 2 NAND2x1, NOR2x1                   12 of 19 yes
g04   2 SDFHx1                                      17 of 19 yes
g05   2 BUFx2, 2 NAND2x1, XNOR2x2                   14 of 19 yes
g07   AO22x1, NAND2x1                               17 of 19 yes
===== ============================================= ======== =========

.. image:: images/eq_cluster_eco2.png
   :alt: The west end of the north strip after ECO 2, with the spares in use and the changed nets highlighted

Chain 4 then held 77 flops, as it does in release 4.0 with the ``EVENTS`` flops from the RTL.
Release 3.1 is rebuilt from its own commit (ced4ee4), ECO 2 included.

A metal-only change of the slice may alter M1 to M5 and the vias V1 to V4 between them, and of
the top M1 to M7 and V1 to V6. V0 and every layer below it belong to the cells, and the top's M8
and M9 (with V7 and V8) hold its supply mesh. ``make check-metal-only METAL_REFERENCE=COMMIT``
compares a build with the layouts of a reference commit, release 5.0 (83aa5ef) by default: the
sign-off's frozen check keeps every cell of each level in its place with its base layers, and the
pins and outline, and a GDS XOR of each level must find every layer but M1 to M9 and V1 to V9
equal. The current side of each level is a setting (``METAL_CURRENT_DEF_eq_cluster`` and
``METAL_CURRENT_GDS_eq_cluster``, the same for ``eq_slice``), so that the check reads ECO 2's top
from ``build/eq_cluster_eco2/final`` and the slice from its final stage. The changed logic is left
to the ECO's own sign-off, whose frozen check keeps the netlist and the clock tree apart from the
cells of the delta, and to its equivalence check.

SLVT share
----------

The slice may use SLVT, LVT and RVT cells and the top only LVT and RVT, so every SLVT cell of the
cluster stands in a slice. In the release 3.0 run 2.1% of the 141,806 placed cells of
both levels, spare cells included, were SLVT (``make check-targets``), against a limit of 28% for
each level and for the cluster. That is 2.3% of each slice's cells. The slice's clock cells are
all RVT (runs, eq_slice to GDS and sign-off), and the top's hold ECO used LVT cells. Release 4.0
keeps the limit of 28%, and its clock tree cells and clock gates all use one threshold.

Open items
----------

These need the chip's decision or confirmation:

* Release 6.0 closes the item on AXI of release 5.1, whose 108 west pins faced the neighbour in a
  lane: each cluster now passes configuration east (section Configuration through the lane), and
  ``make check-seam-drawn`` finds every west pin touching its partner on the neighbour's east edge.
  What remains is the chip's: its AXI interconnect must reach the first cluster's west edge, tie
  the last cluster's ``m_axi`` inputs low, keep the lane's ``axi_clk`` at the seam within 280 ps
  early and 180 ps late (``clk``'s window and the 40 ps rule), and accept that one lane's
  configuration is serialized at its first cluster, with a coefficient access during an update
  holding the lane for up to about 2,520 ``clk`` cycles.
* The top's drop is signed off at the cluster's bump map (section Power), which the chip's bump
  plan must keep over each cluster: ten columns at 42.449 um and four rows at 45 um, each bump
  joined to the M9 stripes of its net under it, and the current that a bump may carry must be
  confirmed. A uniform 45 um grid across the lane meets each cluster at another phase; at its worst
  phase the top's drop is 1.53% (``VDD``) and 1.58% (``VSS``) with edge bumps joined to the
  stripes under their part on the die, and 1.82% and 1.71% with whole bumps alone, against 1.7%
  (runs, release 5.1). Such a grid needs the chip's own drop analysis.
* The lane's clock must reach each cluster 0 to 200 ps before its western neighbour (section The
  seam between clusters). The wrap-around register, its route and its clock must be planned at the
  lane level, and the route must cover at least 1.70 mm in about 880 ps at SS (1.79 mm with
  release 4.0; section Wrap-around
  of the overlap).
* The top's Liberty views hold the constraints' 5% derates in their setup and hold arcs but not in
  their clock-to-output arcs (section Seam as timed). A chip that times the cluster on them must
  derate the cluster's cell delays by 5% (1.05 late, 0.95 early) to count the derates once.
* The shift timing takes ``axi_clk`` at 10 ns like ``clk``, with aligned edges. The chip must
  decide how its clock generator gives ``axi_clk`` this test clock, for example by bypassing the
  divider during test.
* The chip must deliver ``scan_en`` within its 270 ps budget (section Scan).
* The chip must regenerate its scan patterns for release 6.1's netlists, for all five chains: the
  top is laid out anew, so the order of every chain changes, and chain 4 holds 177 flops (section
  Scan).

This is the cluster's own:

* The tightest paths of the design are at the overlap ports, which is why each cluster keeps its
  350 ps of the seam at 900 ps. Timed flat across both levels at 1.0 GHz, ``overlap_out`` had
  +1.2 ps of hold at FF, and ``overlap_in`` into the west registers of the south strip
  (``u_samples.west_word``) +1.0 ps of setup at SS and +10.5 ps of hold at FF (release 3.1 run;
  +1.3, +2.2 and +10.6 ps in release 3.0, and +5.0, +0.4 and +11.0 ps in release 2.1, before the
  reference register of the budgets changed, section The seam between clusters). The
  ``overlap_in`` path carries an input buffer and hold padding for the -50 ps minimum input delay,
  and the final ECO trades that padding for setup, by LVT buffers, until the top's own hold at FF
  is down to its margin. Since release 2.0 the west registers' clock leaf arrives 6.0 ps (SS) and
  14.1 ps (FF) before the reference. A later leaf would not help: it gives setup at SS what it
  delays there, but takes about half of that from hold at FF, and padding that buys hold back
  costs about 2.3 times as much at SS. A trial with the leaf 33 ps later left the path 10 ps short
  of setup (runs, power recovery). The flat hold of about 11 ps is there because flat timing
  counts from a reference 5 to 8 ps later than the top's own, and the top's own sign-off does not
  let it be spent.
