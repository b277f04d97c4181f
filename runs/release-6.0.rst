Release 6.0
===========

Release 6.0 is commit 3794208 ("Release 6.0: configuration through the lane, ..."). Each cluster
serves the AXI requests whose hop count (address bits 13 and 12) is 0 and passes every other one
east through a master port ``m_axi_*`` on its east edge, which abuts the next cluster's slave, and
passes the AXI reset on through ``axi_rst_out_n``; ``axi_clk`` moves to the south edge
(specification, section Release 6.0: configuration through the lane). The slice is release 5.0's
file for file, and the top is laid out anew in release 5.0's die with release 5.1's bump map.

The run started from a clean clone of 3794208 with an empty build folder, on eight threads, and the
work tree stayed clean apart from ``runs/signoff.csv``, which ``make signoff`` records and this
record's commit carries:

.. code-block:: sh

   make signoff THREADS=8
   signoff run signoff/eq_slice_spares.toml --release --out build/release/eq_slice_spares
   signoff run signoff/eq_cluster_spares.toml --release --out build/release/eq_cluster_spares
   make handoff
   make handoff-selftest
   make check-seam-timed check-seam-timed-selftest
   make -j4 check-seam-drawn check-seam-drawn-selftest

The uniform grid sweep of release 5.1 was not run again: the die, the grid, the straps and the
slices are the same, and the top's drop at the map repeats release 5.1's to 0.01 points (below).
The whole run took 96.5 minutes (22:16 to 23:53 UTC). CI passed on a clean clone of 3794208 with an
empty ``HOME`` (15 steps, 13.3 minutes beside the release run), and on 79bec14, the commit of this
record, after it (15 steps, 13.4 minutes). The top's databases, final DEF and
netlist of the run are equal byte for byte to those of the working build from which the trials'
figures come, so the figures of the last trial are the release's.

============================================ =========================================================
Step                                         Time
============================================ =========================================================
``make signoff``                             53.4 minutes (3,203 s)
  slice layout and spare stage               119 s
  slice sign-off                             12.5 minutes
  slice spare stage's frozen check           30 s
  top layout, ECO and spare stage            206 s
  slice against release 5.0's manifest       3 s, with its self-test
  top sign-off                               27.5 minutes, beside the slice's ``--release`` run
  top spare stage's frozen check             42 s
  own checks and their negative tests        110 s and 139 s
  RTL against release 5.1                    about 2 minutes, with its self-test
``signoff run --release``, slice             21.6 minutes on four threads, beside the top's sign-off
``signoff run --release``, top               43.1 minutes on six threads, beside the hand-off and lane checks
``make handoff`` and its self-test           124 s and 31 s
``make check-seam-timed`` and self-test      5 s
``make check-seam-drawn`` and self-test      20.2 minutes, side by side (make -j4) with the top's ``--release`` run
============================================ =========================================================

Trials before the release
-------------------------

Four layouts of the top came before the release run, each from the one before it, on eight
threads in the working folder. Each decided something.

================================================ ================ ================ =================== =============
Layout                                           Setup at SS (ps) Hold at FF (ps)  Cell area (um2)     Outcome
================================================ ================ ================ =================== =============
1. the new RTL, no placement region              +9.7 (flow)      +5.0 (flow)      1,652 (route stage) the forwarder's flops spread over x = 264 to 371 um and into the channels
2. forwarder held to the east end by a region    -12.1 (flow)     +7.1 (flow)      n/a                 the ECO stopped: ``m_axi_awvalid`` short of setup
3. the master port's own reset synchronizer      +19.2            +6.6             1,755.3             sign-off passed but for the allowance of a constant ``bresp[0]``; 36 of the 87 crossing wires on M2 to M5
4. the crossing on M6 and M7 through its logic   +2.5             +5.5             1,735.9             the release's layout, after the ECO's fix below
================================================ ================ ================ =================== =============

The first layout left the master port's registers where the placer found their loads, between
x = 264 and 371 um and down into the channels between slices, although the specification stands
them beside the east edge by their pins. ``flow/eq_cluster/forward_region.tcl`` holds the
forwarder's cells (and later the master port's synchronizer) to the rows east of the middle of
slice 7, from 4.32 um below the lowest master pin up; repair and clock buffers stay free.

In the second, the ECO could not close ``m_axi_awvalid`` (setup -12.1 ps at SS after its rounds)
and ``m_axi_wvalid`` (-0.1 ps). Both outputs were the flag of the master port AND the slave's AXI
reset synchronizer, which stands by ``axi_rst_n`` at the west end. The -180 ps minimum of the
``m_axi`` outputs puts about 150 ps of hold padding at FF in front of each pin, which the synchronizer's
path then crossed the die to meet:

.. code-block:: text

   round 1, m_axi_awvalid: hold 24.6 to 37.9 ps, setup 17.9 to -7.9 ps, 1 delay cells, 1 buffers to LVT
   after the ECO, m_axi_awvalid: hold 39.8 ps fast, setup -12.1 ps slow
   Error: eco.tcl, 493 ECO leaves setup or hold failing at the slow corner

A second reset synchronizer on ``axi_rst_n`` (``u_resets.u_master_sync``) now stands with the
master port, forces its valid and ready outputs low and drives ``axi_rst_out_n``. Both
synchronizers clear at once on an assertion, and the forwarder's flags are reset by the slave's
registered reset, two cycles after either releases, so a synchronizer that releases a cycle apart
changes nothing (interface, section Reset chain). The third layout met +13.2 ps of setup and
+8.4 ps of hold after the ECO, and its sign-off passed every check but three: the allowance of
``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` as constant outputs matched nothing, since bit 0 now
passes back from the master port, and was taken out; the slice's report was older than the RTL,
which ``make signoff`` rebuilds; and the record of figures, which the release run renews.

``make check-buses`` on the third layout counted 87 wires across the die, of which 36 ran mostly on
M2 to M5 in the north strip: the read data, the response code, ``done``, ``write`` and two nets
driven by logic. ``long_runs.tcl`` took only nets whose source and sink were the two groups'
registers behind buffers, and the crossing passes logic at both ends (the slave's multiplexer onto
its data register, the forwarder's enables). It now takes every net on a path between the two
groups through logic that leaves both groups' spans (647 nets, 390 before), and the crossing runs
63% on M6 and 19% on M7.

The fourth layout then left four ``overlap_in`` registers short of setup after the ECO:

.. code-block:: text

   round 1, u_samples.west_word[29]$_DFF_P_/D: hold 0.6 to 15.9 ps, setup 10.1 to 11.2 ps, 3 delay cells, 9 buffers to LVT
   round 2, u_samples.west_word[29]$_DFF_P_/D: hold 24.5 to 24.5 ps, setup -8.3 to -8.3 ps, 0 delay cells, 0 buffers to LVT
   after the ECO, slow corner: setup WNS -8.8 ps, TNS -19.2 ps, hold WNS 24.1 ps, TNS 0.0 ps

Routed, the three delay cells gave 24 ps of hold for an estimated 15, and the ECO had no move that
gives hold back. ``flow/eq_cluster/eco.tcl`` now takes one of its own delay cells out again in a
later round where setup is short and hold keeps its margin without it, and puts it back otherwise:

.. code-block:: text

   round 2, u_samples.west_word[29]$_DFF_P_/D: hold 24.5 to 14.0 ps, setup -8.3 to 14.9 ps, 0 delay cells, 0 buffers to LVT, 1 delay cells out
   after the ECO, slow corner: setup WNS 0.8 ps, TNS 0.0 ps, hold WNS 24.1 ps, TNS 0.0 ps

The worst left is ``u_samples.west_word[1]``, whose delay cell could not come out without losing
its hold margin; the sign-off reads it at +2.5 ps. The port windows then failed on this layout
because a cache of clock-path pin handles outlived the flat link and named the wrong pins, which is
fixed (``flow/checks/port_windows.tcl``), and the bus table took its new row.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS eq_slice_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eq_cluster_spares: 30 passed; not applicable: frozen, antenna, rebuilt, record
   make signoff: every level SIGNOFF PASS and every own check passed
   (--release)
   SIGNOFF PASS eq_slice_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eq_cluster_spares: 31 passed; not applicable: frozen, antenna, rebuilt

The top's sign-off holds the locked limits of the new ports, ``s_axi_*`` at 1.0 ns each way with a
-100 ps output minimum and ``m_axi_*`` at 1.0 ns in and 1.08 ns out with -180 ps minima, and bounds
``axi_rst_out_n``, like the two reset inputs, by a maximum delay alone:

.. code-block:: text

   PASS  constrained  19 of 19 items passed
         note: timed by set_max_delay alone, with no port budget: axi_rst_n, axi_rst_out_n, rst_n
   PASS  coverage     3 of 3 items passed
         note: lines: 93.0% by the design's own bench alone, which is what binds at a release
         note: branches: 90.5% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed
         note: all: 100.0% by the design's own bench alone, which is what binds at a release
         note: control: 80.0% by the design's own bench alone, which is what binds at a release
         note: survivor 101 (control): rtl/eq_axi_forward.sv:79: u_axi.axi_reset_n stuck at 1 in 'if (!axi_reset_n) begin', in the logic of u_forward.rready
   PASS  drc          3 of 3 items passed
         note: the deck ran on 147 of the die's 731 windows; --seed draws others

================================ ========================== ========================= ========================
Figure                           Release 6.0                Release 5.1               Run
================================ ========================== ========================= ========================
setup at SS, slice / top         +34.7 / +2.5 ps            +34.7 / +14.2 ps          sign-off, slack
hold at FF, slice / top          +7.0 / +5.5 ps             +7.0 / +5.1 ps            sign-off, slack
flat setup at SS                 +5.8 ps (``overlap_out``)  +3.3 ps (``overlap_out``) ``make check-flat``
flat hold at FF                  +0.8 ps (``overlap_in``)   +7.5 ps (``overlap_in``)  ``make check-flat``
logic energy, slice / top        7.16 / 4.96 pJ             7.16 / 4.93 pJ            sign-off, goals (5.1 pJ)
top's cell area                  1,735.9 um2 (13,587 cells) 1,529.5 um2               sign-off
top's wire                       212.8 mm                   153.3 mm                  sign-off
top's drop at the map, VDD / VSS 1.31% / 1.30%              1.31% / 1.30%             sign-off, ir
both levels added, VDD / VSS     1.40% / 1.44%              1.40% / 1.44%             ``make check-targets``
clock slew at TT, top            42.7 ps                    35.4 ps                   sign-off, clocks
die area, slice / top            7,054 / 71,977 um2         the same                  sign-off, goals
SLVT share, cluster              7.0%                       7.1%                      ``make check-targets``
scan chain 4                     176 flops                  77 flops                  ``make check-scan``
spares' farthest register, top   58.0 of 68.8 um            63.9 um                   ``make spare-report``
================================ ========================== ========================= ========================

The top's setup slack of +2.5 ps is ``u_samples.west_word[1]``, an ``overlap_in`` register, whose
delay cell the ECO could not take back without losing its hold margin (section Trials). The flat
hold of +0.8 ps is ``overlap_in[37]``, against at most 0.7 ps that a move of the reference
register takes away (``make port-windows``). The clock slew's worst pin is a leaf of the master
port's gated clock (``u_forward.read_data[29]``). The top's cells grew by 206 um2 and its wire by
59 mm, most of it the hold padding of the AXI ports' minima (the ``m_axi`` inputs carry about
616 ps of it at SS) and the crossing of the die; the forwarder's unit holds 1,024 cells and draws
0.002 mW under the workload, which has no AXI traffic.

Ports of the AXI
----------------

``make port-windows`` gives every AXI path's window at SS and FF, on the slices' views and flat (the
two are equal, since no AXI path enters a slice):

=============== ===== ================================ ================================
Ports           Paths Worst setup at SS (margin)       Worst hold at FF (margin)
=============== ===== ================================ ================================
``s_axi`` in    69    ``s_axi_wdata[4]``, +152.3 ps    ``s_axi_awaddr[8]``, +33.4 ps
``s_axi`` out   41    ``s_axi_arready``, +129.2 ps     ``s_axi_rdata[7]``, +55.8 ps
``m_axi`` in    41    ``m_axi_rdata[29]``, +15.2 ps    ``m_axi_rdata[2]``, +8.8 ps
``m_axi`` out   69    ``m_axi_araddr[4]``, +16.1 ps    ``m_axi_wdata[19]``, +25.0 ps
``overlap_in``  48    ``overlap_in[1]``, +7.3 ps flat  ``overlap_in[37]``, +0.8 ps flat
``overlap_out`` 48    ``overlap_out[47]``, +5.8 ps     ``overlap_out[32]``, +10.5 ps
=============== ===== ================================ ================================

The bus check counts 87 wires across the die between the slave and the master port's registers,
52 eastward and 35 westward, 63% of them on M6 and 19% on M7, with +33.6 ps of flat setup and
+11.1 ps of hold (the bus table's new row). The floorplan rules find the 111 master pins level with
their slave partners (worst 0.0000 um), ``axi_clk`` 1.008 um from ``clk`` between slices 3 and 4,
and the 91 flops of the master port within the east end.

Slice against release 5.0
-------------------------

.. code-block:: text

   rebuild: PASS, all 9 files equal to the manifest's, byte for byte, each GDS with its dates zeroed
   selftest: release 5.0 comparison failed its bad input, as it must

The 9 files are the slice's spare-stage and final databases, final DEF, netlist and GDS, its LEF and
its three Liberty views. The top's rows of ``runs/release-5.0.sha256`` are no longer compared.

RTL against release 5.1
-----------------------

.. code-block:: text

   PASS eq_slice against ba5f2c3: 5852 points proved, 2743 registers and clock gates paired by name, 69 outputs and 222 pins of boxes among the points, 54 s
   PASS eq_cluster register bits: 1918 of the same names in both texts, 101 of one text alone and listed as changed, 0 of them without a flip-flop since nothing reads them
   PASS eq_cluster against ba5f2c3 as it stands: 237 of 5595 points differ and 222 bits stand on one side, all of them in the 61 listed changes, which all differ or stand on one side, 5 s
   PASS eq_cluster against ba5f2c3 with the listed changes cut: 5595 points proved, 2050 registers and clock gates paired by name, 420 outputs and 1032 pins of boxes among the points, 2 s
   selftest: the proof failed the moved register u_datapath.window_delay[0] as expected
   selftest: the top's proof failed the unlisted u_crossing.answer_valid and the listed u_axi.word as expected

``signoff/eq_cluster.rtl_changes.txt`` lists every change with its reason. Of release 5.1's
registers these changed their next state, all in the AXI slave:

=============================================== ==========================================================
Register                                        Change
=============================================== ==========================================================
``u_axi.state``                                 state FORWARD, entered from DECODE when the hop count is not 0
``u_axi.bvalid``, ``u_axi.rvalid``              also raised when a forwarded transaction is done
``u_axi.error``                                 also loaded from bit 1 of a forwarded response
``u_axi.data``                                  also loads a forwarded read's data; a register read needs hop count 0
``u_axi.adapt_en``, ``stride``, ``mu``,         a configuration write needs hop count 0
``read_slice``
``u_axi.block_done``                            the clear by a write of ``EVENTS`` needs hop count 0
``u_axi.request_valid``, ``request_tag``        a coefficient request needs hop count 0
``u_axi.u_data_gate``, ``u_axi.u_config_gate``  their enables follow the loads above
=============================================== ==========================================================

The new registers are the slave's ``hop``, ``byte_offset``, ``strobe`` and ``response_low`` with two
clock gates, the forwarder's eleven registers (90 bits) with four clock gates, and the master port's
reset synchronizer ``u_resets.u_master_sync``. Every other register of the top, including the
slave's ``word``, ``misaligned``, ``strobe_full``, ``write``, ``read_ready``, ``write_ready``,
``phase`` and ``blocks_seen``, is proved against release 5.1.

Testbench
---------

The cluster's testbench left the lock for this release and carries over with these changes:

================================== ======================================================================
File                               Change
================================== ======================================================================
``tb/eq_axi_master.sv``            address ports and task arguments widened to 14 bits
``tb/eq_axi_monitor.sv``           14-bit addresses; may sit between two clusters at a seam, where it
                                   checks the west cluster's master port, its valids and readies low in
                                   reset and never unknown
``tb/eq_cluster_tb.sv``            14-bit bus, every access at hop count 0, the new ports connected with
                                   the ``m_axi`` inputs tied low as at a lane's last cluster; new checks
                                   that ``m_axi`` raises no valid, its readies are never unknown and
                                   ``axi_rst_out_n`` follows ``axi_rst_n``; every check and FIGURE line kept
``tb/eq_cluster_scan_tb.sv``       14-bit bus and the new ports; ``m_axi`` valids low and
                                   ``axi_rst_out_n`` high during the scan pulse
``tb/eq_lane_tb.sv`` (new)         four clusters joined as a lane, below
``tb/eq_lane_stream.sv`` (new)     samples to all four clusters, each ``eq_out`` and ``overlap_out``
                                   checked against the forward path with the lane's own history
``tb/eq_axi_responder.sv`` (new)   a bench slave in place of cluster 1 for one run, with any response
                                   code and set delays
``scripts/check_xprop*``           the four-state run also watches the master port's valids and
                                   readies and ``axi_rst_out_n``
``scripts/check_scan_tb.sv``       the new ports connected
================================== ======================================================================

The lane testbench joins ``m_axi`` of cluster k to ``s_axi`` of cluster k + 1 and ``axi_rst_out_n``
to ``axi_rst_n``, the overlap with the wrap-around register, and runs every cluster on one ``clk``
and one ``axi_clk``. It is an extra bench of the top's configuration, so it counts for coverage and
mutants but not at a release. All nine runs pass in the sign-off (Verilator) and in four states:

============== ===============================================================================
Run            What it covers
============== ===============================================================================
registers      every register of every cluster at hop counts 0 to 3, reset values, read-only
               and write-1-to-clear registers, the error responses at each hop count, latency
coefficients   all 72 ``COEF`` of every cluster, a tap change seen in its own cluster alone
axi_reset      the first cluster's ``axi_rst_n`` at 8 cycles in every cycle of a read and a write
               to each hop count, then the first access after the release
core_reset     ``rst_n`` of clusters 0 to 2 while accesses to clusters further east pass through
held_read      cluster 2 adapting; cluster 1's ``rst_n`` at four points of a ``COEF`` read that
               cluster 2's gradient phase holds, then a ``STATUS`` read of cluster 2
longest_wait   a write queued behind a ``COEF`` read that cluster 3's gradient phase holds
min_resets     both resets at their minimum lengths, alone and together, from a random start
               state, in every cycle of a transfer (two runs, reads and writes; 444 resets)
responder      cluster 0's master port against the bench slave, all four response codes
============== ===============================================================================

.. code-block:: text

   FIGURE lane_latency_hop0 2        FIGURE lane_write_latency_hop0 2
   FIGURE lane_latency_hop1 7        FIGURE lane_write_latency_hop1 7
   FIGURE lane_latency_hop2 12       FIGURE lane_write_latency_hop2 12
   FIGURE lane_latency_hop3 17       FIGURE lane_write_latency_hop3 17
   FIGURE lane_held_read_cycles 2510
   FIGURE lane_longest_wait_cycles 2545

The latency is 2 + 5n ``axi_clk`` cycles as the interface gives it; the waits are in ``clk``
cycles. The longest wait starts within about one read of the gradient phase's start, so it may lie
up to about 60 cycles under the true maximum. Of the forwarder's mutants in the sign-off's draw,
four are killed (two by the cluster's bench, one by the lane's, one proved equivalent) and 101, its
``rready`` left out of the reset, survives: it breaks no rule at the ports in two states, and the
four-state run catches it (``tests/cases/eq_axi_forward.unreset.sv``). The four-state run's
figures:

.. code-block:: text

   PASS master port rtl: m_axi valid and ready outputs and axi_rst_out_n known at 2947 clk edges
   PASS master port netlist: m_axi valid and ready outputs and axi_rst_out_n known at 2947 clk edges
   four-state reset: 8 passed, 0 failed

Hand-off
--------

``make handoff`` wrote the views of both levels with the top's new ports and the bump map. Its
MANIFEST names 3794208 with one path of the work tree modified, ``runs/signoff.csv``, which
``make signoff`` had just recorded and which this record's commit carries. Its check passed 22 of
22 pairs of views and databases, among them the top's SDC files with ``axi_rst_out_n`` bounded by a
maximum delay alone, and the bump map against the sign-off's feed points; its self-test failed the
bad constraints, the swapped map and the bad views as it must.

.. code-block:: text

   PASS .../handoff/eq_cluster/eq_cluster_slow.func.sdc against .../handoff/eq_cluster/eq_cluster.v: design eq_cluster, 16 Liberty files; inputs bounded by set_max_delay alone: axi_rst_n rst_n; outputs bounded by set_max_delay alone: axi_rst_out_n; 48 tied spare flops without a clock
   hand-off check: 22 of 22 pairs agree


Seam as timed
-------------

``make check-seam-timed`` joins two clusters on the hand-off's Liberty views, with an ``axi_clk`` of
their own each, and holds every arc to the top's own timing of its hand-off netlist and SPEF within
3 ps; the lane's arcs match within 1 ps at both corners, overlap and AXI alike. A skew of ``axi_clk``
is the east cluster's arrival less the west cluster's.

.. code-block:: text

   PASS setup SS skew -200.0: receiver 200.0 ps earlier, worst 107.96 ps at bit 47, 0 of 48 bits fail
   PASS hold FF skew 100.0: receiver 100.0 ps later, worst 49.08 ps at bit 45, 0 of 48 bits fail
   PASS requests setup SS skew -280.0: east axi_clk 280.0 ps early, worst 225.60 ps at east/s_axi_wdata[4], 0 of 69 bits fail
   PASS requests hold FF skew 180.0: east axi_clk 180.0 ps late, worst 98.41 ps at east/s_axi_awaddr[1], 0 of 69 bits fail
   PASS responses setup SS skew 180.0: east axi_clk 180.0 ps late, worst 192.52 ps at west/m_axi_arready, 0 of 41 bits fail
   PASS responses hold FF skew -280.0: east axi_clk 280.0 ps early, worst 94.56 ps at west/m_axi_rdata[30], 0 of 41 bits fail
   seam timed: 40 passed, 0 failed
   selftest: receiver earlier by 333.0 ps for setup, later by 174.1 ps for hold
   selftest: the east cluster's axi_clk at -530.6 ps for request setup, 303.4 ps for request hold, 397.5 ps for response setup and -399.6 ps for response hold

============================================ ============================= =================
Case                                         Release 6.0                   Release 5.1
============================================ ============================= =================
overlap setup at SS, receiver 200 ps early   +108.0 ps, bit 47             +124.3 ps, bit 24
overlap hold at FF, receiver 100 ps late     +49.1 ps, bit 45              +54.6 ps, bit 16
AXI requests, setup at SS, east 280 ps early +225.6 ps, ``s_axi_wdata[4]`` none
AXI requests, hold at FF, east 180 ps late   +98.4 ps, ``s_axi_awaddr[1]`` none
AXI responses, setup at SS, east 180 ps late +192.5 ps, ``m_axi_arready``  none
AXI responses, hold at FF, east 280 ps early +94.6 ps, ``m_axi_rdata[30]`` none
============================================ ============================= =================

Each self-test skew fails its own case alone, 25 ps past the case's failing point: the overlap's
receiver 333.0 ps early fails setup (31 of 48 bits) and 174.1 ps late fails hold (48 of 48), the
east cluster's ``axi_clk`` at -530.6 ps fails request setup (1 of 69 bits), at +303.4 ps request
hold, at +397.5 ps response setup and at -399.6 ps response hold, each with the other three AXI
cases passing at the window's ends. A lane with a view missing fails.

Seam as drawn
-------------

``make check-seam-drawn`` builds the pair from the hand-off GDS and runs the flow's deck on the
three windows of 20 x 169.56 um (246, 344 and 629 s of the deck, side by side with its self-tests):

.. code-block:: text

   PASS overlap bus: 48 of 48 bits touch across the seam, overlap_out[i] of the west die on overlap_in[i] of the east die, on M4
   PASS AXI bits: 111 of 111 touch their partners, m_axi_*[i] of the west die on s_axi_*[i] of the east die and axi_rst_out_n on axi_rst_n, on M4, from y = 120 to 167.544 um
   PASS edge partners: each of the 159 pins of the west edge has its partner on the east edge, and each of the 159 of the east edge its partner on the west edge
   PASS other nets: 2735 conductor shapes of the west die and 1616 of the east die stand within 1 um of the seam, and no shape touches one of another net
   PASS supply: no VDD or VSS shape meets the other die at the seam
   PASS drc: the seam adds no rule and no marker beyond the two lone edges (12 rules with markers, 246 rules of the deck with none counted)
   seam as drawn: PASS, 24 findings

The per-rule counts are in the integration notes (section Seam as drawn). Every count at the seam
is the sum of the lone edges; the new top's edges move some markers (M4.S.5 48 against 32 in
release 5.1, M5.S.5 14 against none, V5.M6.AUX.2 3,870 against 3,630), which are among the rules
that the top's sign-off takes as broken by stock blocks too. The self-tests fail as they must:

.. code-block:: text

   FAIL outline: the dies overlap by 0.048 um (west die to x = 424.494, east die from x = 424.446)
   FAIL outline: a gap of 0.012 um between the dies, which must abut
   FAIL AXI bits: 0 of 111 touch their partners                  (the same gap)
   FAIL AXI bit m_axi_wdata[3]: m_axi_wdata[3] of the west die touches s_axi_wdata[4] of the east die, not s_axi_wdata[3]
   FAIL AXI bit m_axi_wdata[4]: m_axi_wdata[4] of the west die touches s_axi_wdata[3] of the east die, not s_axi_wdata[4]
   FAIL edge partners: west edge pins without a partner on the east edge (1): s_axi_rresp[1]

with the overlap bits 3 and 4 swapped and a missing LEF failing as in release 5.1.

Not run or not checked
----------------------

- The uniform 45 um grid sweep, which release 5.1 ran on release 5.0's layout (above).
- The top's DRC ran one draw in the release run, 147 of its 731 windows; a second draw
  (``--only drc --seed 2``) on the same layout in the working build passed too.
- The lane testbench is not counted at a release, so the master port's coverage at a release is
  the cluster testbench's alone, which ties its inputs low; the lane's runs and mutants are counted
  in CI and in ``make signoff``'s sign-off.
- The reset chain's release edge is checked as a lower bound in the lane, and the seam's timed
  check does not time ``axi_rst_out_n`` into ``axi_rst_n``, which the constraints bound by a
  maximum delay alone.
