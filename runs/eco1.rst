ECO 1: GRAD_PEAK on the routed top
==================================

ECO 1 adds the register ``GRAD_PEAK`` (offset ``0x018``, the largest \|G\| of the last update
block) to release 1.0 as a change of the top alone. Release 1.0's RTL, scripts and constraints
stay as they are. The RTL and bench change is ``eco/eco1.patch``, which ``make eco1-source``
applies to a copy under ``build/eq_cluster_eco1/src``. The layout starts from a copy of release
1.0's routed top after its hold ECO (``6_eco.odb``) and runs in its own flow variant and build
folder, one make target a step:

================ ======================================================================================
Target           Step
================ ======================================================================================
``eco1-synth``   synthesis of the patched top, as the release's top is synthesized
``eco1-cones``   the listed registers' fan-in cones copied from that netlist, the old cones swept
``eco1-place``   places for the new cells with every old cell locked, clock leaves, scan chain, buffers
``eco1-grt``     incremental global routing of the nets whose pins changed or moved
``eco1-route``   detailed routing
``eco1-repair``  timing of the patch on the extracted routes, repair of the new cells alone
``eco1-final``   fill, checks of the whole routed design, DEF, netlists and GDS
================ ======================================================================================

The figures below come from the ECO run of this session on the release 1.0 rebuild (the
sign-off of ``signoff/eq_cluster_eco1.toml``, its ``report.json``, and the ECO's own reports
under ``build/eq_cluster_eco1/db``). The release 1.1 run repeats them (runs, release 1.1).

What the ECO changed
--------------------

Synthesis of the patched top gives 44 new registers (``u_update.block_peak`` and
``u_update.grad_peak``, 22 bits each) and 417 cells in the fan-in cones of the new and the 33
changed registers (``u_axi.data[31:0]`` and ``u_axi.error``), 461 cells in all. These are copied
into the database under the prefix ``eco1_``, and the registers under their own names as scan
flops. Synthesis restructured logic that the RTL did not change, so registers cannot be told
changed by comparing the two netlists' structure. ``eco/eco1.registers`` lists them by name with
a reason, and the sign-off's equivalence of the patched layout with the patched netlist shows
that the list is complete.

============================================= ======== =====================================================
Cells                                         Count    Note
============================================= ======== =====================================================
copied from synthesis                         461      44 registers, 160 inverters, 70 AO32, 29 AO21, ...
buffers in front of old nets                  155      one BUFx2 beside the driver of each old net that the
                                                       cones read, the core reset register's net among them
repair of the new paths                       4        one on placement, three after routing
added in all (sign-off, frozen)               620      goal: at most 700
removed (sign-off, frozen)                    238      the old cones: 149 buffers, 35 inverters, 54 others
resized or moved old cells (sign-off, frozen) 0, 0     goal: none resized
nets rerouted (sign-off, frozen)              1,189    825 listed for new wiring, the rest moved by the router
============================================= ======== =====================================================

The 44 new flops take their clock from the leaf nets of the free clock's tree with the nearest
sink: 34 from ``clknet_leaf_21_clk`` and 10 from ``clknet_leaf_20_clk``, which moves no clock
buffer. They join scan chain 1 as one segment, ahead of ``u_funnel.partial[0][1]``, the 75th
flop of that chain after slice 3's scan output, whose old link ``_00888_`` now feeds the segment's
first flop. Their reset comes from the core reset register ``u_resets.core_stages[1]`` through the
buffer beside it.

Slack before and after
----------------------

Each database is extracted on its own and timed at SS (setup) and FF (hold) with the functional
constraints (``build/eq_cluster_eco1/db/slack_compare.txt``, by ``scripts/eco_slack.py``). The
patch is the new cells' pins, the changed registers' D pins and the SI pin of the flop that the
new chain segment feeds.

============================== ========================== ==========================
Worst slack                    Release 1.0 (start)        ECO 1
============================== ========================== ==========================
setup, the patch's endpoints   +155.7 ps (``u_axi.data``) +18.2 ps (``block_peak``)
setup, the rest                +12.1 ps                   +9.1 ps
hold, the patch's endpoints    +10.1 ps                   +8.9 ps
hold, the rest                 +5.8 ps                    +5.4 ps
============================== ========================== ==========================

Outside the patch 3,636 endpoints lost more than 1 ps. 2,121 of them are setup paths from inputs,
whose worst is ``overlap_in[7]`` into ``u_samples.west_word[7]`` (12.1 to 9.1 ps), and 225 hold
paths to outputs (lowest 8.5 ps). Port budgets count from the mean clock arrival at the top's
registers, and the 44 new flops moved that mean, so every port path moved by 2 to 4 ps. Between
registers, 839 setup paths lost up to 53 ps but kept at least 28.6 ps, and 152 hold paths lost up
to 19.5 ps, the worst ``g_slice[2].u_station.slice_ctl[7]`` (SI, from ``u_crossing.answer_data[6]``,
27.9 to 8.4 ps) on the leaf net that gained 34 sinks. ``slack_compare.txt`` names every one.

The sign-off of the ECO'd top gives +10.6 ps of setup at SS (``overlap_in[27]``) and +5.6 ps of
hold at FF (``s_axi_wdata[23]`` into ``u_axi.data[23]``, a patch path), against +13.1 and +4.1 ps
for release 1.0's top. The new flops are clocked within 21.7 ps of the mean of the port registers
at SS (limit 50 ps). Flat timing of the slice and the ECO'd top passes in both modes at SS and FF:
setup +1.8 ps and hold +3.5 ps at the ports in functional mode (release 1.0: +2.7 and +3.9 ps).

Routing
-------

Incremental global routing took the 825 nets whose pins changed or moved, 208 of which had wires.
Detailed routing went from 345 violations in its first iteration to none in its sixth, and the
repair's second routing from 126 to none. The whole design then checks clean in the router
(0 violations, 0 wiring faults) and in the sign-off (routing, LVS, antenna n/a). The sign-off's
DRC finds the 2,086 M4.W.3 markers inside the slices that release 1.0's top has too, and nothing
else (pending row with 'tool:').

Sign-off
--------

``signoff run signoff/eq_cluster_eco1.toml``: every check passes but drc, which fails on the tool
row alone, so the verdict with the pending row is SIGNOFF OPEN. The [frozen] table starts from
release 1.0's routed top and keeps ports, pins, pin order, outline, placement, logic, clock tree
and netlist. Its except list, written by ``scripts/eco_frozen.py`` from the ECO's reports, holds
the new cells, the removed cells, the changed registers and the old flop whose SI the new segment
drives. The check names cells, not nets, and fails an entry that matches no change, so the clock
leaf nets, the chain link, the reset net and the fill stand in it through the cells on them. The
own checks on the ECO'd top pass: flat timing, scan shift through all five chains (chain 1 now
5,828 flops, 44 more than release 1.0's 5,784), the four-state reset run on the patched RTL and
netlists, the bus table (54 items) and the targets.

Failed attempts
---------------

==== ============================================================== ==========================================================
Try  What was seen                                                  What followed
==== ============================================================== ==========================================================
1    New cells placed at the mean of their pins, then legalized:    Detailed routing alone left 14,093 violations in its
     155 new cells in a 15 x 12 um box of the north strip.          first iteration and stopped at 5,172. Spreading with the
                                                                    global placer and padding left 8,772 to 9,771.
2    The router read without the cells' timing: the released top    The global and detailed routing steps read the Liberty
     with every signal wire removed left 218,348 violations after   files and the SDC. The ECO's route then closed from 345.
     its first iteration; with timing read, 603, closing at 0.
3    Setup repair on placement estimates saw 62 old endpoints       Setup repair runs on the extracted routes, with old cells
     failing, resized 183 cells and removed an old buffer although  kept in place and no buffer removal.
     it was dont_touch.
4    The cones loaded old nets directly. Old paths lost up to       A buffer of the patch beside the driver of each old net
     110 ps (``u_funnel.result_high[3]`` from ``read_slice[1]``:    that the cones read (155 nets).
     90.9 to -0.5 ps).
5    First RTL: the peak registers on the old engine and block      A clock gate of their own, then the free clock.
     gates. The block gate's leaf doubled its load:
     ``u_update.bcast[12]`` from ``block_mu[0]`` 32.0 to -5.1 ps.
6    A gate of their own (ICGx1 on the nearest leaf) for 44 flops:  The peak registers run on the free clock, their flops on
     slew 531 ps at its output. With four buffers below it the      the nearest leaves: 21.7 ps from the mean.
     sign-off's port skew was 147 ps at SS (limit 50), and 95 ps
     with an ICGx8DC.
7    \|G\| formed first and then compared: 21 logic levels, 945 ps, The comparison is G > peak or G < -peak, beside \|G\|.
     -0.4 ps at SS even with the late gated clock.
8    Fill after the repair took 5 ps from the patch (4.7 to -0.4).  The repair times the design with the rows filled.
9    New registers created with unescaped brackets in their names:  Names are escaped as the netlist reader stores them.
     94 nets unannotated in the sign-off's timing, power stopped.
10   Hold repair with every net of a new cell free buffered an old  Nets that an old cell or a port drives stay dont_touch.
     scan path (``g_slice[2].u_station.slice_ctl[7]``, SI).
11   An except list that named nets and the fill: 158 names         The list names cells alone.
     matched no change, and the check failed them.
==== ============================================================== ==========================================================

Not run or open
---------------

- The DRC tool row stays open, as in release 1.0.
- The ECO's steps were not run at another thread count. They repeat at eight threads, like the
  release's layout.
