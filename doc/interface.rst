Luganville-EQ interface
=======================

This page gives what can be seen at the ports and registers of ``eq_cluster`` and of its partition
``eq_slice``. The arithmetic of the equalizer and the update is in the specification (the plan,
section Function); this page repeats only what a port or register shows. A testbench can be
written from the two pages alone.

Conventions
-----------

All buses are packed time step major, channel minor. Samples, taps, errors and coefficients are
two's complement. ``clk`` is the core clock (900 ps) and ``axi_clk`` runs at half its rate,
each rising edge aligned with every second rising edge of ``clk``. A "cycle" without a clock
name is a ``clk`` cycle.

Ports of eq_cluster
-------------------

=================== ===== ====== ========= ==============================================================
Port                Width Dir    Clock     Meaning
=================== ===== ====== ========= ==============================================================
``clk``             1     in               core clock
``rst_n``           1     in     async     core reset, active low
``axi_clk``         1     in               configuration clock, ``clk`` divided by two
``axi_rst_n``       1     in     async     configuration reset, active low
``axi_rst_out_n``   1     out    async     configuration reset of the next cluster, from this cluster's synchronizer
``sample_in``       192   in     clk       ``sample_in[24k+6c +: 6]`` is channel c of time step k
``overlap_in``      48    in     clk       previous cluster's steps 6 and 7, one cycle behind ``sample_in``
``eq_out``          256   out    clk       ``eq_out[32k+8c +: 8]`` is the equalized sample y of channel c, step k
``overlap_out``     48    out    clk       steps 6 and 7 of ``sample_in``, registered once
``s_axi_aw*``             in/out axi_clk   ``awvalid``, ``awready``, ``awaddr[13:0]``
``s_axi_w*``              in/out axi_clk   ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
``s_axi_b*``              in/out axi_clk   ``bvalid``, ``bready``, ``bresp[1:0]``
``s_axi_ar*``             in/out axi_clk   ``arvalid``, ``arready``, ``araddr[13:0]``
``s_axi_r*``              in/out axi_clk   ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
``m_axi_aw*``             out/in axi_clk   ``awvalid``, ``awready``, ``awaddr[13:0]``, to the next cluster's slave
``m_axi_w*``              out/in axi_clk   ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
``m_axi_b*``              in/out axi_clk   ``bvalid``, ``bready``, ``bresp[1:0]``
``m_axi_ar*``             out/in axi_clk   ``arvalid``, ``arready``, ``araddr[13:0]``
``m_axi_r*``              in/out axi_clk   ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
``scan_en``         1     in               scan shift enable, 0 in functional mode
``scan_in``         5     in               chains 0 to 3 on ``clk``, chain 4 on ``axi_clk``
``scan_out``        5     out              as ``scan_in``
=================== ===== ====== ========= ==============================================================

``overlap_in[24s+6c +: 6]`` for s = 0, 1 is channel c of the previous cluster's step 6 + s, and
``overlap_out`` is packed the same way. The AXI ports carry the full names ``s_axi_awvalid`` and
so on. The protection signals of AXI4-Lite are left out because the slave does not use them. The
master port ``m_axi_*`` has the slave's signals with the directions turned round (``m_axi_awvalid``
is an output, ``m_axi_awready`` an input), so that it abuts the next cluster's slave in a lane.
Every output of both AXI ports comes from a register and every input ends at one, so no path runs
from one port to another. The master port and ``axi_rst_out_n`` came with release 6.0, which also
widened the address from 12 to 14 bits.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

* ``eq_out`` word n carries the outputs for the sample word that was on ``sample_in`` in cycle
  n - 8, so the latency is 8 cycles (limit 13).
* ``overlap_out`` in cycle n carries steps 6 and 7 of the word on ``sample_in`` in cycle n - 1.
* ``overlap_in`` in cycle n belongs with the word on ``sample_in`` in cycle n - 1. A single
  cluster closes its own lane when ``overlap_out`` is fed back to ``overlap_in`` through one more
  register, which is what the lane does on its wrap-around.

Ports of eq_slice
-----------------

Every input and output of the slice is a register inside the slice.

=============== ===== === ==============================================================================
Port            Width Dir Meaning
=============== ===== === ==============================================================================
``clk``         1     in  core clock
``rst_n``       1     in  synchronous reset, active low, already synchronized and registered by the top
``window_in``   72    in  ``window_in[24t+6c +: 6]`` is x_c[k-t], t = 0, 1, 2
``slice_out``   32    out ``slice_out[8c +: 8]`` is y_c
``grad_out``    32    out partial gradient (sign extended) or a coefficient, qualified by ``grad_valid``
``grad_valid``  1     out ``grad_out`` holds a result
``bcast_in``    32    in  a step or a coefficient, qualified by the operation in ``ctl_in``
``ctl_in``      18    in  command word, below
``scan_en``     1     in  scan shift enable
``scan_in``     4     in  four chains
``scan_out``    4     out four chains
=============== ===== === ==============================================================================

The command word ``ctl_in`` holds two independent fields, so that a capture and a coefficient
operation can arrive in one cycle.

============== ============ ==========================================================================
Bits           Field        Meaning
============== ============ ==========================================================================
``[6:0]``      snap_addr    snapshot address for a capture
``[7]``        capture      write the snapshot of this window and its errors at snap_addr
``[14:8]``     coef_index   coefficient index c for the operation below
``[17:15]``    coef_op      0 none, 1 gradient, 2 funnel, 3 apply, 4 write, 5 read, 6 init
============== ============ ==========================================================================

Operations:

gradient
  Starts the gradient phase. The slice reads its 128 snapshots once per feature and writes each
  partial gradient beside its coefficient. It takes exactly ``GRADIENT_CYCLES`` =
  128 x (12 + ``NUM_CROSS``) + 16 cycles, after which the coefficient SRAM is free again. No other
  coefficient operation may arrive during that time.
funnel
  Reads word c, returns its partial gradient on ``grad_out`` with ``grad_valid``, and holds the
  coefficient until its step returns. Funnel operations arrive on every second cycle.
apply
  ``bcast_in`` holds the step for the oldest coefficient in flight. The slice writes
  sat32(C - step) with a zero gradient and refreshes that tap. Apply operations arrive in the cycles
  between funnel operations, in the order of the funnels.
write
  ``bcast_in`` holds a new coefficient for c. The slice writes it with a zero gradient and
  refreshes the tap.
read
  Returns coefficient c on ``grad_out`` with ``grad_valid``.
init
  Writes the default coefficient of c with a zero gradient and sets its tap to the default.

``grad_valid`` rises a fixed number of cycles after the funnel or read operation arrived, the same
for both, and the top relies on that number.

Registers
---------

The slave serves a request whose hop count (address bits 13 and 12, below) is 0 and decodes
``awaddr[11:0]`` and ``araddr[11:0]``. An address whose two low bits are not
zero, an address that is not listed, a write to a read-only register, or a write whose ``wstrb``
is not ``4'b1111`` ends with SLVERR and changes nothing. Every read that ends with SLVERR returns
zero data. An access that ends with SLVERR for its address, its strobes or a read-only register
takes a register access's time, 2 + 5n ``axi_clk`` cycles (Ordering and latency, below). Unused
bits read as zero and ignore writes.

=========== ============== ====== ======== ===========================================================
Offset      Name           Access Reset    Fields
=========== ============== ====== ======== ===========================================================
``0x000``   ``CTRL``       RW     0        ``[0]`` ADAPT_EN: run update blocks back to back
``0x004``   ``STATUS``     RO     1        ``[0]`` IDLE: the update controller runs no block
``0x008``   ``STRIDE``     RW     0        ``[5:0]`` S - 1, capture stride S from 1 to 64
``0x00C``   ``MU``         RW     8        ``[3:0]`` step shift: step = sat32(G << MU)
``0x010``   ``READ_SLICE`` RW     0        ``[2:0]`` slice whose coefficients ``COEF`` reads return
``0x014``   ``BLOCKS``     RO     0        ``[15:0]`` update blocks completed since ``rst_n``, wrapping
``0x018``   ``GRAD_PEAK``  RO     0        ``[21:0]`` largest \|G\| over the steps of the last completed block
``0x01C``   ``EVENTS``     RW1C   0        ``[0]`` BLOCK_DONE: an update block has completed since the bit was
                                               last cleared; writing 1 clears it
``0x400``   ``COEF[c]``    RW     default  coefficient c at ``0x400 + 4c``, c = 0 to 4 x (12 + ``NUM_CROSS``) - 1
=========== ============== ====== ======== ===========================================================

``CTRL``, ``STRIDE``, ``MU``, ``READ_SLICE`` and ``EVENTS`` live in the ``axi_clk`` domain. ``STATUS``,
``BLOCKS`` and ``GRAD_PEAK`` are read from the core. ``CTRL`` is reset by ``axi_rst_n`` and also by ``rst_n`` alone,
so a core reset always leaves adaptation disabled. The other writable registers are reset by
``axi_rst_n`` only. A write that sets ADAPT_EN with the controller idle starts a block at once, so
every read after its response returns ``STATUS.IDLE`` = 0 until the block ends.

Gradient peak
~~~~~~~~~~~~~

``GRAD_PEAK`` lets software choose MU. It holds the largest magnitude of the gradient sum G over
the 4 x (12 + ``NUM_CROSS``) coefficient steps applied in the last completed update block, so
G = -2^21 reads as 2^21 and G = 0 for every step reads as 0. The largest MU that keeps every step
of such a block below 2^31 is the largest MU with ``GRAD_PEAK`` x 2^MU < 2^31. A block is complete
when its last step is applied, and ``BLOCKS`` counts it in the same cycle. A coefficient read
that passes the adder between blocks is not a step and never changes ``GRAD_PEAK``.
``GRAD_PEAK`` reads 0 from ``rst_n`` until the first block completes. ``axi_rst_n`` alone leaves
it unchanged, and a write to it ends with SLVERR like a write to any read-only register.

``GRAD_PEAK`` is part of release 1.1, which adds it to release 1.0 as a change of the top alone
(the ECO's record in runs/). In release 1.0 the offset ``0x018`` is unlisted.

Block done
~~~~~~~~~~

``EVENTS.BLOCK_DONE`` tells software, in one read, whether the cluster has completed an update
block since software last cleared it, which ``BLOCKS`` (a wrapping count) and ``STATUS.IDLE`` (0 while blocks
run back to back) cannot.

* Set: in the ``axi_clk`` cycle in which ``BLOCKS``, as the AXI domain sees it, counts a completed
  block. A read of ``BLOCKS`` in the following cycle returns the new count. ``EVENTS`` shows a
  completed block to reads one ``axi_clk`` cycle later than ``BLOCKS`` and ``GRAD_PEAK`` do.
* Clear: a write to ``0x01C`` with ``wstrb`` = ``4'b1111`` and ``wdata[0]`` = 1 clears the bit and
  ends with OKAY. A write with ``wdata[0]`` = 0 ends with OKAY and leaves the bit. Bits 31 to 1
  read as zero and ignore writes. An unaligned address or a partial ``wstrb`` ends with SLVERR and
  changes nothing, as for every register.
* A block that completes in the cycle in which a clear takes effect leaves the bit set: no
  completed block is lost. A read in the cycle in which a block ends may return the old or the new
  value, as a read of ``BLOCKS`` may.
* ``axi_rst_n`` clears the bit, alone or with ``rst_n``, and a block that completes while the
  slave is in reset does not set it. The slave leaves its reset on the fourth ``axi_clk`` edge
  after ``axi_rst_n`` rises, because the release passes its synchronizer and one more register
  pair, so a block that the AXI domain counts in those first cycles is not reported either.
  ``rst_n`` alone leaves the bit as it is.
* No reset sets the bit, alone or together, in any cycle. In particular the core reset's return
  of ``BLOCKS`` to 0 is no completed block, whatever the count was and whichever ``clk`` edge,
  aligned with ``axi_clk`` or not, the reset reaches first. The count and the end of the
  coefficient initialization change on the same core edge, so the AXI domain sees both together.

``EVENTS`` came with release 3.1, which added it to release 3.0 in metal and vias alone from the
top's spare cells (ECO 2, its record in runs/). From release 4.0 on it is part of the RTL. In
release 3.0 and before, the offset ``0x01C`` is unlisted.

Coefficient access
~~~~~~~~~~~~~~~~~~

A read of ``COEF[c]`` returns coefficient c of the slice that ``READ_SLICE`` names, as it is in
that slice's coefficient SRAM when the read reaches the slice. A write of ``COEF[c]`` writes the
value to coefficient c of all eight slices and sets the taps that follow from it. Every word that
enters ``sample_in`` after the write's response is equalized with the new taps. The write
ends with OKAY only when ``CTRL.ADAPT_EN`` is 0 and the update controller is idle
(``STATUS.IDLE`` = 1) at the time the write reaches the core. Otherwise it ends with SLVERR and
changes nothing. Clearing ADAPT_EN lets a running block finish, so software waits for IDLE before
it writes coefficients.

A coefficient access is carried out between update phases that do not hold the coefficient SRAM:
while the controller is idle or capturing, it completes within 40 cycles. A read that arrives
during the gradient, funnel or apply phase waits until that phase has ended, at most
``GRADIENT_CYCLES`` + 200 cycles. A read that waited returns the coefficient after the update. A
write is answered at once, within 40 cycles, in every phase. Both bounds are counted from the edge
that takes the access to the first edge at which its response is valid.

Ordering
~~~~~~~~

* The slave takes one request at an ``axi_clk`` edge and carries out one transaction at a time.
  It raises ``awready`` and ``wready`` together, once ``awvalid`` and ``wvalid`` are both high, so
  it takes a write's address and data at the same edge.
* The readies come from registers, so the slave chooses at the edge before the handshake. When a
  read address and a write (address and data) both wait at that edge, the kind that was not taken
  last goes first, and the read after ``axi_rst_n``. When both wait at the first choice after the
  port opens again from ``rst_n``, either may go first. A waiting request is therefore taken after
  at most one transaction ahead of it, whatever the other channel does.
* A read and a write of one address complete in the order in which they were taken: the read
  returns the old value if it was taken first and the written value if the write was.
* A coefficient write and an update never meet on one coefficient, because the write is refused
  unless the controller is idle with adaptation disabled.
* ``BLOCKS``, ``GRAD_PEAK`` and ``STATUS`` are read from the core without waiting. A read in the
  cycle in which a block ends may return either the old or the new value.
* Writes to ``STRIDE`` and ``MU`` take effect at the start of the next block and never within one.

Configuration through the lane
------------------------------

Clusters abut in a lane, and only the first cluster's west edge can be reached by the chip. Each
cluster therefore passes configuration east: its slave takes every request, serves those with a
hop count of 0, and sends the others out of ``m_axi`` to the next cluster with the hop count less
one. The response comes back unchanged through every cluster on the way.

Address map
~~~~~~~~~~~

Bits [13:12] of ``awaddr`` and ``araddr`` are the hop count, and bits [11:0] pass unchanged. The
chip's interconnect attaches to the first cluster, so the lane is one 16 KB window:

=================== ============ ===================================================================
Address             Hop count    Served by
=================== ============ ===================================================================
``0x0000-0x0FFF``   0            cluster 0, the first of the lane (at the chip's interconnect)
``0x1000-0x1FFF``   1            cluster 1
``0x2000-0x2FFF``   2            cluster 2
``0x3000-0x3FFF``   3            cluster 3, the last
=================== ============ ===================================================================

Within each 4 KB window the registers are those of the table above, so ``0x2404`` is ``COEF[1]``
of cluster 2. A cluster that forwards a request checks nothing of it: a misaligned address, an
unlisted offset or a partial ``wstrb`` ends with SLVERR at the cluster that serves it, and the
SLVERR comes back as it was given.

Two bits reach the lane's four clusters, so the last cluster only ever sees a hop count of 0 and
never drives a valid on ``m_axi``. The chip ties its ``m_axi`` inputs (``m_axi_awready``,
``m_axi_wready``, ``m_axi_bvalid``, ``m_axi_bresp``, ``m_axi_arready``, ``m_axi_rvalid``,
``m_axi_rdata`` and ``m_axi_rresp``) low and leaves its ``m_axi`` outputs and ``axi_rst_out_n``
open. A chip with a shorter lane must not use hop counts past its last cluster, because such a
request is forwarded into tied inputs and holds the lane until ``axi_rst_n``.

Ordering and latency
~~~~~~~~~~~~~~~~~~~~

Each cluster carries out one transaction at a time, as before. A forwarded transaction holds the
cluster's slave until its response has passed back, so responses cannot pass each other and need
no tag, and the lane's traffic is serialized at the first cluster.

A register access to cluster n takes 2 + 5n ``axi_clk`` cycles from the edge that takes its address
at the first cluster to the first edge at which the response is valid there, when every port on
the way is idle and open: 2 cycles for cluster 0, 7, 12 and 17 for clusters 1 to 3. Each hop adds
one cycle in the forwarding cluster's slave, one in its master port's registers, the next
cluster's own accept and decode, and one cycle to carry the response back. At a cluster that
forwards, the request is valid on ``m_axi`` at the second ``axi_clk`` edge after its slave takes
it, and the response is valid on ``s_axi`` at the second edge after ``m_axi`` takes it. A
coefficient access adds its time in the target's core (Coefficient access, above).

Longest wait
~~~~~~~~~~~~

A request for cluster n is accepted by the first cluster once the transaction ahead of it has
ended there, and then waits at each cluster on its way until that cluster's port is open:

* The transaction ahead may be a coefficient access to any cluster during an update's gradient,
  funnel or apply phase. It ends at most ``GRADIENT_CYCLES`` + 200 = 2,520 ``clk`` cycles after it
  reached that cluster's core, plus 2 + 5n ``axi_clk`` cycles for its way through the lane.
* A cluster on the way that is in a core reset, or initializes its coefficients after one, accepts
  nothing until the initialization has ended, at most 4 x (12 + ``NUM_CROSS``) + 16 = 88 ``clk``
  cycles after ``rst_n`` rises at its pin, and two more ``axi_clk`` cycles for the AXI domain to see
  it. The chip decides how long ``rst_n`` stays low.

So, with no reset in the lane, a request waits at most about 2,520 ``clk`` cycles (1,260
``axi_clk`` cycles) and 17 ``axi_clk`` cycles more for the lane, and then takes its own 2 + 5n cycles.

Core reset of a cluster on the way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Forwarding lives in the AXI domain. ``rst_n`` and the coefficient initialization of a cluster stop
its slave from accepting new requests, including those for clusters further east, but they never
end or answer a request that the cluster has already forwarded: its response passes back when it
comes. The SLVERR that a core reset gives an outstanding coefficient access covers the cluster's
own coefficient accesses only. For example, cluster 1 may forward a read of ``COEF[c]`` to
cluster 2, which holds it through its gradient phase. A core reset of cluster 1 then changes
nothing for the read, which returns cluster 2's coefficient, and a later read of ``STATUS`` at
``0x2004`` returns cluster 2's ``STATUS``.

Reset chain
~~~~~~~~~~~

The lane's AXI domain is one reset domain. The chip drives ``axi_rst_n`` of the first cluster only,
and each cluster drives ``axi_rst_out_n``, the output of its own AXI reset synchronizer, into the
next cluster's ``axi_rst_n``.

* Assertion reaches every cluster at once, without a clock edge, because each synchronizer clears
  asynchronously and passes the low level straight on. The valid and ready outputs of both AXI
  ports fall in every cluster.
* Release moves east one synchronizer at a time. Cluster k's ``axi_rst_out_n`` rises on the
  2(k + 1)-th ``axi_clk`` edge after ``axi_rst_n`` rises at the first cluster, and cluster k's slave
  leaves its reset on the (2k + 4)-th edge: the 4th at cluster 0 and the 10th at cluster 3.
* No cluster's AXI domain is reset while a cluster west of it still waits for its response, so
  no response arrives for a request that a reset dropped.

Every cluster sees the assertion for at least as long as the first one, so the minimum length of
8 ``axi_clk`` cycles at the first cluster's pin clears the whole lane. A request presented at the
first cluster right after the release is accepted there and waits at each cluster east of it until
that cluster has left its reset.

Resets
------

=============== ============== =================================================================================
Reset           Minimum length What happens
=============== ============== =================================================================================
``rst_n``       16 clk cycles  All core control state, the slices' control state and the taps are reset.
                               The taps take their defaults at once, and after release the update controller
                               writes the default coefficient into every word of every slice's coefficient
                               SRAM. Counted from the release at the pin, this ends after at least
                               4 x (12 + ``NUM_CROSS``) and at most 4 x (12 + ``NUM_CROSS``) + 16 cycles. The
                               datapath pipeline is not reset, so ``eq_out`` is defined 8 cycles after the first
                               defined input.
``axi_rst_n``   8 axi_clk      The configuration registers take their reset values and the slave and master
                cycles         forget any transaction. AXI valid and ready outputs of both ports and
                               ``axi_rst_out_n`` fall with the reset, without waiting for a clock edge.
=============== ============== =================================================================================

The port accepts no transfer while ``axi_rst_n`` is low, while the core is in reset, or while the
coefficient initialization runs. After ``rst_n`` falls the port can still take a transfer on the
first two ``axi_clk`` edges, and takes none from the third. While ``rst_n`` alone is low:

* a coefficient access that is outstanding ends with SLVERR (read data zero), and an answer to it
  that comes later is dropped;
* ``CTRL.ADAPT_EN`` is cleared;
* ``STRIDE``, ``MU``, ``READ_SLICE`` and ``EVENTS`` keep their values, and their reads and writes
  wait until the port accepts again. A read taken on the first two ``axi_clk`` edges after
  ``rst_n`` falls returns the old or the reset value of ``CTRL``, ``STATUS``, ``BLOCKS`` and
  ``GRAD_PEAK``.

While ``axi_rst_n`` alone is low, the core drops every answer that it holds for the AXI domain and
ignores answers to requests made before the reset. The update controller finishes a running block
and then stays idle, because ADAPT_EN is now 0. The datapath runs on.

Each reset may be asserted at any time, in any cycle of a transfer, alone or with the other.
After release, the first access may be presented in the first cycle. A request that waits at the
release of ``axi_rst_n`` is taken on the sixth ``axi_clk`` edge after ``axi_rst_n`` rises at the
cluster's pin, two edges after its slave leaves its reset, unless the core is in reset or
initializes. It completes normally.
