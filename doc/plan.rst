Luganville-EQ specification
===========================

Luganville-EQ is one equalizer cluster of a direct-detection optical receiver. Every clock it takes
eight consecutive 6-bit samples on each of four Stokes channels and returns eight 8-bit equalized
samples per channel, 32 samples per clock at 1.0 GHz. Each output is a three-tap 4x4 FIR of the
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
4 x (12 + ``NUM_CROSS``) coefficients (64 at ``NUM_CROSS`` = 4). With h_c the tap of coefficient c,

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
   S x a cycles after the word of snapshot 0. The position of snapshot 0 is fixed by the design
   but not specified.
2. Gradient. For each feature f and output i the slice forms g_(4f+i) = sum over a of
   e_i[a] x feature_f[a] on 19 bits, and writes it beside coefficient 4f + i. The phase takes
   ``GRADIENT_CYCLES`` = 128 x (12 + ``NUM_CROSS``) + 16 cycles.
3. Funnel. For each coefficient in index order, the slices send g on ``grad_out``; the top adds
   the eight values (G, 22 bits) and forms step = sat32(G << MU).
4. Apply. Each slice writes C' = sat32(C - step) and refreshes the tap. Funnel reads and apply
   writes alternate on a two-cycle beat.

A block takes T = 128 S + 128 (12 + ``NUM_CROSS``) + F cycles, with F the funnel, apply and fill.
With 2 x 4 x (12 + ``NUM_CROSS``) cycles of funnel and apply and about 60 of pipeline, F is about
190 at ``NUM_CROSS`` = 4 and 250 at 6. The worst case, S = 64 and ``NUM_CROSS`` = 6, is about
10,800 cycles against the limit of 12,000.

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

``eq_out`` follows ``sample_in`` by 8 cycles (limit 13) and ``overlap_out`` by exactly one.

Clocking and resets
-------------------

``axi_clk`` is ``clk`` divided by two in the chip's clock generator, and arrives within 40 ps of its
aligned ``clk`` edge. Both clocks are timed together. The AXI domain holds a phase register that
toggles on every ``axi_clk`` edge. The core samples it every cycle, and so knows which of its edges
is aligned with the next ``axi_clk`` edge.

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

The first synthesis gives ... um2 of cell area for ``eq_slice`` (first synthesis of the slice, in
the table of runs). Until that figure is in, the outline rests on the size estimate. Of the 28,000
cells about 2,300 are scan flops at 0.36 um2 and the rest average about 0.10 um2, so the cells
take about 3,400 um2. At the starting utilization of 52% they need 6,540 um2 of rows. The SRAM
column adds about 19 x 71 um (three macros of 16.72 x 21.6 um with a 2 um keep-out on the pin
side, between the macros and at the south end of the column), or about 1,350 um2. The slice needs
about 7,890 um2 in all.

We fix the width at 48 um, which is exactly 1,000 M5 tracks and gives a slice pitch of 58 um with
its channel. The height follows as 165 um (611 rows of 0.27 um). When the synthesized area is in,
only the height changes.

Inside the slice the datapath runs from south to north. The window register stands at the south
edge and the product array fills the south half, with every tap flop (384 at ``NUM_CROSS`` = 4)
placed beside its multiplier. The adder trees and the rounding and slicer stage follow, and the slice output
registers stand at the north edge. The three SRAMs form a column on the west edge of the north
half. Their pins are all on M4 on one long side (the west side in the kit's own orientation), so
the macros are placed mirrored (MY) and their pins face east, toward the update engine that fills
the rest of the north half.

Channels, strips and die
~~~~~~~~~~~~~~~~~~~~~~~~

The channels between slices are 10 um wide (limit 12 um). No bus feeds through a slice, so the
channels hold the repeaters of the strip buses and of the routes over the slices, one site every
58 um, and the vertical clock and scan routes between the two strips.

The south strip is 10 um tall. It holds the sample, alignment, west and overlap registers, about
480 flops, with the overlap register at the south-east corner beside the east pins. The north
strip is 12 um tall because its buses are wider (see the bus plan). It holds the output registers,
a station above each slice for the gradient, broadcast and control buses, the adder tree and
update controller at the centre, and the AXI slave with the configuration registers at the west
end.

============== ========================================== ==========
Dimension      Sum                                        Value
============== ========================================== ==========
die width      8 x 48 um + 7 x 10 um + 2 x 3 um           460 um
die height     165 um + 10 um + 12 um, rounded up         190 um
aspect ratio   460 / 190                                  2.4 to 1
============== ========================================== ==========

The 3 um at each end leave room for the edge pins and their keep-out. The target is about 2.5 to
1, and any slice height between 150 and 175 um keeps the ratio between 2.6 and 2.3 with the same
row.

Pins by edge
~~~~~~~~~~~~

Pins of ``eq_cluster``:

====== ============================================ ===== ============================================
Edge   Ports                                        Pins  Placement
====== ============================================ ===== ============================================
south  ``sample_in``                                192   24 pins of time step k under slice k
south  ``clk``, ``rst_n``                           2     centre
north  ``eq_out``                                   256   32 pins of time step k above slice k
north  ``scan_en``, ``scan_in``, ``scan_out``       11    beside the centre
west   ``overlap_in``                               48    lower part
west   ``s_axi_*``                                  106   upper part
west   ``axi_clk``, ``axi_rst_n``                   2     upper part, beside the AXI pins
east   ``overlap_out``                              48    lower part
====== ============================================ ===== ============================================

Bit i of ``overlap_out`` stands at the same height and on the same layer as bit i of
``overlap_in``, so that abutted clusters connect without a route.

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
feeds through a slice, so the eight copies of the slice carry no top-level wire. The slack and
slew columns are filled from the routed flat database.

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 10 22 7 7

   * - Bus
     - Width
     - Stations
     - Layers
     - Route
     - Worst flat slack
     - Worst slew
   * - windows
     - 8 x 72, from 240 register bits
     - alignment or west register, slice window register
     - M4 and M6 along, M5 into the slice
     - south strip, at most two slices sideways
     - not yet routed
     - not yet routed
   * - outputs
     - 8 x 32
     - slice output register, top output register
     - M3, M5
     - straight north into the north strip
     - not yet routed
     - not yet routed
   * - overlap in
     - 48
     - west register
     - M4, M6
     - south strip, west end
     - not yet routed
     - not yet routed
   * - overlap out
     - 48
     - overlap register
     - M4, M6
     - south strip, from the step 6 and 7 pins to the south-east corner
     - not yet routed
     - not yet routed
   * - gradient fan-in
     - 8 x 33
     - slice port register, station above the slice, station at the adder, adder tree
     - M4, M6, M7
     - north strip, and over the slices on M6 and M7 where the strip is full
     - not yet routed
     - not yet routed
   * - broadcast and control
     - 50 to every slice
     - register at the centre, station above each slice
     - M6, M7
     - north strip
     - not yet routed
     - not yet routed
   * - AXI and configuration
     - 106 pins, about 80 wires to the controller
     - slave registers at the west end, request and answer registers at the controller
     - M4, M6
     - north strip, west end to the centre
     - not yet routed
     - not yet routed

The north strip is the crowded one. West of the centre about 130 gradient wires from four slices,
the 50 broadcast and control wires and about 80 wires between the AXI slave and the controller run
side by side, about 260 in all. Twelve microns give 250 M4 tracks and 187 M6 tracks, but the
rails, the strip's own cells and the vertical routes of the outputs take a good share of them. The
gradient lanes of the outer slices therefore leave the strip, run over the slices on M6 and drop
to their stations on M7. Over a slice M6 offers about 2,500 tracks less the top's power straps.
The south strip carries at most about 100 wires past any channel (48 window wires and the overlap)
on 208 M4 and 156 M6 tracks.

The longest gradient lane runs about 200 um, from the station above slice 0 or 7 to the station
at the adder. Buffered M6 costs about 1.7 ps per um at SS, so with 110 ps of clock-to-output and
about 60 ps of setup and uncertainty the stage needs about 510 ps of its cycle. The broadcast runs
the same distance the other way. The outgoing overlap runs from the step 6 and 7 pins to the
overlap register at the south-east corner, at most about 110 um, well inside the 550 ps that the
``sample_in`` budget leaves.

``rst_n`` reaches every slice from a reset register in the south strip beside the slice's clock
pin. ``scan_en`` and the top's scan segments run in the north strip.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers of its own level, not from the
clock pin. The clock skew between the two levels is therefore outside the budgets, and only flat
timing across both levels shows it.

Slice
~~~~~

One set of budgets holds in all eight positions. Every slice port is a register inside the slice,
so the slice needs one short stage at each port and the wire belongs to the top.

============================== ==== ================== ======= ==================================
Port                           Dir  Maximum delay      Minimum Register in the top
============================== ==== ================== ======= ==================================
``window_in``                  in   600 ps             0 ps    alignment or west register
``rst_n``                      in   500 ps             0 ps    reset register beside the slice
``bcast_in``, ``ctl_in``       in   500 ps             0 ps    station above the slice
``slice_out``                  out  500 ps             0 ps    output register above the slice
``grad_out``, ``grad_valid``   out  500 ps             0 ps    station above the slice
``scan_en``, ``scan_in``       in   30% of the period  0 ps    scan segment of the top
``scan_out``                   out  30% of the period  0 ps    scan segment of the top
============================== ==== ================== ======= ==================================

The window budget is the one with wire in it. The longest window net runs from the alignment
register under slice k - 2 to the south pins of slice k, across slice k - 1 and two channels. At a
pitch of 58 um that is two pitches and the climb into the slice, about 120 um. Slices 0 and 1 take
their older samples from the west register at the west end, which is nearer. At SS the register's
clock-to-output is about 110 ps, and 120 um of M4 buffered about every 40 um costs three stages of
about 70 ps. The top needs about 320 ps, or 340 ps with the 5% derate, so the 600 ps budget leaves
it about 260 ps for detours and for the third branch of each sample net. The slice keeps 400 ps
less the 30 ps uncertainty for an input buffer and the window register's setup.

The other inputs come from registers beside or above the slice, at most about 30 um away, and the
top needs only its clock-to-output and one buffer, about 200 ps. The outputs are the same case
seen from the slice. Its output registers stand at the north edge, so about 200 ps of
clock-to-output and buffer fits well inside the 470 ps that a 500 ps output delay leaves after
uncertainty.

All minimum delays are 0 ps, so each side must be hold-safe on its own. In shift mode every port of
the slice takes 30% of the 10 ns period.

Top
~~~

The top's budgets are the specification's targets at its edges. The last column is the room that
each leaves for the top's own register and wiring.

============================ ========= ================== ======= ============
Port                         Clock     Maximum delay      Minimum Room inside
============================ ========= ================== ======= ============
``sample_in``                clk       in 450 ps          0 ps    550 ps
``eq_out``                   clk       out 400 ps         0 ps    600 ps
``overlap_in``               clk       in 650 ps          -50 ps  350 ps
``overlap_out``              clk       out 650 ps         -50 ps  350 ps
``s_axi_*`` inputs           axi_clk   in 1,000 ps        0 ps    1,000 ps
``s_axi_*`` outputs          axi_clk   out 1,000 ps       0 ps    1,000 ps
``scan_*``                   both      30% of the period  0 ps
============================ ========= ================== ======= ============

The overlap budgets and their negative minimums come from the seam between abutted clusters, which
the integration notes derive (Luganville-EQ integration notes, section The seam between clusters).
``rst_n`` and ``axi_rst_n`` are asynchronous and reach only their synchronizers. In shift mode
every port takes 30% of the 10 ns period.

Update interval
---------------

One update block takes

  T = 128 S + 128 (12 + ``NUM_CROSS``) + F cycles.

The first term is the capture of 128 snapshots S cycles apart. The second is the gradient phase
without its 16-cycle tail, and F collects that tail, the funnel and apply beats and the pipeline
fill. The testbench measures T from the first capture of a block to the last tap refresh of the
same block and reports it as ``update_cycles``.

============== ==== ============= ======= ========================== ========= ============
Case           S    ``NUM_CROSS`` 128 S   128 (12 + ``NUM_CROSS``)   F         T
============== ==== ============= ======= ========================== ========= ============
reset values   1    4             128     2,048                      about 190 about 2,370
worst case     64   6             8,192   2,304                      about 250 about 10,750
============== ==== ============= ======= ========================== ========= ============

The limit is 12,000 cycles. The worst case leaves about 1,250 cycles, so F could grow to about
1,500 cycles before the limit is reached. ``STRIDE`` holds S - 1 in six bits, so no larger stride
can be programmed.

Power and IR drop
-----------------

The cluster has one supply, ``VDD`` and ``VSS``. Static IR drop is at most 2% per rail, from the
cluster's supply pins to every cell. The drops of the two levels add, so the top takes 1.5% (from
its M9 pins through the mesh and straps to the slice supply pins and the strip rails) and the
slice 0.5% (from its M5 pins to its cells and SRAM pins). At the nominal 0.7 V these are 10.5 mV
and 3.5 mV. The analysis counts 1.5 mW for every SRAM, which is 4.5 mW per slice and 36 mW for
the cluster, and takes the power of the cells from the activity of the sustained workload.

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
keep their asynchronous reset because no ASAP7 scan flop has one. Chains never mix clocks. Each
slice has four chains on ``clk``. The top joins chain i of slices 0 to 7 with its own ``clk``
segments into core chain i (``scan_in[i]`` to ``scan_out[i]``, i = 0 to 3), and the flops of the
``axi_clk`` domain form chain 4.

Clock gates (``eq_clock_gate``, whose test enable is ``scan_en``) sit on the tap registers, the
update engine, the gradient path and the configuration registers. The datapath pipeline has none.
It runs in every cycle, so a gate there would save nothing and would only add insertion delay to
the pipeline's clock. During shift ``scan_en`` opens every gate.

Sizes
-----

A slice is about 28,000 cells and three SRAMs, and the top about 12,000 cells, so the cluster
holds about 236,000 cells and 24 SRAMs. ``NUM_CROSS`` moves the size most. It is set once, after
the first synthesis and within 2 to 6, to bring the slice nearest 28,000 cells (planned 4). Every
cross term adds one 6x6 product, four weighted products, four taps (24 flops) and one more input
to each of the four adder trees.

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
