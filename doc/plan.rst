Luganville-EQ specification
===========================

Luganville-EQ is one equalizer cluster of a direct-detection optical receiver. Every clock it takes
eight consecutive 6-bit samples on each of four Stokes channels and returns eight 8-bit equalized
samples per channel, 32 samples per clock. The clock runs at 900 ps (1.11 GHz), so a cluster
handles 35.6 GS/s and each channel 8.89 GBd. Each output is a three-tap 4x4 FIR of the
inputs plus weighted zero-lag cross-products between channels (second-order Volterra terms). A PAM4
slicer forms the error, and block LMS adapts the coefficients in blocks of 128 snapshots. The top
``eq_cluster`` holds eight copies of the partition ``eq_slice``, one per time step. The kit is
ASAP7 and the flow is OpenROAD-flow-scripts with our own Tcl hooks.

The ports and registers are in the interface page. This page gives the function, the pipeline,
the update, the clocking and the floorplan.

Function
--------

Number formats
~~~~~~~~~~~~~~

============================== ====== ===================================================================
Quantity                       Bits   Meaning
============================== ====== ===================================================================
sample x                       6      integer from -32 to 31
tap h, cross weight w          6      integer from -32 to 31, value h / 16
cross feature p                7      (x_a * x_b) >>> 5, from -31 to 32
sum s                          16     sum of the FIR and cross products, before scaling
output y                       8      sat8((s + 2) >>> 2)
PAM4 level d                   8      -96, -32, 32 or 96
error e                        8      y - d, from -32 to 31
coefficient C                  32     tap = sat6((C + 2^25) >>> 26), computed on 33 bits
partial gradient g             19     sum over the 128 snapshots of e x feature, per slice
gradient sum G                 22     sum of the eight partial gradients
step                           32     sat32(G << MU)
============================== ====== ===================================================================

``>>>`` is an arithmetic shift right (rounding toward minus infinity), and sat8, sat6 and sat32
clamp to the range of that many bits. A unit tap is h = 16, so a unit main tap on each channel's
own input gives y = 4 x.

Forward path
~~~~~~~~~~~~

Slice k receives the window x_c[k], x_c[k-1], x_c[k-2] for the four channels c. The features of
the window are numbered f = 0 to 11 + ``NUM_CROSS``:

* f = 4t + j for t = 0, 1, 2 and j = 0 to 3 is the sample x_j[k-t];
* f = 12 + m is the cross feature p_m = (x_a[k-1] * x_b[k-1]) >>> 5 of the m-th pair (a, b) in
  the order (0,1), (2,3), (0,2), (1,3), (0,3), (1,2).

The cross-products use the samples of the middle tap. The default main tap is the middle one, so
output step k carries the symbol x[k-1], and the beat interference of that symbol is cancelled in
the output that carries it.

Coefficient c = 4f + i weights feature f into output channel i, so a slice has
4 x (12 + ``NUM_CROSS``) coefficients (72 at ``NUM_CROSS`` = 6). With h_c the tap of coefficient c,

  s_i = sum over f of h_(4f+i) x feature_f,   y_i = sat8((s_i + 2) >>> 2).

The slicer picks d = -96 for y < -64, -32 for -64 <= y < 0, 32 for 0 <= y < 64, and 96 for
y >= 64. The error is e_i = y_i - d_i.

Defaults
~~~~~~~~

The default coefficient is 2^30 (tap 16) for c = 16 + 5i, i = 0 to 3, which is the middle tap of
each channel's own input, and 0 for every other coefficient. The taps reset to the taps of these
defaults.

Update
~~~~~~

One block has four phases, driven by the update controller in the top. All slices act in the same
cycle.

1. Capture. Every S-th cycle each slice writes snapshot a = 0 to 127: its window and the four
   errors that this window produced. Snapshot a holds the sample word that entered the cluster
   S x a cycles after the word of snapshot 0. A block started from idle takes as snapshot 0 the
   word on ``sample_in`` in the cycle that begins at the ``axi_clk`` edge that takes the ``CTRL``
   write setting ADAPT_EN. A block that follows another takes its snapshot 0 T cycles, at the
   earlier block's stride, after the earlier one's.
2. Gradient. For each feature f and output i the slice forms g_(4f+i) = sum over a of
   e_i[a] x feature_f[a] on 19 bits, and writes it beside coefficient 4f + i. The phase takes
   ``GRADIENT_CYCLES`` = 128 x (12 + ``NUM_CROSS``) + 16 cycles.
3. Funnel. For each coefficient in index order, the slices send g on ``grad_out``; the top adds
   the eight values (G, 22 bits) and forms step = sat32(G << MU). From release 1.1 the top also
   keeps the largest \|G\| of the block's steps, which ``GRAD_PEAK`` shows once the block completes.
4. Apply. Each slice writes C' = sat32(C - step) and refreshes the tap. Funnel reads and apply
   writes alternate on a two-cycle beat.

A block takes T = 128 S + 128 (12 + ``NUM_CROSS``) + F cycles, with F the funnel, apply and fill.
Its measured values are in the section Update interval.

The snapshot's window is delayed inside the slice to meet its errors, which leave the pipeline four
cycles after the window register. With ADAPT_EN set, blocks run back to back. The stride and MU
are taken at the start of a block.

Pipeline and latency
--------------------

==== =================================================================== =======================
Edge Stage                                                               Where
==== =================================================================== =======================
1    sample register, overlap register for steps 6 and 7                 top, south strip
2    alignment register, west register for ``overlap_in``                top, south strip
3    window register                                                     slice, south edge
4    6x6 products and cross features                                     slice
5    weighted cross terms, partial sums                                  slice
6    output sum s                                                        slice
7    rounding, saturation, slicer and error; slice output register       slice, north edge
8    output register                                                     top, north strip
==== =================================================================== =======================

``eq_out`` follows ``sample_in`` by 8 cycles, 7.2 ns at 900 ps (limit 13 cycles), and
``overlap_out`` by exactly one.

Clocking and resets
-------------------

``clk`` has a period of 900 ps (1.11 GHz). ``axi_clk`` is ``clk`` divided by two in the chip's
clock generator, 1.8 ns (555.6 MHz), and arrives within 40 ps of its aligned ``clk`` edge. Scan
shift runs both clocks at 100 MHz. Release 3.1 ran ``clk`` at 1.0 GHz and ``axi_clk`` at 2.0 ns.

Both clocks are timed together. The AXI domain holds a phase register that toggles on every
``axi_clk`` edge. The core samples it every cycle, and so knows which of its edges is aligned with
the next ``axi_clk`` edge.

* A request from the AXI domain is held for one ``axi_clk`` cycle, which spans two core cycles. The
  core takes it only in the first of the two, so exactly once.
* An answer from the core carries the request's two-bit tag and is held until an aligned edge has
  taken it. The AXI domain takes an answer only when its tag matches the outstanding request.

Each reset has a synchronizer of two asynchronous-reset flops in its own domain, off the scan
chains. Its output passes two ordinary flops in each domain that uses it, and only those drive
synchronous resets, clock-gate enables and the port's ready terms, so that assertion is
synchronous everywhere. The AXI valid and ready outputs are also forced low by the AXI
synchronizer's output directly, so they fall as soon as ``axi_rst_n`` does. The core reset reaches
the AXI domain and the AXI reset reaches the core through such registers. Every clock gate's
enable is ORed with its domain's reset.

Floorplan
---------

The eight slices stand in one row in the order of their time steps, slice 0 at the west end and
slice 7 at the east end, all in the same orientation (R0). Every bus then runs along the data
flow. Samples rise from the south pins under their own slice, windows travel sideways in the south
strip by at most two slices, outputs go straight up to the north strip and its pins, and the
overlap runs along the south strip to the east edge.

Slice outline
~~~~~~~~~~~~~

The outline is derived from the first synthesis of ``eq_slice`` at ``NUM_CROSS`` = 6, which gave
14,664 cells of 2,123 um2 with 2,675 flops. The layout swaps every flop for a scan flop, which adds
195 um2, and the three SRAMs (16.72 x 21.6 um each) take 1,084 um2. At the starting utilization
of 52% these 3,402 um2 need a core of 6,542 um2.

============== ================================================= ==================
Dimension      Sum                                               Value
============== ================================================= ==================
core width     chosen for the die's ratio, below                 43.2 um
core height    6,542 um2 / 43.2 um = 151.4 um, rounded up to     153.36 um
               whole steps of 2.16 um (eight rows)
utilization    3,402 um2 / (43.2 x 153.36 um)                    51.3%
slice die      core and a margin of 1.08 um on every side        45.36 x 155.52 um
============== ================================================= ==================

The width was chosen so that the cluster's die comes out 2.5 to 1 (section Channels, strips and
die). A narrower slice is taller and lowers the ratio, and a wider one raises it. Every SRAM has a
keep-out of 2.16 um on every side.

Inside the slice the datapath runs from south to north. The window register stands at the south
edge and the product array fills the south half, with every tap flop (432 at ``NUM_CROSS`` = 6)
placed beside its multiplier. The adder trees and the rounding and slicer stage follow, and the slice output
registers stand at the north edge. The three SRAMs form a column on the west edge of the north
half. Their pins are all on M4 on one long side (the west side in the kit's own orientation), so
the macros are placed mirrored (MY) and their pins face east, toward the update engine that fills
the rest of the north half.

Channels, strips and die
~~~~~~~~~~~~~~~~~~~~~~~~

Release 5.0's die is 424.49 x 169.56 um (71,977 um2, 2.50 to 1), and section Release 5.0: area
recovery at the top derives it. The slices stand on a pitch of 52.272 um, which is the slice's
45.36 um and a channel of 6.91 um (limit 12 um) on whole sites of 0.432 um, as the project's
targets check (``make check-targets``) measures them in the routed top. No bus feeds through a
slice, so the channels hold repeaters of the strip buses and of the routes over the slices, the
overflow of the strips' register rows at their ends, and the vertical clock and scan routes
between the two strips.

The south strip is 4.32 um tall. It holds the sample, alignment, west and overlap registers, about
480 flops, with the overlap register at the south-east corner beside the east pins. The north
strip is 9.72 um tall. It holds the output registers, a station above each slice for the
gradient, broadcast and control buses, the adder tree and update controller at the centre, and
the AXI slave with the configuration registers at the west end.

============== ==================================================== =============
Dimension      Sum                                                  Value
============== ==================================================== =============
die width      8.21 um + 7 x 52.272 um + 45.36 um + 5 um, rounded   424.49 um
               up to 0.054 um
die height     4.32 um + 155.52 um + 9.72 um, on whole rows of      169.56 um
               0.27 um
aspect ratio   424.49 / 169.56                                      2.50 to 1
============== ==================================================== =============

The west end (8 um, placed on the site grid at 8.21 um) and the east end (5 um) hold the edge
pins and their keep-out. The ratio stays within 2.45 to 2.55 to 1.

Releases 1.0 to 4.0 had strips of 10.8 um (south) and 12 um (north), the first estimates, channels
of 10.37 um on a pitch of 55.73 um, and a die of 448.69 x 178.47 um (80,077 um2, 2.51 to 1).

Pins by edge
~~~~~~~~~~~~

Pins of ``eq_cluster``:

====== ============================================ ===== ============================================
Edge   Ports                                        Pins  Placement
====== ============================================ ===== ============================================
south  ``sample_in``                                192   24 pins of time step k under slice k
south  ``axi_clk``, ``clk``, ``rst_n``              3     centre
north  ``eq_out``                                   256   32 pins of time step k above slice k
north  ``scan_in[4:0]``, ``scan_out[4]``            6     west end
north  ``scan_en``                                  1     centre
north  ``scan_out[3:0]``                            4     east end
west   ``overlap_in``                               48    lower part
west   ``axi_rst_n``, ``s_axi_*``                   111   upper part
east   ``overlap_out``                              48    lower part
east   ``axi_rst_out_n``, ``m_axi_*``               111   upper part
====== ============================================ ===== ============================================

Bit i of ``overlap_out`` stands at the same height and on the same layer as bit i of
``overlap_in``, and each ``m_axi_*`` pin and ``axi_rst_out_n`` at those of its ``s_axi_*`` or
``axi_rst_n`` partner, so that abutted clusters connect without a route. Release 5.1 and before had
``axi_clk`` on the west edge and no east AXI pins (section Release 6.0: configuration through the
lane).

Pins of ``eq_slice``:

====== ============================================================ =====
Edge   Ports                                                        Pins
====== ============================================================ =====
south  ``window_in``                                                72
south  ``clk``, ``rst_n`` (centre)                                  2
north  ``slice_out``, ``grad_out``, ``grad_valid``                  65
north  ``bcast_in``, ``ctl_in``                                     50
north  ``scan_en``, ``scan_in``, ``scan_out``                       9
====== ============================================================ =====

The slice has no pins on its east and west edges.

Bus plan
--------

Every top-level bus starts and ends at registers and runs in a strip or over the slices. None
feeds through a slice, so the eight copies of the slice carry no top-level wire.

.. list-table::
   :header-rows: 1
   :widths: 10 12 22 10 18 7 7 7 7

   * - Bus
     - Width
     - Stations
     - Layers
     - Route
     - Feedthroughs
     - Setup SS (ps)
     - Hold FF (ps)
     - Slew SS (ps)
   * - windows
     - 8 x 72, from 240 register bits
     - 2 (alignment or west register, slice window register)
     - M2, M3, M4, M6
     - south strip, over the slices on M6, channels
     - 0
     - 205.7
     - 26.3
     - 157.3
   * - outputs
     - 8 x 32
     - 2 (slice output register, top output register)
     - M2, M3, M4, M5, M6, M7
     - north into the north strip, over the slices
     - 0
     - 134.3
     - 14.7
     - 153.8
   * - overlap in
     - 48
     - 1 (west register)
     - M2, M3, M4, M5, M6, M7
     - west end, south strip, over the slices
     - 0
     - 22.3
     - 0.7
     - 43.4
   * - overlap out
     - 48
     - 1 (overlap register)
     - M2, M3, M4, M5, M6, M7
     - south strip from the step 6 and 7 pins, over the slices, channels, east end
     - 0
     - 0.3
     - 12.2
     - 133.6
   * - gradient fan-in
     - 8 x 33
     - 2 to 3 (slice port register, station above the slice, station at the adder for the 19 bits of the partial gradient)
     - M2, M4, M6, M7
     - north strip on M6 and M7, over the slices, channels
     - 0
     - 118.2
     - 14.2
     - 201.8
   * - broadcast and control
     - 50 to every slice
     - 3 (register at the centre, station above each slice, slice port register)
     - M2, M3, M4, M6
     - north strip
     - 0
     - 168.3
     - 17.6
     - 187.9
   * - AXI and configuration
     - 110 pins at each edge, about 80 wires to the controller
     - 0 to 2 (slave registers at the west end, master port registers at the east end)
     - M2, M3, M4, M5, M6, M7
     - north strip, over the slices, east end, channels
     - 0
     - 14.0
     - 8.4
     - 201.0
   * - AXI forward
     - 87 wires, register to register: 52 eastward (request) and 35 westward (response)
     - 0 (slave registers to the master port's registers)
     - M2, M4, M6, M7
     - north strip, over the slices, channels
     - 0
     - 36.5
     - 14.2
     - 201.0
   * - samples
     - 192
     - 1 (sample register)
     - M2, M3, M4, M5
     - south strip
     - 0
     - 137.4
     - 20.2
     - 133.6
   * - clock
     - ``clk`` and ``axi_clk``
     - 0
     - M2, M3, M4, M5, M6, M7
     - north strip, south strip, channels, over the slices
     - 0
     - none
     - none
     - 120.7
   * - reset
     - ``rst_n``, ``axi_rst_n`` and ``axi_rst_out_n``, one to every slice
     - 2 to 6 (two synchronizer flops to ``axi_rst_out_n``; two synchronizer flops, two registered stages, the reset register below the slice, the slice's reset register)
     - M2, M3, M4, M5, M6, M7
     - north strip, south strip, channels, over the slices
     - 0
     - 32.7
     - 21.0
     - 136.8
   * - scan enable
     - 1 to every slice
     - 0
     - M2, M3, M4, M5, M6, M7
     - north strip, south strip, channels, over the slices
     - 0
     - 36.7
     - 23.5
     - 175.1
   * - scan chains
     - 4 through the slices, 1 in the top
     - 1 to 2 (a slice's first or last scan flop at each end)
     - M2, M3, M4, M5, M6
     - north strip, over the slices, channels
     - 0
     - 6189.7
     - 28.1
     - 160.2

The slack and slew columns are the worst of each bus in flat timing of the release 6.1 layout at
900 ps (``make check-buses``). They change with every layout and are compared with the run, not
judged. Against release 3.1 at 1.0 GHz the AXI bus lost about 37 ps, on the paths between the AXI
slave and the update controller, which are timed in one ``clk`` period.

The north strip is the crowded one. In release 4.0's routed top 166 wires ran along it at its
busiest cut, west of the centre, against 250 M4 and 187 M6 tracks in 12 um. Release 5.0 sizes it
at 9.72 um from its register rows and local wiring (section Release 5.0: area recovery at the top)
and gives its long runs, the gradient lanes and the wires between the AXI slave and the update
controller, the layers M6 and M7: they run on the strip's M6 and, where it fills, on M6 over the
slices, which hold about 2,400 M6 tracks each less the top's power straps (42% of the gradient's
wire and 26% of the AXI bus's in the release 6.1 run). The south strip carries at most about
62 wires past any channel (the window wires and the overlap) on 90 M4 and 67 M6 tracks in 4.32 um.

The longest gradient lane runs about 195 um, from the station above slice 0 or 7 to the station at
the adder. Buffered M6 costs about 1.7 ps per um at SS, so with 110 ps of clock-to-output and about
60 ps of setup and uncertainty the stage needs about 500 ps of its 900 ps cycle. The broadcast runs
the same distance the other way. The outgoing overlap runs from the step 6 and 7 pins to the overlap
register at the south-east corner, at most about 110 um, well inside the 450 ps that the
``sample_in`` budget leaves at 900 ps.

``rst_n`` reaches every slice from the reset register of its station, which the placer puts in
the strips, and enters at the slice's pin beside the clock pin on the south edge. ``scan_en`` and
the top's scan segments run mostly in the north strip.

The top is routed on M2 to M7 with no router marker, on 209.8 mm of wire in release 6.1's layout
(212.8 mm in release 6.0's, 153.3 mm in release 5.0's run, 152.6 mm in release 4.0's), 35% of it
on M6 (29% in release 5.0). The AXI crossing takes 40.5 mm of it, 60% on M6 and 16% on M7, and the
AXI ports' own wiring with their hold padding 44.4 mm. Over a slice the top's wires
use only M6 and M7, apart from the vias that land on the slice's M5 pins, and no slice copy carries
a top-level net. Besides the gradient lanes, parts of other buses cross the slices on M6: a
fifth of the AXI wiring on its way from the west end to the controller, a quarter of the overlap
inputs' wiring, and about a tenth of the window, overlap output and scan wiring where the router
takes a shorter path over the row than along the strip (release 5.0 run). The gradient lanes show two or three stations, because their upper bits and ``grad_valid``
reach the adder's multiplexer straight from the station above the slice.

The table was written again from the output of ``make check-buses`` on the routed top of release
6.1, and the check compares it with every new layout. A net belongs to a bus by the top ports, slice pins
and bus registers on it, together with the buffers and inverters between them. Layers and route
regions name every layer or region that carries more than 5% of the bus's wire, and the strips
hold the local wiring to the registers, so M2 and M3 appear beside the layers of the long runs.
Stations count the registers along the bus from each of its ports and slice pins, with the
slice's own port register. Slack and slew are the worst over the bus's nets in flat timing of
both extracted levels, setup at SS and hold at FF in functional mode, and for the scan chains in
shift mode. The clock carries no data path, so it has no slack. The ``overlap_in`` setup and the
``overlap_out`` hold are the port paths of section Port budgets.

Known risks
~~~~~~~~~~~

============================================ ========================================================
Risk                                         Measured answer (runs, top ECO with port margins)
============================================ ========================================================
576 window bits fanned out across the row    28.0 mm of wire, 83% in the south strip and 13% over
                                             the slices on M6; worst setup +388.8 ps at SS, worst
                                             slew 110.5 ps
bare-wire overlap path from the south pins   ``overlap_out``: 4.5 mm, one register, setup +19.8 ps
to the east edge                             and hold +3.8 ps in flat timing, slew 77.5 ps
432 tap flops feeding the product array      inside the slice: the slice's sign-off meets setup by
(``NUM_CROSS`` = 6)                          56.4 ps at SS, and flat timing between registers by
                                             24.4 ps
gradient funnel from eight slices into one   24.8 mm of wire, 95% in the north strip, two or three
adder and back                               stations; setup +186.9 ps (gradient) and +148.8 ps
                                             (broadcast) at SS, slew up to 145.0 ps
============================================ ========================================================

The answers were measured at 1.0 GHz.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers of its own level, not from the
clock pin. The clock skew between the two levels is therefore outside the budgets, and only flat
timing across both levels shows it.

The chip times the cluster flat, as one block with its slices inside, and balances its own clock
tree to the cluster's registers as a whole. The flat timing check therefore counts the port budgets
from the mean clock arrival over the registers of both levels, and this is the reference that the
chip's budgets mean. The top's own sign-off can only count from the mean of its own flops, which
lies a few ps earlier, because the slices' registers sit behind their own trees. When flat timing
was first closed at the ports, at 1.0 GHz, the flat reference lay 7.4 ps (SS) and 8.3 ps (FF) after
the top's own. A path from an input port then has that much less setup in the flat design, and a
path to an output port that much less hold, than the top's sign-off shows. The top's hold ECO gave
those paths margins of 12 ps (setup from the inputs) and 8 ps (hold to the outputs), so that both
views met (runs, flat timing closed at the ports).

The tables give the budgets at 900 ps. The last column of each gives release 3.1's value at
1.0 GHz.

Slice
~~~~~

One set of budgets holds in all eight positions. Every slice port is a register inside the slice,
so the slice needs one short stage at each port and the wire belongs to the top.

============================ === ================= ======= =============================== ===========
Port                         Dir Maximum delay     Minimum Register in the top             Release 3.1
============================ === ================= ======= =============================== ===========
``window_in``                in  600 ps            0 ps    alignment or west register      600 ps
``rst_n``                    in  450 ps            0 ps    reset register beside the slice 500 ps
``bcast_in``, ``ctl_in``     in  450 ps            0 ps    station above the slice         500 ps
``slice_out``                out 450 ps            0 ps    output register above the slice 500 ps
``grad_out``, ``grad_valid`` out 450 ps            0 ps    station above the slice         500 ps
``scan_en``                  in  500 ps            0 ps    ``scan_en`` port of the top     500 ps
``scan_in``                  in  30% of the period 0 ps    scan segment of the top         30%
``scan_out``                 out 30% of the period 0 ps    scan segment of the top         30%
============================ === ================= ======= =============================== ===========

The window budget is the one with wire in it. The longest window net runs from the alignment
register under slice k - 2 to the south pins of slice k, across slice k - 1 and two channels. At a
pitch of 55.73 um that is two pitches and the climb into the slice, about 115 um. Slices 0 and 1
take their older samples from the west register at the west end, which is nearer. At SS the
register's clock-to-output is about 110 ps, and 115 um of M4 buffered about every 40 um costs
three stages of about 70 ps. The top needs about 320 ps, or 340 ps with the 5% derate. That time
is wire and does not shrink with the clock, so the top keeps its 600 ps, which leave it about
260 ps for detours and for the third branch of each sample net. The 100 ps that the cycle loses
come out of the slice's share. Its window register stands at the south edge, and the slice keeps
300 ps (400 ps at 1.0 GHz), less the 30 ps uncertainty, for an input buffer and the register's
setup.

The other inputs come from registers beside or above the slice, at most about 30 um away, and the
top needs only its clock-to-output and one buffer, about 200 ps. The cycle is split evenly between
the two sides, as at 1.0 GHz, which gives 450 ps. The outputs are the same case seen from the
slice. Its output registers stand at the north edge, so about 200 ps of clock-to-output and buffer
fits well inside the 420 ps that a 450 ps output delay leaves after uncertainty.

``scan_en`` has no register in the top. The top's ``scan_en`` port takes 30% of the period, 270 ps,
and its route must reach all eight slices from the north centre, for which the top keeps 230 ps.
The slice's budget is the sum of the two, 500 ps, and the slice keeps the other 400 ps for its own
enable tree. At 1.0 GHz the port took 300 ps, the route 200 ps and the slice 500 ps.

All minimum delays are 0 ps, so each side must be hold-safe on its own. In functional mode
``scan_in`` and ``scan_out`` take 30% of the 900 ps period (270 ps), and in shift mode every port
of the slice takes 30% of the 10 ns period.

Top
~~~

The top's budgets are the specification's targets at its edges. The converter front end
(``sample_in``, 450 ps), the FEC (``eq_out``, 400 ps) and the AXI interconnect (1,000 ps each way)
keep their budgets in picoseconds at 900 ps. The time that the faster clock takes therefore comes
out of the room that each budget leaves for the top's own register and wiring: 100 ps at the south
and north edges and 200 ps at the AXI port, whose cycle is now 1.8 ns.

============================ ========= ================== ======= ============ ====================
Port                         Clock     Maximum delay      Minimum Room inside  Release 3.1, maximum
                                                                               and room
============================ ========= ================== ======= ============ ====================
``sample_in``                clk       in 450 ps          0 ps    450 ps       450 ps, 550 ps
``eq_out``                   clk       out 400 ps         0 ps    500 ps       400 ps, 600 ps
``overlap_in``               clk       in 550 ps          -50 ps  350 ps       650 ps, 350 ps
``overlap_out``              clk       out 550 ps         -50 ps  350 ps       650 ps, 350 ps
``s_axi_*`` inputs           axi_clk   in 1,000 ps        0 ps    800 ps       1,000 ps, 1,000 ps
``s_axi_*`` outputs          axi_clk   out 1,000 ps       -100 ps 800 ps       1,000 ps, 1,000 ps
``m_axi_*`` inputs           axi_clk   in 1,000 ps        -180 ps 800 ps       none
``m_axi_*`` outputs          axi_clk   out 1,080 ps       -180 ps 720 ps       none
``scan_*``                   both      30% of the period  0 ps                 30%
============================ ========= ================== ======= ============ ====================

At the seam between two abutted clusters each cluster keeps its 350 ps, because the overlap paths
have no time to give. Each carries a hold window for the -50 ps minimum delay, and holding a
window at FF costs about 2.3 times its delay at SS. Release 3.1 closed both paths with about 1 ps
to spare in flat timing: ``overlap_in`` had +1.0 ps of setup at SS behind five hold buffers of
about 230 ps in all, and ``overlap_out`` +1.2 ps of hold at FF. The 100 ps therefore come out of
the lane's allowance for clock skew at the seam, which is held to 200 ps of the 900 ps cycle
(300 ps of 1,000 ps in release 3.1), with the 100 ps of the other sign still tolerated. Both
overlap budgets are 550 ps with a minimum of -50 ps. The integration notes derive the lane's
conditions (Luganville-EQ integration notes, section The seam between clusters).

The AXI minima and the ``m_axi`` port come with release 6.0, which derives them from the lane's
skew window (section Release 6.0: configuration through the lane).

``rst_n`` and ``axi_rst_n`` are asynchronous and reach only their synchronizers, and
``axi_rst_out_n`` is bounded by one ``axi_clk`` period from its synchronizer. The scan ports take
30% of the period of their clock in functional mode, 270 ps on ``clk`` and 540 ps for chain 4 on
``axi_clk``, and 30% of the 10 ns period in shift mode.

Release 4.0: the 900 ps grade
-----------------------------

Release 4.0 is the 900 ps speed grade of the cluster. Both levels are laid out anew for ``clk`` at
900 ps, and the result is a drop-in for release 3.1. It keeps the outline of both levels (slice
45.36 x 155.52 um, top 448.69 x 178.47 um), every port and pin, and the behaviour at every port in
every cycle of functional mode. Its budgets are those of section Port budgets. Release 3.1 stays
the 1.0 GHz part and is rebuilt from its own commit (ced4ee4).

The RTL adds, removes and retimes no register of release 3.1. ECO 2's ``EVENTS`` register
(``0x01C``, ``BLOCK_DONE``), which release 3.1 made in metal from spare cells, is part of the RTL
and is laid out with the rest of the top, and the equivalence checker proves the RTL against
release 3.1 register by register.

The scan chains keep their count, clocks and lengths. Each slice has four chains of 667 flops, and
the cluster's chains hold 5,795 flops (chains 0 to 2), 5,796 (chain 3) and 77 on ``axi_clk`` with
the ``EVENTS`` flops (chain 4). Only the order of the flops along a chain may change, so the chip
regenerates its test patterns for the new netlists.

The goals for logic power become energies per clock, ``(power_mw - macro_power_mw) * period_ns``,
with the SRAMs at the 1.67 mW of section Power and IR drop. The limits are release 3.1's energies
plus 10%.

=========================== ============== ========================
Logic energy per clock      Limit          Release 3.1 at 1.0 GHz
=========================== ============== ========================
slice                       at most 7.5 pJ 6.83 pJ
top's own cells             at most 5.1 pJ 4.66 pJ
=========================== ============== ========================

At most 28% of the cells may be SLVT, and the clock tree cells and clock gates all use one
threshold. Every other target of release 3.1 holds.

Closure plan
~~~~~~~~~~~~

The trial synthesized and placed both levels at 900 ps with scan flops, clock gates, 5% OCV and
the clocks' uncertainty, and the worst path of each class was read at placement (``make
DESIGN=LEVEL path-classes``, runs, the 900 ps grade). Every class had setup in hand before the
tree, so no report asked for a change of the RTL, and none was made.

========================== =========================== ===================================
Class                      Setup at SS, placed         Worst path
========================== =========================== ===================================
slice: product array and   +34.1 ps                    ``fir_product`` to ``half_sum``
adder trees
slice: gradient lane       +41.1 ps                    ``feature`` to a lane's ``total``
slice: taps                +64.8 ps                    tap to ``cross_term``
slice: update              +122.8 ps                   ``pop_pointer`` to ``coef_value``
slice: SRAM read and write +584.2 ps, +546.2 ps        coefficient SRAM out, into it
top: window stations       +332.0 ps                   ``aligned_word`` to ``window_in``
top: funnel and adder      +53.0 ps                    ``partial`` to ``low_half``
top: broadcast             +386.4 ps                   station to ``bcast_in``
top: AXI slave to update   +116.6 ps                   ``read_slice`` to ``answer_data``
top: AXI ports             +359.2 ps in, +360.2 ps out ``s_axi_bready``, ``s_axi_rdata``
top: overlap ports         +178.6 ps in, +112.7 ps out before the hold padding
========================== =========================== ===================================

The plan for each class follows from that table and from the routed trial.

* Thresholds. The slice places RVT first, so that flops, clock cells, ties and fill are RVT, and
  its repair takes LVT and SLVT where paths need them (4.5% SLVT at placement, 7.7% at sign-off).
  The top keeps RVT and LVT alone. Clock gates and every clock tree cell stay on RVT by the
  layout's list of barred cells. Flops are placed on RVT, and the repair's threshold swaps take a
  few of the slice's to LVT (89 of 2,668 in the release; 28 in release 3.1). Both levels stay far
  under the 28% SLVT limit.
* Sizing and placement. The flow's own repair sizes the product array, the adder trees and the
  funnel at placement and after the tree; the densities (slice 0.45, top 0.50), the macro
  placement, the power grid and the bus plan stay, because no class asks for more room.
* Clock tree. The slice's tree stays. At the top, the first routed trial clocked the top's own
  flops 10 ps (SS) and 13 ps (FF) after the slices' registers, so that the flat mean, which the
  slices set, came before the top's own by as much (release 3.1 had it after). The overlap inputs
  lost 13 ps of hold at FF in flat timing against the top's own view. The tree stage therefore
  puts buffer stages at the slices' clock pins for as long as they lower what the overlap inputs
  need in both views, one stage in the release (section Port windows below).
* The top's ECO. Its port margins hold in both views: the top's own, and flat with the slices'
  registers weighed in. An overlap input's whole hold chain and its west register go to LVT
  before delay cells are added, because an LVT cell's delay grows less from FF to SS than an RVT
  cell's and the LVT register needs less setup and hold, and an output takes back the
  reconvergence credit that the top's reference register gives it and flat timing does not.

The slice's outline is fixed. Its core holds 6,625.2 um2, of which the three SRAMs take
1,083.5 um2, so the 52% starting utilization leaves about 2,360 um2 for cells, about 60 um2 more
than release 3.1's 2,302 um2 (51.1%), and the check's tolerance of 2 points ends at 2,494 um2. The
speed therefore comes from thresholds and sizing, which keep the footprint, and not from added
logic.

Port windows
~~~~~~~~~~~~

Each overlap path has 350 ps inside the cluster. An ``overlap_in`` path runs from the west pins
through an input buffer and hold padding into a west register of the south strip
(``u_samples.west_word``, five leaves, ``clkbuf_leaf_23`` to ``27``). Its hold at FF must cover
the -50 ps minimum input delay, the clock of its register against the reference, the register's
hold time and 8 ps of uncertainty; its setup at SS allows 900 - 550 ps less the clocks, 30 ps of
uncertainty and the setup time. Every ps of padding at FF costs about 2.2 ps at SS (LVT, measured
on the paths), so the window is set by the clocks. ``overlap_out`` leaves ``u_samples.overlap_word``
in the south strip for the east pins the same way, with the roles of setup and hold turned round.
``make port-windows`` writes every path's window as the sum of these terms, on the slices' timing
views and flat.

The figures below are from the release run (runs, release 4.0). The move is the most that a shift
of the mean by 0.1 ps can take away by making another register the reference, which cost 3.7 ps
in release 3.0 and 1.2 ps in release 3.1, so each margin is kept above it.

================= ===== ============================ ============================ =========== ============
Group             Paths Setup at SS, flat            Hold at FF, flat             Move SS/FF  Top's own
                                                                                              view
================= ===== ============================ ============================ =========== ============
``overlap_in``    48    +3.3 ps (``[16]``, 233.3 of  +4.6 ps (``[24]``, 99.6 of   -2.1/-0.9   +9.1/+12.0
                        236.6 ps allowed)            95.0 ps needed)
``overlap_out``   48    +12.1 ps (``[10]``)          +8.9 ps (``[17]``)           -2.1/-0.9   +56.6/+19.3
west registers to 72    +434.2 ps                    +54.1 ps                                 +433.1/+55.6
slices 0 and 1
================= ===== ============================ ============================ =========== ============

The flat reference is a slice register (``u_datapath.fir_product``) at the flat mean, 403.9 ps at
SS and 222.8 ps at FF. The west registers stand in the south strip 19 to 49 um from the west edge,
on five leaves whose arrival lies 4.8 to 7.6 ps (SS) and 1.5 to 3.5 ps (FF) before the reference
in flat timing.
The worst ``overlap_in`` hold at FF is made up of the 50 ps minimum, 23.5 ps of clock, 6.1 ps of
hold time and 8 ps of uncertainty (87.6 ps in the top's own view, 95.0 ps flat), against
99.6 ps built, 85.1 ps of it padding. Both overlap groups keep more than the reference's move on
each side, with 1.2 ps (setup) and 3.7 ps (hold) to spare on ``overlap_in``. The top's own view
gives the outputs their large setup because its reference register shares the outputs' leaf;
flat timing, which the chip uses, does not.

Release 5.0: area recovery at the top
-------------------------------------

Release 5.0 takes area out of the top. The slice of release 4.0 is reused as it stands, with its
databases, netlist and views unchanged file for file, and only the top is laid out anew at 900 ps
in a smaller die. The RTL, the testbench and every other target of release 4.0 stay, so the
behaviour at every port in every functional cycle is release 4.0's. The ports keep their order,
edges and layers, so the chip connects the same wires, but the outline and the pin positions are
new: release 5.0 is no drop-in for release 4.0, which stays the part for a chip that has already
placed its outline and is rebuilt from its own commit (d1275b7).

The die's height is the slice's 155.52 um plus the two strips, and its width follows from the
ratio, so its area is about 2.5 times the square of its height and every micron taken from the
strips saves about 850 um2. The goal is a die of at most 73,000 um2 (release 4.0: 80,077 um2)
within 2.45 to 2.55 to 1, which leaves the strips about 15 um together.

Strips
~~~~~~

Release 4.0's strips, 10.8 um south and 12 um north, were the first plan's estimates. Each strip
is now sized from the rows that its registers and repair cells fill and from the wires that run
along it, both read from release 4.0's routed top (the release run's ECO database). A strip also
keeps 1.08 um (four rows) between its outer edge and the first row, where its pins land, and the
slices' halo of 1.08 um. Rows are 0.27 um tall, and the placer fills a region to a density of 0.5.

===================================== ============================ ============================
Release 4.0's routed top              South strip                  North strip
===================================== ============================ ============================
flops                                 488, 183.7 um2               1,426, 548.1 um2
buffers, inverters, clock cells       1,681, 129.0 um2             3,779, 278.5 um2
hold cells                            463, 35.9 um2                2,200, 134.4 um2
other logic                           none                         1,114, 143.1 um2
all cells, per um of strip            349 um2, 0.82 um2 per um     1,104 um2, 2.6 um2 per um
as full rows, over the strip          3.0 rows                     9.6 rows
densest stretches, as full rows       west end (overlap_in's west  west end (AXI slave, crossing
                                      registers and hold chains)   and update controller) 18,
                                      8.8, east end (overlap       centre (adder tree and funnel)
                                      registers) 7.3, over 20 um   14, above a slice (stations
                                                                   and output registers) 7,
                                                                   over 40 to 80 um
wires along the strip at its busiest  62 (at the overlap ends),    166 (x = 90 um, west of the
cut                                   25 to 45 elsewhere           centre)
===================================== ============================ ============================

The rows at density 0.5 are twice the full rows. The south strip needs 6 rows over its length,
and its two peaks stand beside the overlap pins, which lie on the west and east edges beside the
slice row (y = 2 to 22 um). The placer may spread a peak along the strip, into the ends of the
channels and into the end columns, whose rows held only 171 buffers (west) and 31 cells (east) in
release 4.0. The north strip needs 19 rows over its length and 28 at the centre, and its west-end
peak spreads the same way. With the margins:

============== ========================================== ====== =======================================
Strip          Rows                                       Height Margin
============== ========================================== ====== =======================================
south          8 rows of cells + 4 at the edge + 4 of     4.32   8 rows against 6 needed over the strip
               halo, on the slices' 2.16 um grid                 (33%); the end peaks spread
north          28 rows of cells + 4 at the edge + 4 of    9.72   28 rows against 19 over the strip
               halo                                              (47%) and 28 at the centre
============== ========================================== ====== =======================================

The wiring fits in the same heights. At its busiest cut the south strip carried 62 wires, against
90 M4 and 67 M6 tracks in 4.32 um, with no M6 supply pair in it. Of the north strip's 166 wires at
x = 90 um, about 30 are the broadcast and control from the update controller to the stations,
about 20 run from stations to their slices, at most 10 belong to the long runs below, and the rest
are the local logic of the update controller, the AXI slave and the funnel; 9.72 um give 202 M4
and 152 M6 tracks besides M2. The review estimated 260 wires crossing there and 60% of the tracks
usable; the count in the routed top is 166.

Long runs
~~~~~~~~~

The long runs of the north strip are the gradient lanes, from each slice's ``grad_out`` pins
through its station and the adder's station into the adder tree, and the wires between the AXI
slave (with its crossing) and the update controller. They are planned on M6 and M7, which also
cross the slices, so that M2 to M5 in the strip stay for its local wiring. The layout gives them
that layer range net by net (``flow/eq_cluster/long_runs.tcl``, called from the router's hook),
following each from its slice pin or register through the buffers that repair adds: 1,447 nets
at global routing, 1,427 of them in the lanes. The router takes the strip's M6 first and the
slices' M6 where the strip fills; about a fifth of the lanes' guides on M6 and M7 lie over the
slices. Closing the strip's M6 to them altogether sent them onto the first microns over the
slices, where an M6 supply pair also runs, and left 350 gcell edges over capacity (runs, release
5.0's trial), so they are not forced off the strip.

The placer does not keep the outer stations over their slices: it draws their lane registers
toward the adder, slice 0's 86 um east of the slice's centre and slice 7's 115 um west of it, so
the longest stretch of those lanes is the wire from the slice's pins to its station, which the
layer range covers too.

Channels and die
~~~~~~~~~~~~~~~~

============== ==================================================== =============
Dimension      Sum                                                  Value
============== ==================================================== =============
die height     4.32 um + 155.52 um + 9.72 um, on whole rows of      169.56 um
               0.27 um
die width goal 2.5 x 169.56 um                                      423.90 um
slice pitch    (423.90 - 8.21 - 45.36 - 5) um / 7, to whole sites   52.272 um
               of 0.432 um
channel        52.272 - 45.36 um (limit 12 um)                      6.91 um
die width      8.21 um + 7 x 52.272 um + 45.36 um + 5 um, on        424.49 um
               0.054 um
ratio, area    424.49 / 169.56; 424.49 x 169.56 um                  2.503 to 1, 71,977 um2
============== ==================================================== =============

The floorplan script derives these from the slice's LEF, the two strips and the ratio
(``flow/eq_cluster/config.mk``: ``SOUTH_STRIP``, ``NORTH_STRIP``, ``OUTLINE_RATIO``), and stops on
a channel outside 2 to 12 um. The area comes from the strips: release 4.0's 22.95 um of strips
became 14.04 um, and the die is 10.1% smaller.

Pins
~~~~

Pins keep their ports, order, edges and layers, and ``flow/eq_cluster/pins.tcl`` places them from
the new die. The samples of time step k stay under slice k and its outputs above it, now on the
pitch of 52.272 um; ``clk``, ``rst_n`` and ``scan_en`` stay at the centre. ``overlap_in`` and
``overlap_out`` keep their heights (1.98 to 22.28 um), bit i of one at the height of bit i of the
other. The AXI pins keep their order from 2 um below the north-west corner, so they move down with
the shorter west edge (121.31 to 167.53 um, from 130.24 to 176.46 um). The floorplan rules
(``make check-floorplan-final``) check the edges, the pins of each time step over their slice, the
overlap heights and the AXI pins above the overlap pins.

Bump plan and supply pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The assumed bump grid (16 um bumps on a 45 um pitch, integration notes, Power) was anchored at
22 um from the south-west corner in release 4.0. On a die under 435 um wide it would keep only
nine columns, the last about 45 um from the east edge and feeding slice 7 alone with about 55% more
current a bump than release 4.0's average. The grid is therefore centred on the die: ten columns
fit from a width of 421 um (nine below), and four rows. On the 424.49 x 169.56 um die the columns
stand from x = 9.75 um and the rows from y = 17.28 um, 1.75 um and 9.28 um from the edges at both
ends. ``scripts/bump_sources.py`` writes the bump sites and the drop analysis's feed points from
the die's size as a DEF gives it, counting only bumps that lie wholly on the die, and
``make check-bump-sources`` fails where the sign-off's sources are not those of the final die.

The slices' centre row moves with the south strip, from y = 88.56 um to 82.08 um. The M6 pair
that straddles it (section Power and IR drop) and the M8 pair are placed from the row as the
database gives it, not from a fixed offset: the power grid script reads the slices' placement and
sets the offsets of both layers' pitches from it. A pair 5 um off the row would cost about 6 mV.
The floorplan rules hold each pair to the row.

Clock tree and ECO
~~~~~~~~~~~~~~~~~~

The top's tree, final ECO and spare stage are release 4.0's, derived again on the new die. On
placement estimates the tree stage would have put no buffer stage at the slices' clock pins, and
the routed top then clocked its own flops 17.4 ps (SS) and 7.0 ps (FF) after the flat mean, which
the final ECO could not take from the ``overlap_in`` window. The tree's estimates put the flat
mean 5 to 12 ps (SS) and 2 to 7 ps (FF) later than the routed layout does, in release 4.0 and
here, so the stage count is set to one (``SLICE_CLOCK_STAGES`` in ``flow/eq_cluster/tree.mk``),
as release 4.0 took. The routed top then has the flat mean 6.5 ps (SS) and 5.0 ps (FF) after the
top's own.

The final ECO gained two steps. It puts a buffer beside the pin of any port whose net meets logic
with no buffer, delay or tie cell between, since setup repair after placement had taken away
``s_axi_wvalid``'s, which the sign-off's electrical check wants. And an output port whose buffer
repair had sized down to a delay cell may take the next delay cell as its slower twin, or a
delay cell of its own where the twin breaks setup: ``overlap_out[2]`` had kept 3.2 ps of flat
hold at FF, less than the 4.0 ps that a move of the budgets' reference takes.

=============== ================================== ================================= ===========
Group           Setup at SS, flat                  Hold at FF, flat                  Move SS/FF
=============== ================================== ================================= ===========
``overlap_in``  +6.7 ps (``[17]``)                 +7.5 ps (``[16]``)                -1.6/-1.1
``overlap_out`` +3.3 ps (``[12]``)                 +9.2 ps (``[18]``)                -1.6/-3.8
west registers  +345.0 ps                          +42.0 ps
to slices 0, 1
=============== ================================== ================================= ===========

These are the port windows of the release run (``make port-windows``; runs, release 5.0), which
repeated the working layout byte for byte.

Release 5.1: the cluster in its lane
------------------------------------

Release 5.1 checks the cluster as the chip uses it, abutted with its neighbours in a lane, and
keeps release 5.0's layout. Both levels are held to release 5.0's files byte for byte
(``runs/release-5.0.sha256``, each GDS with the dates of its headers zeroed), so the ports, pins,
outline, netlists and timing views are release 5.0's and release 5.1 drops into its place. What
changes is the bump plan of the top's drop analysis, which becomes a bump map that the cluster
hands to the chip, and the project's own checks of the seam between two clusters.

Lane
~~~~

The clusters of a lane stand side by side at the same height and in R0, at a pitch of the die's
width (424.494 um). Bit i of ``overlap_out`` on the east edge of one cluster touches bit i of
``overlap_in`` on the west edge of the next (M4, 0.24 x 0.024 um each, at the same heights), and
no wire joins them. The AXI pins, ``axi_clk`` and ``axi_rst_n`` stand on the same west edge by the
edge plan, so they face the neighbour's east edge (integration notes, Open items).

Bump map
~~~~~~~~

Release 5.0 assumed ten columns of 16 um bumps on a 45 um pitch, centred on each die. In a lane
that plan breaks at every seam, because 424.494 um is 9 x 45 um plus 19.494 um: the last column of
one cluster and the first column of the next stand 19.49 um apart.

A uniform 45 um grid across the lane is no answer either. It meets cluster k at an x phase of
k x 19.494 um modulo 45 um. Ten whole columns fit on the die only where the first stands between
8 and 11.5 um from the west edge, a window of 3.5 um in 45 um, and elsewhere nine do. With nine,
one end of the slice row is fed from 30 um or more away through the M8 mesh, which already has the
kit's widest straps. At a phase of 22.5 um, for example, nine whole columns reach x = 382.5 um and
the tenth (427.5 um) has 4.99 um on the die, which covers the VDD stripe at 421.28 um but no VSS
stripe, so VSS is fed no further east than 386.08 um, 33.4 um short of slice 7's east edge. That
is about the geometry that was estimated at 1.8% before release 5.0 (section Release 5.0: area
recovery at the top). The net of a column also alternates, so the grid's pattern over a cluster
repeats only every 90 um.

The cluster therefore brings its own bump map, as an abutted tile does:

================== ======================================================= ===================
Parameter          Release 5.1                                             Release 5.0
================== ======================================================= ===================
columns            10, at the die's width / 10 = 42.449 um, centred, so    10 at 45 um, from
                   from x = 21.225 um to 403.269 um                        x = 9.75 um
rows               4 at 45 um, y = 17.28, 62.28, 107.28, 152.28 um         the same
bump               16 um, VDD where column + row is even, else VSS         the same
feed               the net's M9 straps wholly under the bump (2 or 3), at  the same
                   four points a strap, 176 points a net                   (184 and 160)
================== ======================================================= ===================

Abutted at the die's width, the maps of neighbouring clusters join into one uniform grid of
42.449 um across the lane: column j of cluster k is the lane's column 10 k + j, and since ten is
even the nets keep their checkerboard across every seam. The end columns move 11.5 um in from
the edges, so slices 0 and 7 are fed from a little farther away and the middle of the row from a
little closer.

``scripts/bump_sources.py`` writes the map from the final DEF's die, as the hand-off view
``eq_cluster/eq_cluster.bumps.csv`` (net, x, y and size of each bump in um from the die's
south-west corner), and the drop analysis's feed points from it
(``signoff/eq_cluster.bumps.toml``). ``make check-bump-sources`` fails where the sign-off's feed
points are not those of the final die's map, and the hand-off check fails where the map view does
not give the sign-off's feed points. The top's sign-off judges the drop at this map, at most 1.7%
per rail.

Uniform grid, for the chip's information
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's drop is also run under a uniform 45 um grid with the map's four rows, at 20 x phases
from 0 to 85.5 um in steps of 4.5 um. At phase p the lane's column n stands at x = p + 45 n um from
the die's west edge and is VDD where n + row is even, so the sweep covers both net patterns. Each
phase is run twice. In the first run a bump that lies partly on the die feeds the M9 straps of its
net that lie wholly under its part on the die. In the second only bumps wholly on the die count.
Each run is ``signoff run --only ir`` with its own configuration and output folder, and
``scripts/grid_sweep.py`` gathers the worst drop of each rail and where it lies. It fails where a
run's report is missing, its drop items cannot be read, or its count of feed points is not the
grid's. The figures are no target and list nothing as open; the integration notes give the worst
phase of each rail as the reason for the map.

The seam as drawn
~~~~~~~~~~~~~~~~~

Two clusters are placed side by side from the hand-off GDS, the east one at x = 424.494 um, both
at y = 0 in R0, in one layout. The flow's KLayout deck for ASAP7, which the sign-off runs, checks
three windows of the same size, 20 um wide (10 um either side of an edge) and as tall as the die:
one across the seam, and one across each of a lone cluster's west and east edges. Several of the
deck's rules fail in every stock block, so the lone edges are the baseline. The seam passes when it
adds no rule that both lone edges keep clean and no rule's marker count there exceeds the sum of
the two lone edges' counts.

The same layout is checked for connectivity. Bit i of the west cluster's ``overlap_out`` must touch
bit i of the east cluster's ``overlap_in``, for all 48 bits, and no shape of another net on the
other die. Supply shapes that meet across the seam must be of one net, and the two dies' outlines
must not overlap. The check lists the west edge's other pins (AXI, ``axi_clk``, ``axi_rst_n``),
which touch nothing on the neighbour, beside the open item on AXI. It must fail on three bad
inputs: the east cluster moved west by one M4 pitch (0.048 um), so that the outlines overlap; the
east cluster moved east by a gap under the M4 spacing, so that a spacing rule breaks and the pins
part; and two bits of a bus swapped.

This is the project's check of the lane, which no level's sign-off covers, and it does not replace
the DRC of each level's sign-off.

The seam as timed
~~~~~~~~~~~~~~~~~

A netlist of two clusters joined at the seam is timed on the hand-off Liberty views at SS and FF at
900 ps, with the constraints' clock uncertainties (30 ps setup, 8 ps hold). The views were written
with the constraints' 5% derates in force, and the lane must count them exactly once. Each kind of
overlap arc (setup and hold of ``overlap_in``, clock to ``overlap_out`` late and early) is
therefore compared with the top's own timing of its hand-off netlist and parasitics, with the
derates and without them, which shows whether the view holds them. The lane derates only the arcs
that lack them, and every arc must then match the top's derated figure within 3 ps. The cases are:

============ ====== ======================================== =================================
Check        Corner Receiver's clock against the sender's    Pass
============ ====== ======================================== =================================
setup        SS     0 ps and 200 ps earlier                  every bit of the 48 meets setup
hold         FF     0 ps and 100 ps later                    every bit of the 48 meets hold
============ ====== ======================================== =================================

The joined setup slack falls one for one with the receiver's lead and the hold slack with its lag.
Each bad input takes its skew from the slack that the case at 0 ps measures, about 25 ps past the
point where it fails, and must fail on setup alone or on hold alone.

Frozen checks and rebuilds
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 5.0's spare configurations held the top's ports and the slice's ports, pins and outline to
release 3.1's final DEFs, which ``make signoff`` rebuilt from commit ced4ee4 for the purpose. In
release 5.1 ``make check-release50`` holds both levels to release 5.0's databases, final DEFs,
netlists and GDS, and the slice's LEF and Liberty, and ``make check-handoff-release50`` holds the
top's LEF and Liberty as the hand-off writes them. A file-for-file match holds everything the
frozen tables held, so they are gone and ``make signoff`` no longer rebuilds release 3.1. Each spare
stage keeps its own frozen check against the database it started from. Releases 3.1, 4.0 and 5.0
are rebuilt from their own commits (README).

Release 6.0: configuration through the lane
-------------------------------------------

Release 5.1's drawn seam check lists 108 pins on the west edge that face the neighbour's east edge
in a lane: the 106 pins of ``s_axi_*``, ``axi_clk`` and ``axi_rst_n``, from y = 121.296 to
167.544 um. The clusters abut without a channel and M8 and M9 carry the supply, so the chip cannot
reach them from the side or from above, and only the first cluster of each lane can be configured
(four of the chip's sixteen). Release 6.0 passes configuration east through each cluster, as the
overlap already passes. The slice stays release 5.0's file for file, and only the top is laid out
anew, in release 5.0's die (424.49 x 169.56 um) with release 5.1's bump map. Release 6.0 is not a
drop-in for release 5.1, because ports are added, the address widens and ``axi_clk`` moves.

Ports and pins
~~~~~~~~~~~~~~

The slave keeps its signals with a 14-bit address, whose bits 13 and 12 are a hop count. A master
port ``m_axi_*`` with the same signals, turned round, and ``axi_rst_out_n`` stand on the east edge
(interface, section Configuration through the lane).

====== =========================================== ===== ============================================
Edge   Ports                                       Pins  Placement
====== =========================================== ===== ============================================
west   ``axi_rst_n``, then ``s_axi_*``             111   upper part, M4, from y = 167.544 um down in
                                                         steps of 0.432 um
east   ``axi_rst_out_n``, then ``m_axi_*``         111   upper part, M4, each at the height of its
                                                         partner on the west edge
south  ``axi_clk``                                 1     beside ``clk``, 1 um west of it
====== =========================================== ===== ============================================

Bit i of ``m_axi_X`` stands at the height of bit i of ``s_axi_X`` and ``axi_rst_out_n`` at that of
``axi_rst_n``, so that abutted clusters connect without a route, as the overlap does. The AXI pins
end at y = 120.0 um, 97.7 um above the top overlap pin. ``axi_clk`` leaves the west edge because the
neighbour's east edge would face it, and it joins ``clk`` at the south centre, where the chip's
clock tree already reaches.

Budgets
~~~~~~~

The lane holds ``clk`` with each cluster 0 to 200 ps before its western neighbour and up to 100 ps
after it (section Release 4.0: the 900 ps grade). The chip delivers ``axi_clk`` within 40 ps of its
aligned ``clk`` edge at each cluster, so at the seam the east cluster's ``axi_clk`` can stand 80 ps
further off than its ``clk``: from 280 ps early to 180 ps late. For example, the west cluster's
``clk`` at 0 with its ``axi_clk`` 40 ps late, and the east cluster's ``clk`` 200 ps early with its
``axi_clk`` 40 ps early, give 280 ps.

Requests (``awvalid``, ``awaddr``, ``wvalid``, ``wdata``, ``wstrb``, ``bready``, ``arvalid``,
``araddr`` and ``rready``) cross the seam from west to east, in the direction of the lane's skew.
Responses and readies (``awready``, ``wready``, ``bvalid``, ``bresp``, ``arready``, ``rvalid``,
``rdata`` and ``rresp``) cross it from east to west. A path across the seam starts at a register of
one cluster and ends at a register of the other, so its maximum delays, one a cluster, must add to
at most the period less the receiver's early skew measured from the sender, and its minimum
delays to at least the receiver's late skew. The ``s_axi`` port keeps the requirements' 1.0 ns
each way, and the ``m_axi`` port, which is ours, takes the extra 80 ps:

============================ ================== ============== ================== ==================
Direction                    Maximum delays     Must cover     Minimum delays     Must cover
============================ ================== ============== ================== ==================
requests, west to east       1,080 + 1,000 ps   1,800 + 280 ps -180 + 0 ps        180 ps late
                             = 2,080 ps         = 2,080 ps     = -180 ps
responses, east to west      1,000 + 1,000 ps   1,800 + 180 ps -100 + -180 ps     280 ps late
                             = 2,000 ps         = 1,980 ps     = -280 ps
============================ ================== ============== ================== ==================

The first column is the sender's output budget plus the receiver's input budget. For responses the
receiver is the west cluster, which is late when the east one is early, so a response's setup is
tightest with the east cluster 180 ps late and its hold with it 280 ps early. The port budgets
are therefore:

============================ ========= ================== ======= ============
Port                         Clock     Maximum delay      Minimum Room inside
============================ ========= ================== ======= ============
``s_axi_*`` inputs           axi_clk   in 1,000 ps        0 ps    800 ps
``s_axi_*`` outputs          axi_clk   out 1,000 ps       -100 ps 800 ps
``m_axi_*`` inputs           axi_clk   in 1,000 ps        -180 ps 800 ps
``m_axi_*`` outputs          axi_clk   out 1,080 ps       -180 ps 720 ps
============================ ========= ================== ======= ============

A hold window of 180 ps at FF costs about 2.3 times as much at SS, about 420 ps, which fits in the
720 to 800 ps that the budgets leave inside the cluster. The overlap could not take that, and its
budgets are unchanged. The budgets count from the mean ``axi_clk`` arrival at the registers, as
every port budget does. ``axi_rst_out_n`` is bounded like ``axi_rst_n``, by one ``axi_clk`` period
from the synchronizer to the pin.

The seam's timed check (section Release 5.1: the cluster in its lane) takes in the AXI paths at the
four corners of this window, each judged alone:

====================== ====== ================================================ =====
Paths                  Corner East cluster's ``axi_clk`` against the west's    Check
====================== ====== ================================================ =====
requests               SS     280 ps early                                     setup
requests               FF     180 ps late                                      hold
responses and readies  SS     180 ps late                                      setup
responses and readies  FF     280 ps early                                     hold
====================== ====== ================================================ =====

The overlap keeps release 5.1's cases on ``clk``. The drawn check takes in every ``m_axi`` bit,
which must touch its ``s_axi`` partner and no other net, and ``axi_rst_out_n``, which must touch
``axi_rst_n``, and it fails where a west edge pin has no partner.

Forwarder and crossing of the die
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hop decode stays in the slave at the west end of the north strip, and the master port's
registers stand in a module of their own (``eq_axi_forward``) beside the east edge. Every output of
both ports comes from a register and every input ends at one, because a path from one port to the
other would need 2.0 ns of the 1.8 ns period. About 90 wires cross the die between them, register
to register at ``axi_clk``: the request (hop count, address, data and strobes, write and start)
eastward, and the response (done, response code and read data) westward. They run on M6 and M7
over the slices with the north strip's other long runs, and form a row of the bus table. At
1.8 ns a 400 um run has most of the period to spare. The master port's valid and ready outputs fall
with the AXI reset at once, as the slave's do, and the ``m_axi`` outputs carry about 150 ps of hold
padding at FF for their -180 ps minimum. A gate from the slave's reset synchronizer at the west end
would put that padding on a path across the die, so the master port has a reset synchronizer of
its own beside it, on ``axi_rst_n`` as well, which also drives ``axi_rst_out_n``.

The forwarder's registers load only on a transfer, behind clock gates, and so do the slave's new
ones (hop count, byte offset, strobes and bit 0 of the response), because the top's own cells
already use 4.93 pJ of their 5.1 pJ per clock. The longer ``axi_clk`` trunk to the east edge was
estimated at about 0.05 pJ. In the release 6.0 run the top's own cells use 4.96 pJ, and the
forwarder's 1,024 cells, most of them hold padding of the ``m_axi`` ports, draw 0.002 mW under the
workload, which carries no AXI traffic (runs, release 6.0). The new flops join chain 4, whose clock stays and whose length grows
(section Scan and clock gating).

What stays
~~~~~~~~~~

The slice is release 5.0's, checked against release 5.0's manifest file for file. The top's RTL
changes in its AXI slave and the new forwarder alone, and the equivalence checker proves every
other register of the top against release 5.1 (commit ba5f2c3) register by register. The bump
map, the strips, the channels, the die and the macro placement are release 5.0's. Since the top
is laid out anew, the order of the top's segments in every chain changes and the chip regenerates
its scan patterns for all five chains. Release 5.1's testbench leaves the lock for this release,
because the port list changes. Its checks carry over with the wider address and the new ports, and
a lane testbench of four clusters, joined as the lane joins them and run on the same clock edges,
reaches every cluster through the chain. Skewed clocks in zero-delay RTL would race at the seam
(a ready seen one edge early ends a handshake on one side only), so the seam's skew belongs to
the timed check. The new testbench is locked after the release.

Update interval
---------------

One update block takes

  T = 128 S + 128 (12 + ``NUM_CROSS``) + F cycles.

The first term is the capture of 128 snapshots S cycles apart. The second is the gradient phase
without its 16-cycle tail, and F collects that tail, the funnel and apply beats and the pipeline
fill. The testbench runs blocks back to back, times them by the rises of ``BLOCKS``, which it
reads once every 8 cycles, and reports the interval as ``update_cycles`` (S = 1, workload run) and
``update_cycles_s64`` (S = 64, stride64 run).

At ``NUM_CROSS`` = 6 the measurements give F = 171 - S. F falls with S because the capture spans
127 S + 1 cycles, from the first snapshot to the last, and not the 128 S of the formula. The fixed
170 cycles are the 16-cycle tail, 2 x 72 cycles of funnel and apply, and about 10 cycles of
pipeline and hand-over. ``NUM_CROSS`` = 6 with S = 64 is the worst case.

===== ============= ======= ========================== ===== ============ ================
S     ``NUM_CROSS`` 128 S   128 (12 + ``NUM_CROSS``)   F     T, formula   T, polled
===== ============= ======= ========================== ===== ============ ================
1     6             128     2,304                      170   2,602        2,602
64    6             8,192   2,304                      107   10,603       10,604
===== ============= ======= ========================== ===== ============ ================

The polled values come from the testbench in the release 2.0 run. A polled value is the midpoint
of the bounds that the reads give, good to about 4 cycles. The block period itself is 10,603 at
S = 64, which the testbench also finds from the data (runs, release 2.0). At 900 ps the polled
intervals of 2,602 and 10,604 cycles take 2.34 us and 9.54 us. The limit is 12,000 cycles
(10.8 us), so the worst case leaves about 1,400 cycles.
``STRIDE`` holds S - 1 in six bits, so no larger stride can be programmed.

Power and IR drop
-----------------

The cluster has one supply, ``VDD`` and ``VSS``. Static IR drop is at most 2% per rail, from the
cluster's bumps to every cell. The drops of the two levels add, so the top takes 1.7% (from the
bumps through the mesh and straps to the slice supply pins and the strip rails) and the slice
0.3% (from its M5 pins to its cells and SRAM pins). At the nominal 0.7 V these are 11.9 mV and
2.1 mV. The analysis counts 1.67 mW for every SRAM at 900 ps (1.5 mW at 1.0 GHz, scaled with the
clock), inside each slice's own run, and takes the power of the cells from the activity of the
sustained workload.

The top's grid was sized at 1.0 GHz from the current that each part carries. A slice drew 21.0 mW,
or 30.0 mA a rail, and the whole cluster 173.2 mW, so each of the 20 bumps of a net fed 12.4 mA on
average. At 900 ps the currents are higher, and release 4.0's own runs check the drop again. The
bumps are 16 um wide on a 45 um grid of ten columns by four rows, VDD and VSS alternating
(integration notes, Power). Releases 1.0 to 4.0 anchored the grid at (22, 22) um; release 5.0
centred it on the die (section Release 5.0: area recovery at the top), and from release 5.1 the
columns stand at the die's width over ten, 42.449 um, as the cluster's bump map (section Release
5.1: the cluster in its lane). The worst point is the middle of the slice row, half way between
two rows of bumps.

The drop analysis takes a hardened slice as one load, which it sinks on every supply pin at the
slice's centre height (y = 82.08 um in release 5.0, 88.56 um before). Each slice pin carries 1.15 mA there (26 pins a net), and the
0.216 um M5 pin costs 2.1 ohm per um, so an M6 strap 5 um from that point would cost 6 mV on its
own. One M6 pair therefore straddles the centre row, with its straps 0.31 um from it, placed from
the row as the database gives it.

=================== ============================================= =========== ==================
Part                Size                                          Current     Resistance
=================== ============================================= =========== ==================
M9 and M8 mesh      2.0 um straps, 6.4 um pitch a net (31% of     12.4 mA a   0.401 ohm a square,
                    each layer)                                   bump        1.28 a net
V8, M8 to M9        17 x 18 cuts at every crossing                up to 1 mA  0.02 ohm
M7 straps           0.544 um, 5.4 um pitch a net, 8.4 over a      3.6 mA      0.74 ohm per um
                    slice
V7, M7 to M8        26 x 7 cuts at every crossing                 up to 2 mA  0.05 ohm
V6, M6 to M7        7 x 7 cuts at every crossing                  3.6 mA      0.17 ohm
M6 straps           0.544 um, one pair a 10.8 um pitch, the pair  30 mA a     0.70 ohm per um
                    at the centre row                             slice
V5 onto a slice pin 8 x 3 cuts                                    1.15 mA     0.49 ohm
=================== ============================================= =========== ==================

The mesh spreads each bump's 12.4 mA over about 30 um, which gives the largest part of the drop
(about 6 mV). The M6 pair at the centre row carries each slice's 30 mA a rail sideways to the
M7 straps, which are 5.4 um apart, so the longest M6 run is 2.7 um at about 1.8 mA. The V6 stack
under each M7 crossing takes 3.6 mA through 0.17 ohm (0.6 mV). Moving the pair to the centre row
alone took the drop from 17.5 mV to 14.0 mV, and the wider straps took it to 8.7 mV (runs, the top's
power grid sized for the workload).

==================================================== =========== ==============================
Figure                                               Value       Run
==================================================== =========== ==============================
power of the slice under the workload                21.0 mW     slice's sign-off run
static drop of the slice, VDD / VSS (limit 0.3%)     0.08% /     slice's sign-off run
                                                     0.13%
power of the cluster under the workload              173.2 mW    top's sign-off run
static drop of the top, VDD / VSS (limit 1.7%)       1.24% /     top's sign-off run
                                                     1.23%
drop of both levels added, VDD / VSS (limit 2%)      1.32% /     ``make check-targets``
                                                     1.35%
==================================================== =========== ==============================

The figures come from the sign-off runs of the power grid record at 1.0 GHz (runs, the top's power
grid sized for the workload). The SRAMs' power rests on the 1.5 mW that the specification counted
at that clock, since their model has a typical view only, so the figures are estimates.

=============== ============= ====================================================================
Level           Signal layers Supply
=============== ============= ====================================================================
``eq_slice``    M1 to M5      rails on M1 and M2, straps on M4 and M5, supply pins on M5, M5
                              straps over every SRAM to reach its M4 supply pins
``eq_cluster``  M1 to M7      mesh on M8 and M9 with the supply pins on M9, straps on M6 and M7
                              down to the slice pins, rails in the strips and channels
=============== ============= ====================================================================

Scan and clock gating
---------------------

Scan is full. Every flop is a scan flop except the two flops of each reset synchronizer, which
keep their asynchronous reset because no ASAP7 scan flop has one, and the spare flops (section
Spare cells), whose clock, data, scan input and scan enable are tied low. Chains never mix clocks. Each
slice has four chains on ``clk``. The top joins chain i of slices 0 to 7 with its own ``clk``
segments into core chain i (``scan_in[i]`` to ``scan_out[i]``, i = 0 to 3), and the flops of the
``axi_clk`` domain form chain 4.

The chains have these lengths, which the scan shift simulation checks in every sign-off run. A
new layout restitches them by placement, so the order of the flops along a chain may change, but
not their count, clock or length.

=============== ===== ========= =======
Level           Chain Clock     Flops
=============== ===== ========= =======
``eq_slice``    0     clk       667
``eq_slice``    1     clk       667
``eq_slice``    2     clk       667
``eq_slice``    3     clk       667
``eq_cluster``  0     clk       5,795
``eq_cluster``  1     clk       5,795
``eq_cluster``  2     clk       5,795
``eq_cluster``  3     clk       5,796
``eq_cluster``  4     axi_clk   177
=============== ===== ========= =======

Each core chain of the cluster holds chain i of all eight slices (5,336 flops) and the top's own
``clk`` flops in between. Chain 4 holds the 177 flops of the ``axi_clk`` domain: the slave's 83,
among them the two of ``EVENTS`` (``blocks_seen`` and ``block_done``) and ``write_turn``, the
forwarder's 90 and the four registered reset stages. It held 77 until release 6.0, which adds the
slave's hop count, byte offset, strobes and response bit and the master port's registers, and 176
in release 6.0, before ``write_turn``.

Clock gates (``eq_clock_gate``, whose test enable is ``scan_en``) sit on the tap registers, the
update engine, the gradient path and the configuration registers. The datapath pipeline has none.
It runs in every cycle, so a gate there would save nothing and would only add insertion delay to
the pipeline's clock. During shift ``scan_en`` opens every gate.

Spare cells
-----------

Once a level's base layers are fixed, a late fix has to be wired from cells that already stand in
them. Each level therefore carries groups of spare cells, which a stage of its own adds to the
routed database after the level's last stage (the slice's final stage and the top's ECO). The
spares are no part of the function. They carry no timed path, have no clock and never switch, and
they are counted apart from the size estimates.

The groups are sized for the changes that a metal-only ECO of this block is expected to carry:

* At the top, a new 8-bit read-write field in the configuration registers with its read-back.
  It takes 8 flops, 8 AO22 that load the field or hold it, 8 AO22 that merge it into the read
  data, 9 inverters (the flops' QN and the write enable) and about 3 NAND2 or NOR2 for the
  address decode, 36 cells within reach of the configuration registers at the west end. A few
  gates on the update controller's or the funnel's control take less.
* In the slice, a few gates on the update unit's control, the tap write path or one slicer lane,
  with up to two new flops, about 10 to 15 cells.

They cannot carry a new arithmetic unit (an adder or a multiplier), a change wider than about 16
bits at one place, a new SRAM word or port, a new clock gate or clock domain, a register with an
asynchronous reset (no spare flop has one), or any change whose wire from a register to a group
is longer than the reach R below. Such a change needs new base layers.

The mix of a group uses the kit cells that each level's own netlist is built from, the size of
each function that the level's netlist holds most often, in RVT, the flavour of 85% of the
slice's cells and 96% of the top's. The slice's inverter is the one exception: its netlist holds
more INVxp33 (1,370) than INVx1 (813), and the mix takes INVx1 for its drive, since a spare
inverter may have to drive a wire across a group. The kit has no multiplexer cell, and synthesis builds one
from AO22 with an inverter on the select, so the mix holds AO22 and inverters for it. The flops
are SDFHx1, the scan flop of the design's registers, so that a new register can join a chain in
metal.

========= ========================= ========= ======================== =========
Function  Slice cell                Per group Top cell                 Per group
========= ========================= ========= ======================== =========
inverter  ``INVx1_ASAP7_75t_R``     2         ``INVx1_ASAP7_75t_R``    2
buffer    ``BUFx2_ASAP7_75t_R``     2         ``BUFx2_ASAP7_75t_R``    2
NAND2     ``NAND2xp33_ASAP7_75t_R`` 2         ``NAND2x1_ASAP7_75t_R``  2
NOR2      ``NOR2xp33_ASAP7_75t_R``  2         ``NOR2x1_ASAP7_75t_R``   2
AOI21     ``AOI21xp33_ASAP7_75t_R`` 1         ``AOI21x1_ASAP7_75t_R``  1
OAI21     ``OAI21xp33_ASAP7_75t_R`` 1         ``OAI21x1_ASAP7_75t_R``  1
AO22      ``AO22x1_ASAP7_75t_R``    2         ``AO22x1_ASAP7_75t_R``   4
XOR2      ``XOR2xp5_ASAP7_75t_R``   1         ``XOR2x2_ASAP7_75t_R``   1
XNOR2     ``XNOR2xp5_ASAP7_75t_R``  1         ``XNOR2x2_ASAP7_75t_R``  1
scan flop ``SDFHx1_ASAP7_75t_R``    2         ``SDFHx1_ASAP7_75t_R``   3
spares                              16                                 19
tie cells ``TIEHIx1_ASAP7_75t_R``,  1 each    ``TIEHIx1_ASAP7_75t_R``, 1 each
          ``TIELOx1_ASAP7_75t_R``             ``TIELOx1_ASAP7_75t_R``
========= ========================= ========= ======================== =========

The top's group holds more AO22 and flops because its sizing case is a register field. Its XOR
and XNOR gates are the x2 sizes, which the top's netlist uses more often than the x1 sizes; the
x1 sizes also draw their pins on M2, where the held wiring left no way in. There is no spare
clock gate. A gate would have to enter the clock tree, which a metal-only change cannot rebalance,
and a new register instead takes its clock from the nearest leaf net and holds its value through
an AO22 on its data input.

Every input of a spare is tied through the group's tie cells to a level that keeps the cell
quiet: NAND2 inputs to ``TIEHIx1``, all others to ``TIELOx1``, so a spare flop's clock, data,
scan input and scan enable are all low. Outputs are left open. A spare flop is no sink of the
clock tree and is on no scan chain, so every chain keeps its length. Every spare and tie cell is
named ``spare_gNN_KIND_I`` or ``spare_gNN_tiehi`` and ``spare_gNN_tielo``, group NN, and the tie
nets are ``spare_gNN_hi`` and ``spare_gNN_lo``.

The reach R is the longest wire from a group to a register, or back, that one spare buffer drives at
SS within 50 ps, so that a register-to-group-to-register detour adds at most 100 ps of wire. Release
3.0 chose the 50 ps as 5% of the 1 ns period, and the 900 ps grade keeps both the 50 ps and R. The
buffer's own delay at no load (about 32 ps) is the logic's, not the wire's, and stays out of the
50 ps. Spare buffers are the only repeaters, and they stand in the groups, so one segment is the
whole run. The wire is the mean of the level's routing layers from the kit's layer values, the
driver is ``BUFx2`` (3.21 kOhm from the slope of its SS delay table), and the load is an SDFHx1 D
pin (0.51 fF). The far end's slew, 115 ps at R, stays under the pin's 320 ps limit, so delay sets R
(``scripts/spare_reach.py``).

============ ======== =========== =========== =======
Level        Layers   r, mean     c, mean     R
============ ======== =========== =========== =======
``eq_slice`` M2 to M5 30.5 Ohm/um 0.175 fF/um 64.5 um
top          M2 to M7 24.4 Ohm/um 0.170 fF/um 68.8 um
============ ======== =========== =========== =======

The groups are placed from the data flow. In the slice they cover the whole standard-cell area:
16 groups at the k-centres of all 2,668 registers, from the window register and the tap flops in
the south half to the update and gradient units beside the SRAMs and the slicer. At the top they
stand where the top's own logic stands, by unit: 4 groups at the AXI slave and configuration
registers at the west end, 1 at the update controller and 1 at the funnel in the north strip, 4
along the output registers in the north strip and 4 along the sample registers in the south
strip. Groups for reach are then added at the register farthest from any group until every
register lies within R less 5 um of a group's centre, which at the top took 2, by the core reset
synchronizer in the channel between slices 2 and 3 and by the stations of slice 7. Every register
then lies within R of a complete group, and each configuration register has five complete groups
within R (15 flops and 20 AO22), more than the sizing case takes.

============ ====== ====== ========= ============== ===================== ================ =======
Level        Groups Spares Tie cells Placed cells   Share                 Largest distance R
                                     without spares                       to a group
============ ====== ====== ========= ============== ===================== ================ =======
``eq_slice`` 16     256    32        16,073         1.6% (1.8% with ties) 21.9 um          64.5 um
top          16     304    32        10,582         2.9% (3.2% with ties) 62.4 um          68.8 um
============ ====== ====== ========= ============== ===================== ================ =======

The placed cells leave out taps, fill, decaps and macros. The figures come from ``make
spare-report`` on the release 3.0 run (runs, release 3.0).

The stage leaves everything else of the routed level as it was. Each spare takes the free site
nearest its group's centre out of the runs of fill, where no wire of another net on M1 or M2
touches it and each input has a free M2 track over its pin. The tie nets are routed in a copy of
the database in which every other wire is held, and only their routes are taken back, so no other
net moves. Sites that the router could not reach clean are given up for the next round.

ECO 2: block-done flag
~~~~~~~~~~~~~~~~~~~~~~

In release 4.0 this register is part of the RTL and is laid out with the rest of the top, and the
section records how release 3.1 made it in metal.

Release 3.1 adds ``EVENTS.BLOCK_DONE`` (interface, Block done) to release 3.0's top in metal and
vias alone, from the spare cells of the groups at the AXI slave. It is the first use of the
spares, and a smaller case than the 8-bit field that they were sized for: two flops and 20 gates.

The delta is written on release 3.0's own nets rather than from a resynthesized slave. The slave
already receives every input that the flag needs, so nothing comes from the update controller
at the centre of the north strip: the count's low bit (``_03789_``, an inverter of
``u_update.blocks[0]`` beside the slave's read multiplexer), the end of initialization
(``_03236_``), the decoded DECODE state (``_03300_``), the latched word address, ``misaligned``,
``write`` and ``strobe_full`` flops and ``axi_reset_n`` (``net1877``). The slave's own address
decode gives ``word[4:2] != 7`` (``_03302_``) and ``word[11:8] == 0`` (``_03303_``), and three
gates add ``word[7:5] == 0``. The new terms join the D nets of the response error flop (an AND
that clears the error for a good access of ``0x01C``) and of read data bit 0 (an OR with the flag
on a read), between the existing hold buffers and the flops. A resynthesized cone of those two
registers would bring the whole decode with AO21, AO32 and OA cells that the groups do not hold,
so the resynthesized patched netlist serves only as the equivalence check's reference.

The flag flop stores the inverted next value, so its QN is the flag. A second flop samples the
count's low bit in every cycle with no reset. The flag is set when that bit changes while
initialization is done, cleared by a good write of 1 to ``0x01C`` unless a block ends in the
same cycle, and reset by ``axi_reset_n``. Because the count and ``init_done`` fall on one core
edge at a core reset, the change that the reset makes is masked in both phases of ``clk``.

The table maps each gate of the delta (``eco/eco2_delta.tsv``) onto a spare by kit name. The
distance is the longest new wire of the cell, from an input to the nearest pin already on its
net or from the output to its farthest load, from the cells' origins. Every pin was routed in a
copy of the database with all other wiring held (step ``eco2-route``), and no pin went without an
access point, the outputs included, which the spare stage had not screened.

================ ===================== ============= ===== ======== =====================================
Gate             Function              Spare         Group Distance Pins reached past the held wiring
================ ===================== ============= ===== ======== =====================================
word_5_6         NAND2 of word[5], [6] ``nand2_1``   g01   0.8 um   A, B, Y
word_7_high      NAND2 of word[7],     ``nand2_2``   g01   2.7 um   A, B, Y
                 [11:8] zero
word_high_zero   NOR2: word[11:5] zero ``nor2_1``    g01   35.5 um  A, B, Y
word_low_aligned NOR2: word[4:2] = 7,  ``nor2_1``    g03   13.3 um  A, B, Y
                 aligned
events_word      AO22 as AND           ``ao22_1``    g03   35.5 um  A1, A2, B1, B2, Y
events_decode    AO22 as AND, DECODE   ``ao22_2``    g03   9.4 um   A1, A2, B1, B2, Y
strobe_ok        NAND2: no write with  ``nand2_1``   g03   4.4 um   A, B, Y
                 a partial strobe
events_ok_n      NAND2: good access    ``nand2_2``   g03   2.6 um   A, B, Y
error_d          AO22 as AND into the  ``ao22_3``    g03   3.3 um   A1, A2, B1, B2, Y
                 error flop's D
events_read      AO22 as AND, read     ``ao22_4``    g03   30.1 um  A1, A2, B1, B2, Y
write_events     AO22 as AND, write    ``ao22_4``    g07   6.9 um   A1, A2, B1, B2, Y (``ao22_1`` was
                                                                    given up, below)
write_ok_n       NAND2 with a full     ``nand2_1``   g07   28.1 um  A, B, Y
                 strobe
data_0_d         AO22 as OR into read  ``ao22_3``    g02   30.1 um  A1, A2, B1, B2, Y
                 data bit 0's D
kept_n           OAI21: flag kept      ``oai21_1``   g02   28.1 um  A1, A2, B, Y
                 unless cleared
block_done_d_n   NAND2 with            ``nand2_2``   g02   12.4 um  A, B, Y
                 ``axi_reset_n``
blocks_changed   XNOR2 of the count    ``xnor2_1``   g05   3.6 um   A, B, Y
                 bit and its sample
block_end_n      NAND2 with init_done  ``nand2_1``   g05   3.8 um   A, B, Y
set_or_kept      NAND2                 ``nand2_2``   g05   11.2 um  A, B, Y
blocks_hold_1    BUFx2, hold delay     ``buf_1``     g05   1.8 um   A, Y
blocks_hold_2    BUFx2, hold delay     ``buf_2``     g05   27.3 um  A, Y
block_done       SDFHx1, the flag      ``dff_3``     g04   14.9 um  CLK, D, SE, SI, QN
blocks_seen      SDFHx1, count bit     ``dff_1``     g04   27.3 um  CLK, D, SE, SI, QN
                 sample
================ ===================== ============= ===== ======== =====================================

Spare names are ``spare_gNN_`` and the name in the table. Three layout runs settled the table.
The first had the flops in g02 and g05, and its hold at FF was -13.2 ps on the sample flop's D,
since the count bit comes from a gated branch of the core clock: two spare buffers went in. The
flops then moved to g04, which shortened the wire that they add to their clock leaf (below), and
the write-and-data term moved from a NAND2 in g02 on the slave's buffered ``write`` net to two
cells of g07, because the 30 um branch that it hung on that net cost the update controller's
control paths 48 ps of setup slack. In the third run g07's ``ao22_1`` left an end-of-line spacing
error between its A1 and A2 routes on M2, so ``ao22_4`` took its place. The distance is the
longest new wire of the cell, from an input to the nearest pin already on its net or from the
output to its farthest load, from the cells' origins, all within R (68.8 um).

Both flops take their clock from an ungated leaf of the ``axi_clk`` tree. 46 of the 75 ``axi_clk``
flops sit behind the slave's data and configuration clock gates, which are open only for an
access, so a flag there would miss every block that ends between accesses. Three ungated leaves
lie within reach of g04. Their arrivals, each the mean of its registers' on release 3.0's
extraction (spare stage report), are:

========================= ============== ============== ============== =================================
Leaf                      Driver from    Arrival SS     Arrival FF     Registers
                          g04            (mean 395.0)   (mean 202.9)
========================= ============== ============== ============== =================================
``clknet_leaf_4_axi_clk`` 9 um           396.4 ps       202.5 ps       request, phase and reset stages
``clknet_leaf_3_axi_clk`` 26 um          397.3 ps       203.4 ps       AXI response and state flops
``clknet_leaf_2_axi_clk`` 57 um          396.1 ps       203.3 ps       AXI address and strobe flops
========================= ============== ============== ============== =================================

The three lie within 2.3 ps of the mean. ``clknet_leaf_4_axi_clk`` is nearest at FF and needs the
shortest wire, and it holds none of the AXI port registers from which the port budgets count, so
the flops take it. They join chain 4 between ``u_axi.data[0]`` and ``u_axi.read_slice[1]``, whose
link runs 12 to 21 um from them, on the scan enable of their neighbours (``net3062``). Chain 4
grows from 75 to 77 flops, so a bit still leaves it inverted.

The groups used lose exactly the cells taken, and stay complete at their lowered counts: g01
16 spares (3 used), g02 16 (3 used), g03 12 (7 used), g04 17 (2 used), g05 14 (5 used), g07 17
(2 used). The top keeps 282 unused spares of its 304.

Sizes
-----

The estimate was about 28,000 cells and three SRAMs for a slice and about 12,000 cells for the
top, or 236,000 cells for the cluster. ``NUM_CROSS`` moves the size most, and it was to be set
once, after the first synthesis and within 2 to 6, to bring the slice nearest 28,000 cells. Every
cross term adds one 6x6 product, four weighted products, four taps (24 flops) and one more input
to each of the four adder trees.

The slice synthesized to 12,153, 13,256 and 14,664 cells at ``NUM_CROSS`` = 2, 4 and 6, so
``NUM_CROSS`` is 6, the top of its range. Even there the slice is about half the estimate, and no
logic was added to make up the difference. The top synthesizes to about 4,500 cells. The cluster
is therefore about 122,000 cells and 24 SRAMs, about half of the 236,000 cells that were
estimated.

=================== ========= ====================================== ===============================
Level               Estimate  First synthesis, ``NUM_CROSS`` = 6     Sign-off runs
=================== ========= ====================================== ===============================
``eq_slice``        28,000    14,664 cells, 2,123 um2, 2,675 flops   14,517 cells
top of the cluster  12,000                                           4,868 cells
cluster             236,000   about 122,000 cells                    about 121,000 cells
=================== ========= ====================================== ===============================

The sign-off runs synthesize the RTL as it stands after later changes, at 900 ps in releases 4.0
and 5.0 (runs, release 4.0 and release 5.0), with ``EVENTS`` in the top.

The SRAM words are wide enough for every choice of ``NUM_CROSS``:

==================== ===================================== =============================================
SRAM                 Words used of 128                     Bits used
==================== ===================================== =============================================
two snapshot SRAMs   128 snapshots                         72 window and 32 error bits of 128
coefficient SRAM     4 x (12 + ``NUM_CROSS``), 56 to 72    32 coefficient and 19 gradient bits of 64
==================== ===================================== =============================================

The gradient widths follow from the operand ranges. The error and every feature lie within -32 to
32, so one product is at most 2^10 in magnitude and the sum over 128 snapshots at most 2^17. A
partial gradient of +2^17 needs 19 bits with its sign, and the sum of eight, at most 2^20, needs
22. MU can shift that by up to 15 places, so the step saturates to 32 bits.

RTL freeze
----------

The RTL is frozen from the release run on (runs, release run of both levels). The die was
448.69 x 178.47 um, 80,077 um2, from the 45.36 x 155.52 um slice that 52% starting utilization
gives and the row of eight slices at 2.5 to 1; release 5.0 keeps the slice and takes the die to
424.49 x 169.56 um, 71,977 um2, with strips sized from their contents. Later RTL changes need a reason from a report, a
review or a failing test.
