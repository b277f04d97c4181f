ECO 2: block-done flag from the top's spare cells
=================================================

ECO 2 adds ``EVENTS.BLOCK_DONE`` (offset ``0x01C``, Luganville-EQ interface, section Block done)
to release 3.0's top in metal and vias alone, from the spare cells that the spare stage put into
it. Release 3.0's RTL, scripts and constraints stay as they are, so ``make`` still rebuilds its
databases. The RTL change (``eco/eco2_rtl.patch``) and the bench (``eco/eco2_bench.patch``) are
applied to a copy under ``build/eq_cluster_eco2/src``, and the layout is a hand delta
(``eco/eco2_delta.tsv``) on a copy of the top's spare database (``7_spare.odb``), in the flow
variant ``eco2`` with its own build folder:

==================== ==========================================================================
Target               Step
==================== ==========================================================================
``eco2-source``      the patched copy of the RTL and bench, with its own design.json
``eco2-synth``       synthesis of the patched top, the equivalence check's reference alone
``eco2-edit``        the delta's cells rewired on the nets that it names, every touched net's
                     wire removed (``db/1_edit.odb``)
``eco2-route``       those nets routed in a copy of the database with every other wire held as
                     special wiring (``db/2_route.def``)
``eco2-finish``      their routes taken back into the edited database, rule and wiring check of
                     the whole top, antennas (``db/3_finish.odb``)
``eco2``             DEF, netlists, GDS, picture and stage report under ``final/``, the nets whose
                     wiring changed, and the slack of every endpoint before and after
==================== ==========================================================================

The figures below come from the ECO run of this session on the release 3.0 rebuild of the
working build (the ECO's reports under ``build/eq_cluster_eco2/db``, its sign-off and the own
checks of ``make signoff``'s ECO steps). The release 3.1 run repeats them from a clean clone
(runs, release 3.1).

The delta
---------

The specification's mapping table (Luganville-EQ specification, section ECO 2: block-done flag)
gives each gate of the delta and its spare. The delta joins a term into the D net of the slave's
response error flop (an AND that clears the error for a good access of ``0x01C``) and one into the
D net of read data bit 0 (an OR with the flag on a read), and builds the flag and the count bit's
sample from 20 spare gates and 2 spare flops of groups g01 to g05 and g07, all from nets that the
slave already receives. A Python evaluation of the edited netlist against the intended functions
(16,384 patterns, 642 of them accesses of ``0x01C``) agreed on both D nets and both new flops
before the first layout run; the sign-off's equivalence check is the proof.

Three layout runs settled the mapping:

==== ================================================================ ==============================================
Run  What was seen                                                    What followed
==== ================================================================ ==============================================
1    Flops in g02 and g05. Routed clean, but hold at FF -13.2 ps on   Two spare BUFx2 of g05 in front of the sample
     the count bit's sample flop (D straight from the inverter of     flop's D. The count bit comes from a gated
     ``u_update.blocks[0]``); its leaf's 8 registers 11.8 ps later    branch of the core clock. The flops moved to
     at SS, the ``axi_clk`` mean 3.3 ps later.                        g04, 9 um from the leaf's driver.
2    Hold met, leaf delay down to +7.0 ps; the write term's NAND2 in  The term moved to an AO22 and a NAND2 of g07,
     g02 hung a 30 um branch on the slave's buffered ``write`` net    next to ``write`` and ``strobe_full``, and the
     (``net1866``): the update controller's control paths lost up to  flag's hold term takes data bit 0 from the flop's
     48 ps of setup slack (still above 36 ps).                        own QN beside it.
3    Route left 3 end-of-line spacing markers between the A1 and A2   ``ao22_4`` of g07 in its place; the run routed
     routes of g07's ``ao22_1`` on M2.                                clean.
==== ================================================================ ==============================================

Routing
-------

.. image:: ../doc/images/eq_cluster_eco2.png
   :alt: The west end of the north strip after ECO 2 (x 0 to 90 um, y 150 to 178.5 um), with the spares in use and the changed nets highlighted


The edit touched 52 nets: 22 new ones, 26 existing nets that gained or lost a pin (among them
``clknet_leaf_4_axi_clk``, the scan enable ``net3062``, the chain link ``_00585_`` and the two D
nets), and 4 tie nets whose spares were all taken (their tie cells stay with no wire). The
router routed the 48 nets that have two pins or more in 13 s with every other wire held, with no
violation and no pin short of an access point, outputs included. The rule and wiring check of
the whole top then found no violation and no open, and no antenna violation. ``db/wiring.txt``
(``scripts/eco_wiring.py``) compares every net's wire statements with release 3.0's final DEF:
52 nets changed, all of them touched, and none outside the list; with one net left off the list
the comparison fails and names it (``make eco2-wiring-selftest``). The longest rerouted existing
nets grew from 8.9 to 15.8 um (``_03194_``, the slave's ``write``), 18.4 to 38.9 um (the scan
enable) and 24.8 to 30.7 um (the clock leaf).

Slack before and after
----------------------

Each database is extracted on its own and timed at SS (setup) and FF (hold) in functional mode
(``db/slack_compare.txt``, by ``scripts/eco_slack.py``). The patch is the pins of the delta's
cells.

============================ ========================== ==========================
Worst slack                  Release 3.0 (start)        ECO 2
============================ ========================== ==========================
setup, the patch's endpoints +220.2 ps (``data[0]``)    +169.6 ps (``data[0]``)
setup, the rest              +7.9 ps                    +7.9 ps
hold, the patch's endpoints  +19.3 ps                   +20.4 ps
hold, the rest               +3.2 ps                    +3.2 ps
============================ ========================== ==========================

The same comparison with the shift constraints (a scratch run of ``flow/eq_cluster_eco2/slack.tcl``
on the ECO's database) gives the patch's endpoints at least +20.4 ps of hold at FF
(``u_axi.data[0]``'s SI; the new flops' D and SI +30.6 ps and more, ``u_axi.read_slice[1]``'s new
scan input +50.0 ps) and over 6.5 ns of setup. Every new path therefore keeps more than the
release's margins (+8.9 ps of setup and +4.4 ps of hold at the top) in both modes.

Outside the patch 1,720 of 14,306 endpoints moved by more than 0.1 ps, and ``slack_compare.txt``
names each with its start point. Their causes:

* The ``axi_clk`` tree: the leaf ``clknet_leaf_4_axi_clk`` gained the two flops and 6 um of wire,
  so its 8 registers (``u_axi.phase``, ``request_valid``, ``request_tag``, ``u_resets.axi_stages``
  and ``core_in_axi_stages``) arrive 7.0 ps later at SS and 3.2 ps at FF, and the new wires beside
  the ``axi_clk`` trunk add about 1 fF of coupling to ``clknet_0_axi_clk``, so that the other
  leaves arrive 1.5 to 3.0 ps later. 186 setup and 186 hold endpoints of ``axi_clk`` moved, by
  -15.0 to +9.5 ps of setup and -4.6 to +4.5 ps of hold, with at least 156.4 ps and 9.3 ps left.
  The AXI port budgets count from the ``axi_clk`` mean, which moved +2.7 ps at SS and +1.2 ps at
  FF, so 71 AXI port paths moved: the largest are the ready outputs (``s_axi_awready`` and
  ``s_axi_wready`` -11.3 ps of setup, from the later ``core_in_axi_stages[1]``) and read data bit 0
  (``s_axi_rdata[0]`` -8.3 ps, through the new OR); the hold of the AXI inputs moved by -0.8 to
  +1.3 ps.
* Rerouted nets with new loads: ``_03194_`` (``write``) slows the update controller's control
  registers by up to 30.1 ps of setup (``u_update.ctl_changed`` 173.0 to 142.9 ps, the clock
  gate's enable 85.4 to 55.3 ps), the count's inverter ``_03789_`` slows the ``blocks`` counter by
  up to 15.8 ps (``u_update.blocks[15]`` 112.2 to 96.4 ps), and ``init_done`` (``_03236_``) the
  slave's state by up to 15.0 ps (``u_axi.read_ready`` 369.8 to 354.9 ps).
* Coupling of the new wires to their neighbours moves the rest, mostly by less than 1 ps.

No moved path comes near its limit: the worst setup outside the patch stays +7.9 ps
(``overlap_in[16]``) and the worst hold +3.2 ps, as in release 3.0.

Clock arrival and port budgets
------------------------------

Flat timing of the slice and the ECO'd top (``make signoff``'s ECO checks) gives the means and the
register whose arrival the port budgets count from:

=========== ====== ====================== ========================================= ========================================
Clock       Corner Mean, 3.0 / 3.1 (ps)   Reference register, release 3.0           Reference register, release 3.1
=========== ====== ====================== ========================================= ========================================
``clk``     SS     365.6 / 365.6          ``fir_product[10][0][1]`` of slice 1      ``g_tap[67].tap[5]`` of slice 0
``clk``     FF     202.3 / 202.4          ``fir_product[0][2][5]`` of slice 4       ``fir_product[6][3][0]`` of slice 4
``axi_clk`` SS     391.5 / 394.2          ``u_resets.u_axi_sync.first_stage``       ``u_axi.word[5]``
``axi_clk`` FF     201.5 / 202.7          ``u_axi.data[14]``                        ``u_axi.word[5]``
=========== ====== ====================== ========================================= ========================================

The functional and the shift mode give the same registers. The ``clk`` tree is untouched, but
its flat mean moved by less than 0.1 ps through coupling, which made another register the
nearest, as in release 3.0: flat setup at SS fell from +2.2 to +1.0 ps (``overlap_in[16]`` into
``u_samples.west_word[16]``, the same path, its budget 1.15 ps later) and flat hold at FF from
+1.3 to +1.2 ps (``overlap_out``). The top's own sign-off moved less: +9.1 to +8.9 ps of setup
(``overlap_in[16]``) and +4.4 to +4.4 ps of hold (``overlap_in[35]``).

Sign-off
--------

``signoff run signoff/eq_cluster_eco2.toml`` names the patched copy's design.json, the
resynthesized netlist as the equivalence reference and the ECO's DEF and GDS. Its ``[frozen]``
table starts from release 3.0's final DEF and keeps base layers, pins, outline, netlist and clock
tree. The check describes a cell by what drives its inputs, so the cells that change are the 22
spares and the three old flops whose D or SI pin moved (``u_axi.error``, ``u_axi.data[0]``,
``u_axi.read_slice[1]``), 25 in all, which ``scripts/eco_frozen_list.py`` writes from the delta
with each reason. A tie cell that lost its loads or a driver that gained some (the leaf buffer
``clkbuf_leaf_4_axi_clk``) is no change to it: with those two named too, the check failed with
``3 frozen.except names that match no change``. Frozen passes 6 of 6 with cells added, removed,
moved and resized 0 and 52 nets rerouted; the fault that moves ``u_axi.word[2]``'s scan input to
a net of the ECO, a cell outside the mapping, fails it. Equivalence with the patched netlist passes 6
of 6 with no point left unproved, although the two flops keep their spare names where the
netlist has ``u_axi.block_done`` and ``u_axi.blocks_seen``.

The sign-off of the working run (``signoff run signoff/eq_cluster_eco2.toml -j 8 --record``,
after the slice's own run) gives SIGNOFF PASS with 31 items passed and antenna, rebuilt and record
not applicable: the bench's 16 runs on the patched copy, lines 99.3% and branches 98.6% of
coverage, mutants 100% (all) and 90% (control) with survivors 102 and 105, which release 3.0's top
has too, gate-level simulation 24 of 24, the three faults caught, equivalence, structure,
crossings, frozen, timing at every corner and mode, power (logic 4.6607 mW against 4.7 mW; release
3.0 4.6591 mW), drop, routing, LVS and DRC with no marker of a judged rule. The DRC's unjudged
markers in the rules that stock blocks break too came to 297,163, against release 3.0's 296,843;
they moved in rules on which the ECO drew nothing, such as the supply mesh's V7.M8.AUX.2 (+372),
so the difference is not the ECO's wiring, and no window list was compared.

Own checks
----------

On the ECO'd top beside the unchanged slice, with ``SPARE_USED_eq_cluster=eco/eco2_delta.tsv``:
flat timing 12 of 12 (setup +1.0 ps at SS and hold +1.2 ps at FF in functional mode, shift met),
the scan shift 11 of 11 with chain 4 at 77 flops, the four-state reset run 6 of 6 on the patched
RTL and the ECO's netlist, the targets 10 of 10 (SLVT 2.1%, drop 1.12% and 1.06%), the bus table
54 of 54, the spare report 7 of 7 at the top (22 spares in use, every group complete at its
lowered count, the farthest register 62.4 um from a complete group) and the floorplan rules 6 of
6 on both final DEFs. Each check's negative inputs fail it (``make signoff``'s ECO self-tests).
