eq_slice clock tree and the SRAM clocks
=======================================

The slice's tree is built on RVT buffers (BUFx4 to BUFx12f), with clock wires estimated as M5
(19 ohm/um against the platform's average of 51), and timing is repaired after the tree against the
constraints read again, so that the port budgets count from the mean arrival of the built tree.
Both runs below start from the same placement (2,675 registers, 74 clock gates, three SRAMs) and
differ only in how the SRAM clock pins join the tree. The figures are from ``make cts``, with
estimated wires, at the slow corner unless marked.

In both runs the SRAM clock pins are taken off the clock net before the tree builder runs, since it
would otherwise give them a macro tree of their own. In the first run each pin was then connected
to the nearest leaf net of the register tree that runs free of the clock gates. The SRAM clock pin
is 25 fF, about as much as a whole leaf of 20 flops, so that leaf slowed down together with its
flops::

    macro clock slow u_gradient.u_low_snapshots.u_ram/clk (ps) 269.0, +31.2 from mean
    port registers slow, farthest from mean (ps)     2675, 28.9 at u_datapath.slice_out[22]$_DFF_P_/CLK

The farthest port register sat 28.9 ps from the mean, just inside the 30 ps that sign-off allows,
and the late SRAM clocks cost hold buffers on the SRAM inputs.

In the second run every SRAM gets a buffer of its own (the strongest of the tree's list) beside its
clock pin, driven from the parent net of the nearest free leaf, so that it is a sibling of that
leaf buffer. No register leaf carries an SRAM any more::

    clock arrival slow: mean, least, most (ps)       238.1, 234.0, 243.2
    port registers slow, farthest from mean (ps)     2675, 5.1 at u_datapath.error[1][1]$_DFF_P_/CLK

.. list-table::
   :header-rows: 1

   * - Figure
     - SRAMs on a register leaf
     - SRAMs on their own buffer
   * - register arrivals, slow (ps)
     - 232.9 to 266.7
     - 234.0 to 243.2
   * - farthest port register from the mean, slow / fast (ps)
     - 28.9 / 15.2
     - 5.1 / 5.6
   * - SRAM clocks from the mean, slow (ps)
     - +15.9 to +31.2
     - +10.0 to +24.2
   * - hold buffers after the tree
     - 777
     - 667
   * - setup WNS slow / hold WNS fast (ps)
     - +32.0 / +10.1
     - +28.1 / +10.1
   * - cell area (um2)
     - 2452.9
     - 2445.7

We kept the second form. The SRAM buffers were later set to BUFx12f for all three, which brought
the SRAM clocks to +9 to +16 ps of the mean at the slow corner after routing.

Most hold buffers sit on scan hops, where a scan input takes the previous flop's output directly,
and on the ports, whose minimum delay is 0 ps from the mean arrival. About 50 ps of hold into the
SRAMs was met at both corners. The clock gates' own clock pins arrive 70 to 120 ps before the
registers, as they should, and the stock skew report counts them as targets of gating checks, so its
skew of about 160 ps is not the registers' skew.
