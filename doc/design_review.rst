Luganville-EQ design review
===========================

The plan of the cluster was worked through case by case before design work began, and every row
below is a fault that was shown with a concrete failing case. The specification carries each fix.
Rows R1 to R17 come from the first reading of the plan and rows S1 to S5 from a second one.
Rows E1 to E5 come from the review of ECO 1 (``GRAD_PEAK``, release 1.1), before its layout. They
were covered at release 1.1 (commit d046e45), whose ECO flow and slice check have since left
main. Rows P1 to P3 come from the review of the power recovery of release 2.0, rows L1 to L5
from the review of release 2.1, which draws the slice's SRAM supply landings legal on their own,
rows SP1 to SP5 from the review of release 3.0, which adds spare cells to both routed levels
(that review numbered them S1 to S5), rows B1 to B7 from the review of release 3.1, which
adds ``EVENTS.BLOCK_DONE`` to the top as ECO 2 from its spare cells, rows G1 to G6 from the
review of the request for release 4.0, the 900 ps grade laid out anew as a drop-in for release
3.1, rows H1 to H3 from the review of the request for release 5.0, the top laid out anew in a
smaller die around release 4.0's slice, rows I1 to I5 from the review of the request for
release 5.1, the cluster checked in its lane with its own bump map, and rows J1 to J6 from the
review of the request for release 6.0, which passes configuration east through the lane.

The last two columns name what covers each row in this repository and whether it has run. The
testbench runs are those of the top-level testbench (``tb/eq_cluster_tb.sv``), and the model checks
are in ``model/test_model.py``. Timing means the sign-off timing of each level on its routed
layout, which passes at both levels (runs, eq_slice to GDS and sign-off, and eq_cluster to GDS and
sign-off). Flat timing across both levels meets in both modes at SS and FF (release 2.1 run).

A row passes when every run that covers it has run and passed. The testbench runs (workload,
stride64, core_reset, axi_reset, both_resets, reset_sweep, phases, full_scale, adapt and xcheck)
pass on the RTL, and the gate-level check of the slice's sign-off passes them on the slice's
synthesized and routed netlists. The model checks pass, and so do the four-state reset run and
the scan shift of the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 27 25 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - serious
     - The 300 ps seam skew split as 150 ps of hold on each overlap port. Hold padding for 150 ps
       at FF takes about twice as long at SS and overruns the setup room on both sides.
     - The 300 ps is setup allowance only. The lane clocks against the overlap data, and the seam
       tolerates 100 ps of the other sign as -50 ps minimum delays on ``overlap_in`` and
       ``overlap_out`` (Luganville-EQ integration notes, The seam between clusters).
     - Constraints with the -50 ps minimums, timing of ``eq_cluster``, and flat timing of both
       overlap paths at SS and FF in both modes. The seam itself relies on the integration notes.
     - passes (runs, flat timing closed at the ports)
   * - R2
     - serious
     - A synchronous reset cannot reach registers behind a closed clock gate, so configuration
       and update-engine state and the SRAM enables stay unknown after reset.
     - Every clock gate's enable is ORed with its domain's reset.
     - Four-state reset run (no control output or SRAM enable unknown after reset), reset_sweep
       from a random start.
     - passes
   * - R3
     - serious
     - After reset the coefficient SRAM holds random words, so adaptation starts from unknown taps
       and the loop never settles.
     - The taps reset to the defaults, the controller writes the same defaults into every
       coefficient SRAM after ``rst_n``, adaptation stays off until software enables it, and the
       AXI port waits for the initialization.
     - reset_sweep from a random start with no AXI write (``eq_out`` against the model from
       pipeline fill on), four-state reset run.
     - passes
   * - R4
     - serious
     - A coefficient driven past the top of its range wraps to the negative end, the output
       inverts and the loop oscillates.
     - Apply saturates the 32-bit coefficient, and the tap is rounded and saturated from it.
     - full_scale against the model, model checks of both saturations.
     - passes
   * - R5
     - serious
     - A coefficient access is outstanding when one domain alone is reset. After ``rst_n`` the
       answer never comes, and after a short ``axi_rst_n`` a new read receives the old data.
     - An outstanding coefficient access ends with SLVERR at a core reset. Requests carry a tag,
       so a late answer is dropped, and the minimum reset lengths cover the round trip.
     - core_reset, axi_reset, and reset_sweep (each reset in every cycle of a transfer, then an
       access in the first cycle after release).
     - passes
   * - R6
     - serious
     - Strobes of one ``clk`` cycle between the clocks with no phase reference. An answer is
       missed by ``axi_clk`` for half of the pipeline depths, and a request held for one
       ``axi_clk`` cycle is taken twice.
     - The core samples a toggle register of the AXI domain to learn the phase. Answers are held
       until taken, and the core takes a request exactly once.
     - phases (reads and writes back to back, so answers arrive at both ``clk`` parities),
       reset_sweep.
     - passes
   * - R7
     - moderate
     - An AXI coefficient write during the gradient read-modify-write returns OKAY and is then
       overwritten with the stale word, because the SRAM has no write mask.
     - Coefficient writes are accepted only while adaptation is off (made stricter by S3) and
       otherwise end with SLVERR. Every partial write is a read-modify-write.
     - phases (a write in each update phase, response and stored value checked).
     - passes
   * - R8
     - moderate
     - A 7-bit stride field accepts 0 and 65 to 127, and S = 127 needs about 18,600 cycles per
       block.
     - ``STRIDE`` holds S - 1 in six bits, so S runs from 1 to 64 and every code is legal.
     - stride64 (10,604 cycles at S = 64 and ``NUM_CROSS`` = 6, limit 12,000).
     - passes
   * - R9
     - moderate
     - With a plain two-flop synchronizer, AXI valid and ready stay high for up to three
       ``axi_clk`` cycles after ``axi_rst_n`` falls, and a transfer can still be accepted.
     - Synchronizers of asynchronous-reset flops, off the chains. The AXI valid and ready outputs
       are forced low by the synchronizer output at once.
     - axi_reset (``axi_rst_n`` asserted in mid-handshake, outputs checked before the next edge),
       reset_sweep.
     - passes
   * - R10
     - moderate
     - A coefficient read through the gradient adder returns the sum of eight copies and
       overflows the adder.
     - A read takes the lane of the slice that ``READ_SLICE`` names, around the adder.
     - phases (readback from each slice, checked against the single copy).
     - passes
   * - R11
     - moderate
     - Cross weights stepped with the unshifted product move 32 to 64 times faster than their
       forward scale, so no single MU suits both kinds of coefficient.
     - The cross feature enters the gradient lanes with the forward path's right shift.
     - Model checks and adapt (convergence from a perturbed start with cross terms active).
     - passes
   * - R12
     - moderate
     - ``axi_clk`` leaves a divider flop and trails ``clk`` by at least its clock-to-output, 35 to
       45 ps at FF, far more than the 8 ps hold uncertainty.
     - The chip keeps ``axi_clk`` within 40 ps of its aligned ``clk`` edge, and the constraints add
       40 ps of uncertainty between the clocks.
     - Constraints, hold of the crossing paths at FF in the top's timing, flat timing, and the
       chip's 40 ps (Luganville-EQ integration notes, Clocks).
     - passes (runs, flat timing closed at the ports)
   * - R13
     - minor
     - In funnel and apply the coefficient SRAM would need three accesses in one cycle once the
       steps return.
     - Funnel reads and apply writes alternate on a two-cycle beat, and the slice holds the
       coefficients in flight.
     - workload and stride64 (``update_cycles``, coefficients after each block against the model).
     - passes
   * - R14
     - minor
     - Two figures for the update interval that follow no single formula.
     - One formula, T = 128 S + 128 (12 + ``NUM_CROSS``) + F, with its worst case
       (Luganville-EQ specification, Update interval).
     - workload and stride64 (``update_cycles`` against the formula).
     - passes
   * - R15
     - minor
     - The sign of the error was open, and with e = d - y the subtracted step drives the taps the
       wrong way.
     - e = y - d, with y the saturated output and d the nearest PAM4 level.
     - Model checks and adapt.
     - passes
   * - R16
     - minor
     - The gradient stations differed between the bus table and the list of hazards.
     - The bus plan lists the station at the adder (Luganville-EQ specification, Bus plan).
     - ``make check-buses`` against the routed database. The gradient lanes measure two or three
       stations, since their upper bits and ``grad_valid`` reach the adder's multiplexer straight
       from the station above the slice, and the table says so.
     - passes (runs, release 1.0)
   * - R17
     - minor
     - The lane's wrap-around overlap, from its last cluster to its first, arrives one word off.
     - The lane adds one register on the wrap (Luganville-EQ integration notes, Wrap-around of
       the overlap).
     - Integration notes, and workload with ``overlap_out`` fed back to ``overlap_in`` through
       one register.
     - passes in the testbench, the lane relies on the notes
   * - S1
     - serious
     - Cross products taken on x[k] miss the main tap by one symbol. With channels 0 and 1
       nonzero only at step 3, the symbol leaves through slice 4 but its product enters slice 3,
       so the weights cannot cancel its beat term. A model written the same way agrees with the
       RTL.
     - Every cross product uses the middle-tap samples x[k-1], in the forward path, the gradient
       features and the model (Luganville-EQ specification, Function).
     - Model check of that directed case, workload against the model's vectors, adapt.
     - passes
   * - S2
     - serious
     - An asynchronous reset edge reaches synchronous logic and the live AXI handshake directly.
       With ``rst_n`` falling just before an ``axi_clk`` edge, ARREADY and the slave's accept
       term can disagree and the read is never answered. Control flops can leave reset in
       different cycles, and a clock gate can glitch.
     - Each synchronizer's output passes two ordinary flops in every domain that uses it, and only
       those drive synchronous resets, clock-gate enables and ready terms. Only the AXI valid and
       ready outputs are forced straight from the synchronizer (Luganville-EQ specification,
       Clocking and resets).
     - reset_sweep (``rst_n`` in each cycle of an AXI read, which must complete or end with
       SLVERR), core_reset, constraints on the reset paths.
     - passes
   * - S3
     - moderate
     - Software clears ADAPT_EN during the funnel phase and writes a coefficient. The write is
       accepted and then lost to the running block's apply, or has a stale step applied to it.
     - A running block finishes. A coefficient write ends with OKAY only with ADAPT_EN at 0 and the
       controller idle (``STATUS.IDLE`` = 1), and otherwise with SLVERR and no change
       (Luganville-EQ interface, Coefficient access).
     - phases (ADAPT_EN cleared in each phase, a write before IDLE refused and one after it
       kept).
     - passes
   * - S4
     - serious
     - ``axi_rst_n`` alone during a read. The core holds its answer through the reset, the first
       read after release reuses the same tag, and it returns the old data with OKAY.
     - The AXI reset is registered into the core, which drops every held answer and ignores
       answers to requests from before the reset (Luganville-EQ interface, Resets).
     - axi_reset (a read outstanding at the reset, then a read of another coefficient in the
       first cycle after release returns its own value), reset_sweep.
     - passes
   * - S5
     - moderate
     - ``rst_n`` alone leaves ADAPT_EN at 1 in the AXI domain. Adaptation restarts by itself after
       the coefficient initialization, and software's coefficient writes are refused.
     - ``CTRL`` is also reset by ``rst_n`` alone (Luganville-EQ interface, Registers).
     - core_reset (ADAPT_EN set, then ``rst_n`` alone: ``CTRL`` reads 0, no block starts, and a
       coefficient write after the initialization ends with OKAY).
     - passes
   * - E1
     - serious
     - The cones are copied from synthesis before scan, so the new flops would hang on the clock
       root, about 380 ps before the leaves at SS, and on no scan chain.
     - Each new flop takes its clock from the leaf net of the tree with the nearest sink, and the
       new flops join one core chain ahead of the old flop nearest to them (runs, ECO 1).
     - ECO 1 run: clock arrival at the new flops against the port registers' mean; sign-off clocks
       (port skew); scan shift through every chain of the ECO'd netlist with the chain lengths.
     - passes
   * - E2
     - serious
     - Release 1.0's ECO stage repairs endpoints anywhere and rewrites its own database. Reused, it
       would move cells outside the patch and overwrite the frozen start.
     - The ECO has its own flow variant, build folder and steps, and its repair touches only new
       cells and the nets that they drive (runs, ECO 1).
     - Sign-off frozen of ``eq_cluster_eco1`` (placement, logic, netlist, clock tree against the
       release's routed top).
     - passes
   * - E3
     - moderate
     - A count of saturated steps stays zero for every ``MU`` up to 10, so it could be neither
       tested nor used.
     - ``GRAD_PEAK`` reports the largest \|G\| of the last block, non-zero at any ``MU``.
     - The bench's check after every block and its run grad_peak; a planted fault that ties
       ``GRAD_PEAK`` to zero must fail the bench.
     - passes
   * - E4
     - moderate
     - The slice's GDS carries the time of writing, so a checksum cannot show it unchanged.
     - The slice is shown unchanged by its inputs since release 1.0, by checksums of its DEF, LEF
       and Liberty, and by a layout XOR of its GDS (``make check-slice-unchanged``).
     - Release 1.1 run: inputs as at db545a7, DEF, LEF and Liberty equal, GDS equal by XOR.
     - passes
   * - E5
     - moderate
     - The top's pending row for the DRC tool row names ``eq_cluster``, so it does not cover a
       configuration of another name, and the ECO's sign-off would fail on it.
     - A row of its own for ``eq_cluster_eco1`` with the marker count of the ECO run.
     - Sign-off of ``eq_cluster_eco1``: OPEN on that row alone.
     - passes
   * - P1
     - serious
     - Counting each SRAM at the 1.5 mW of the plan put the slice's logic at 16.5 mW, when the
       sign-off counts 4.3 mW per SRAM and the logic is 8.0 mW. A cut of 1.7 mW in the total
       would have been 21% of the logic, and gating the SRAM model's clock alone would have met it.
     - The goals are on ``power_mw - macro_power_mw``, and a saving in the SRAMs' clock is
       recorded apart as a model figure (runs, power recovery).
     - The goal ``logic_power_mw`` in both sign-offs; the breakdown by unit of release 1.1.
     - passes (release 2.0 run: 6.83 mW in the slice, goal 7.2 mW; SRAMs apart at 12.97 mW)
   * - P2
     - serious
     - A cluster goal on the total counts each slice eight times: 8 x 19.3 + 5.24 = 159.6 mW would
       have missed 159.5 mW with every slice on its goal.
     - The top's goal is on its own cells, with the slices counted apart.
     - The top's goal ``logic_power_mw``.
     - passes (release 2.0 run: 4.66 mW, goal 4.7 mW, the slices apart)
   * - P3
     - moderate
     - A later clock leaf at the west registers of the south strip worsens hold at FF by about half
       of what it gives setup at SS, and removing the hold and input buffers would fail hold by
       about 130 ps and the sign-off's port-buffer check.
     - The leaf time, the hold padding at FF for that leaf and the input buffer are chosen together
       (runs, power recovery; integration notes).
     - Flat timing of ``overlap_in`` at SS and FF in both modes; the sign-off's electrical check.
     - passes (release 2.0 run: flat +0.4 ps setup at SS and +11.0 ps hold at FF on ``overlap_in``
       in func; the electrical check passes)
   * - L1
     - minor
     - A check of our own that fails on an even landing height would write the deck's M4.W.3
       again, a copy of a sign-off check.
     - The sign-off's DRC at the top judges the landings, and the run record gives their sizes
       from the database as figures (``make DESIGN=eq_slice landings``).
     - The top's drc in the release run.
     - passes (release 2.1 run: drc 3 of 3, no M4.W.3 marker; landings 0.216 x 0.094 um, 560 per
       SRAM, two cuts each)
   * - L2
     - moderate
     - A test of the window delay's clock-gate enable cannot be written: a bench cannot reach
       inside the design (a ``bind`` fails the design check), no port differs, and a
       register-by-register proof must fail because the mutant's delay registers load in the
       gradient phase.
     - Survivor 102 of the slice runs beside the unmutated design in the side-by-side bench and
       stays listed with that run (runs, mutants).
     - ``tools/beside.sh tests/beside/eq_slice_102.toml``.
     - passes (all 11 runs and two reset probes, 12.4 million cycles, no port differed; mutants
       19 and 103 differ)
   * - L3
     - serious
     - A ``[frozen]`` check with only netlist, placement, pins and outline would not see signal
       routing or the other supply layers, and a GDS checksum cannot show the slice unchanged
       because of stream timestamps.
     - The frozen configuration of release 2.1's comparison (``make check-metal-only`` at
       68f0cb1) keeps the clock tree and base layers too and names every routing and cut layer but
       M4 and V4, and a per-layer XOR of the two slices' GDS must differ on M4 inside the SRAMs
       alone. Release 3.0 points the comparison at a reference commit for the next ECO (row SP5).
     - The frozen check and the XOR against release 2.0 rebuilt from de40412.
     - passes (frozen 24 of 24; XOR on M4 alone, 3,360 strips of 0.216 x 0.001 um inside the
       SRAMs; the slice's netlist, LEF and Liberty and the top's DEF byte-equal)
   * - L4
     - minor
     - The ``GRAD_PEAK`` hold branch is reached with ``scan_en`` = 1, so an exclusion calling it
       unreachable would be false.
     - An extra bench of the top raises ``scan_en`` for 16 idle cycles and reads the registers
       back unchanged (``tb/eq_cluster_scan_tb.sv``).
     - The top's coverage in ``make signoff``.
     - passes (release 2.1 run: 212 of 214 branches, 99.1%; 98.6% at a release, where the locked
       bench counts alone)
   * - L5
     - minor
     - The legality of a 0.072 um landing was argued from the LEF's width table and the grid rule
       M4.AUX.1, but 0.072 um is not in the table either and the deck's grid section does not
       run.
     - The landing is chosen by the rules that the deck runs (``make landing-trial``), and the 24
       nm grid is our convention, which the chosen 0.094 um landing leaves.
     - The top's drc in the release run.
     - passes (release 2.1 run: no marker of M4.W.1 to M4.W.5, M4.S.1, M4.S.2, M4.AUX.3,
       V4.M4.EN.1 or V4.AUX.1; the markers of M4.S.3 to M4.S.5 and V4.M5.AUX.2, rules that stock
       blocks break too and the sign-off does not judge, are release 2.0's, place for place)
   * - SP1
     - serious
     - Tied spare flops off every chain fail four of the project's own checks (the scan trace's
       scan flops on no chain, flat timing's register clock pins that see no clock, the power
       breakdown's clock pin reached from no clock port, and the floorplan rules, whose list of
       flops allowed off a chain is empty), and stop the stitch scripts if inserted before
       stitching.
     - One prefix (``spare_``). The spare flops are the second exception to full scan, and each
       check accepts exactly the flops of the prefix whose CLK, D, SI and SE are on tie nets and
       still fails on any other. The spares are added after stitching, on the routed database.
     - The scan trace, flat timing, the power breakdown, the floorplan rules on both final DEFs
       and the hand-off's SDC check in the release run, and their negative tests on a spare flop
       with CLK on ``clk``.
     - passes (release 3.0 run: the scan trace with 32 and 48 tied spare flops off the chains,
       flat timing with 304 tied spare flops without a clock, the power breakdown, the floorplan
       rules 6 of 6 on both final DEFs and the hand-off's SDC check 22 of 22; each negative test
       failed on the spare flop that is not tied)
   * - SP2
     - serious
     - Laying out both levels anew puts release 2.1's thinnest figures at risk (flat setup
       +0.5 ps, ``overlap_in`` +0.4 ps, the top's logic power 0.04 mW under its goal, port
       margins taken from the slices' clock offsets), and a new layout's clock tree is not the
       one that was signed off.
     - The spares are a stage on each routed database with every other cell locked and every
       other wire held, with a ``[frozen]`` check from the database before it.
     - The frozen checks of ``eq_slice_spares`` and ``eq_cluster_spares`` and the figures beside
       release 2.1 (runs, release 3.0).
     - passes (release 3.0 run: frozen 6 of 6 at both levels, cells_moved = 0 and nets_rerouted =
       32, the tie nets; the sign-off figures within 1.0 ps of release 2.1's, and flat timing at
       +2.2 ps setup and +1.3 ps hold, moved by the reference register of the port budgets)
   * - SP3
     - moderate
     - Groups beside the SRAMs, the update and gradient units and the slicer stand about 75 um or
       more from the window register and the tap flops in the slice's south half, so a reach over
       every register fails or means nothing.
     - Groups over the whole cell area at the k-centres of all the slice's registers, and R
       derived from the slice's own wiring (M2 to M5).
     - The spare report (``make spare-report``).
     - passes (release 3.0 run: the slice's farthest register 21.9 um from a complete group, R
       64.5 um, and every slice register with at least five complete groups within R)
   * - SP4
     - moderate
     - The kit has no multiplexer cell, so a mix that names one fails the spare report every time.
     - The mix by kit cell names from each level's netlist, with AO22 and an inverter where a
       multiplexer is meant.
     - The spare report.
     - passes (release 3.0 run: a mix of 10 kinds by kit names at each level, 16 of 16 groups
       complete at each level)
   * - SP5
     - moderate
     - ``make check-metal-only`` compared with release 2.0 and failed on any build with spares,
       and the README's row would then be untrue.
     - The comparison takes its reference commit as a setting (``METAL_REFERENCE``), keeps
       placement and base layers, and allows only metals and vias in its GDS XOR.
     - Its pass on an unchanged rebuild of the release commit and its negative test with one
       spare moved by a site.
     - passes (release 3.0 run: a rebuild of de7d1f6 gave byte-equal final DEFs and a GDS XOR with
       no layer different; the self-test's frozen check failed on one spare moved by a site)
   * - B1
     - serious
     - A ``[frozen]`` table that keeps only base layers, pins and outline sees no connection, so
       its ``except`` entries match no change and fail a correct ECO, or, emptied, pass a wrong
       chain link that equivalence in functional mode cannot see either.
     - ``netlist`` and ``clock_tree`` kept too, ``except`` naming exactly the cells whose inputs
       change (written from the delta), goals of 0 cells added, removed, moved and resized, and a
       fault that must fail frozen.
     - The frozen check of ``signoff/eq_cluster_eco2.toml`` and its fault
       ``chain_link_outside_mapping``.
     - passes (release 3.1 run: frozen 6 of 6, 25 cells excepted, cells added, removed, moved and
       resized 0, 52 nets rerouted; the fault moving ``u_axi.word[2]``'s scan input fails it;
       naming a tie cell and the leaf buffer too failed ``listed``)
   * - B2
     - serious
     - ``make check-metal-only`` read the current side from ``build/LEVEL/final``, where ``make``
       rebuilds release 3.0, so pointed at the ECO it compared release 3.0 with itself.
     - The current DEF and GDS of each level are settings beside the reference, the top's taken
       from the ECO's folder, and a run with one cell moved must fail.
     - ``make check-metal-only`` with the ECO's top against release 3.0 (de7d1f6) and ``make
       check-metal-only-moved``.
     - passes (release 3.1 run: the top's frozen check passes with 52 nets rerouted and no cell
       moved, its GDS XOR differs in 12 metal and via layers alone, the slice's DEF is byte-equal
       and no layer of its GDS differs; with ``spare_g01_buf_1`` moved by a site the frozen check
       fails under placement and base_layers)
   * - B3
     - serious
     - A core reset that falls before an unaligned ``clk`` edge with ``BLOCKS`` odd sets the flag
       falsely if the change of ``BLOCKS`` is qualified by the slave's view of the core reset,
       which lags by up to two ``axi_clk`` cycles; the usual reset tests start with ``BLOCKS`` at 0.
     - The flag is qualified by ``init_done``, which falls on the same core edge as ``BLOCKS``; the
       specification says so (interface, Block done).
     - The bench's run ``events`` (``rst_n`` with ``BLOCKS`` odd before an aligned and an unaligned
       edge, ``axi_rst_n`` alone released with ``BLOCKS`` odd) and the fault
       ``eq_cluster_eco2_events_core_reset``.
     - passes (release 3.1 run: the bench passes on the patched copy and fails with the fault, on
       the unaligned edge)
   * - B4
     - moderate
     - Resynthesized fan-in cones of the slave's error and read-data registers bring its whole
       decode and AO32, AO21 and OA cells that the spare mix lacks.
     - A hand delta on release 3.0's nets (``eco/eco2_delta.tsv``), the resynthesized netlist
       serving only as the equivalence reference.
     - The mapping table (specification, ECO 2: block-done flag), the frozen figures and
       equivalence.
     - passes (release 3.1 run: 20 gates and 2 flops, all of the spare mix, equivalence with the
       patched netlist 6 of 6)
   * - B5
     - moderate
     - The nearest ``axi_clk`` leaf can stand behind the slave's data or configuration clock gate,
       where the flag would miss every block that ends between configuration writes.
     - The flops take the ungated leaf ``clknet_leaf_4_axi_clk``, named with its arrival in the
       mapping.
     - The bench (blocks end between accesses in every run that completes blocks) and equivalence.
     - passes (release 3.1 run)
   * - B6
     - moderate
     - The new sinks join the ``axi_clk`` registers whose mean the AXI port budgets count from,
       and the top's hold at FF is +4.4 ps.
     - The ungated leaf nearest the mean with the shortest wire, the means and reference
       registers before and after, the moved AXI paths named, the clock table and the hand-off
       Liberty updated.
     - The ECO's sign-off, flat timing and the slack comparison (runs, ECO 2).
     - passes (release 3.1 run: the ``axi_clk`` mean moved +2.7 ps at SS and +1.2 ps at FF, the
       top's hold at FF stays +4.4 ps, flat hold at FF +1.2 ps; 71 AXI port paths named in
       ``slack_compare.txt``)
   * - B7
     - moderate
     - The spare stage screened input access alone, and at the top gave up 67 of 74 places in the
       north strip for want of access, so a mapped spare whose output cannot be reached stops the
       route of held wiring.
     - Every pin of the mapping, outputs included, is screened by routing against the held
       wiring, and another cell taken where one fails.
     - The mapping table and the ECO's route step.
     - passes (release 3.1 run: every pin reached; g07's ``ao22_1`` left an end-of-line spacing
       error on M2 in an earlier run and ``ao22_4`` took its place)
   * - G1
     - serious
     - With 600 ps overlap budgets each cluster keeps 300 ps of the seam. Release 3.1 closed
       ``overlap_in`` with +1.0 ps of flat setup at SS and ``overlap_out`` with +1.2 ps of flat
       hold at FF at 350 ps, so 50 ps less gives about -49 ps, and no hold is left to trade,
       since a hold delay at FF costs about 2.3 times as much at SS. The west leaf of 57 ps early
       is a release 1.0 figure; since release 2.0 it is 6.0 ps (SS) and 14.1 ps (FF) early.
     - Overlap budgets of 550 ps, so that each cluster keeps 350 ps and the lane holds 200 ps of
       seam skew at 900 ps, with the -50 ps minimum; the integration notes state the lane's
       condition.
     - The sign-off's port timing, flat timing at the ports (``make check-flat``) and the port
       windows (``make port-windows``).
     - passes (release 4.0 run: flat ``overlap_in`` +3.3 ps setup and +4.6 ps hold,
       ``overlap_out`` +12.1 and +8.9 ps; the first 900 ps layout had -9.6 ps of flat hold,
       runs, the 900 ps grade)
   * - G2
     - serious
     - A register added before ``grad_out``, with the controller's slice latency raised to match,
       passes the locked benches, and the sign-off's equivalence compares the netlist with the
       head's own RTL.
     - No register added, removed or retimed; the RTL proved against release 3.1's register by
       register in ``make signoff``, which fails once on a register moved by a cycle.
     - ``make check-rtl-release`` and its self-test.
     - passes (release 4.0 run: slice 5,852 points and 2,743 registers and clock gates paired,
       top 5,301 and 1,943; the moved ``u_datapath.window_delay[0]`` fails at its 16 points)
   * - G3
     - moderate
     - A new layout restitches the chains, so ``scan_out`` differs in every shift cycle and a claim
       of every port in every cycle fails in scan mode.
     - The claim is for functional mode; the chains keep count, clocks and lengths, which the scan
       shift simulation checks against the specification's chain table; the chip regenerates its
       patterns.
     - The scan shift simulation (``make check-scan``) and its self-test on a table one flop
       short.
     - passes (release 4.0 run: slice 4 x 667, top 5,795 x 3, 5,796 and 77)
   * - G4
     - moderate
     - ``git checkout ced4ee4`` and ``make signoff`` fail the lock check once the locked limits and
       bench are the grade's.
     - The README says so; the rebuilt release 3.1 databases are compared with release 3.1's
       manifest.
     - ``make check-release31-rebuild`` in the release run.
     - passes (release 4.0 run: four databases and two final DEFs equal byte for byte; the GDS
       files carry their write time and are left out)
   * - G5
     - moderate
     - The lane's wrap-around from its last cluster to its first has less time at 900 ps, and the
       notes put its two legs at the edge of what buffered M6 and M7 reach at SS.
     - Derive the wrap again at 900 ps with the 550 ps budgets and the 200 ps seam, and state what
       the chip's route must reach.
     - The integration notes' derivation (section Wrap-around of the overlap).
     - passes (about 490 and 390 ps for the two legs, 880 ps over at least 1.79 mm at SS)
   * - G6
     - moderate
     - The slice's outline is fixed, and its 52% starting utilization leaves about 8% of cell-area
       growth.
     - The plan states the area budget, the speed comes first from threshold swaps and sizing,
       and the trial reports the starting utilization.
     - ``make check-targets`` on the trial and the release.
     - passes (slice 51.2% at the start, 2,309 um2 of cells against a budget of about 2,360 um2;
       SLVT 7.7% of the slice's cells; the top's cells take 4% of its free rows at the start)
   * - H1
     - serious
     - On a narrower die the assumed bump grid, anchored at 22 um as in release 4.0, loses its
       tenth column below 435 um of width. The ninth (x = 382 um) then feeds the row from
       359.5 um to the east edge with slice 7 in it, each bump carries 20 to 21 mA against
       13.1 mA on average in release 4.0, and the drop comes to about 12.7 mV (1.82%) against
       11.9 mV (1.7%).
     - The grid is centred on the die with equal margins at both ends (ten columns from 421 um of
       width), four rows, its sites written from the die's size, and only bumps wholly on the die
       counted; the integration notes state the bump plan as the part's condition.
     - The top's sign-off ``ir`` on the new die; ``make check-bump-sources``, which fails where
       the sign-off's sources are not those of the final die, and its self-test on a die 4.5 um
       narrower (nine columns).
     - passes (release 5.0 run: ten columns from x = 9.75 um and four rows from y = 17.28 um on
       the 424.49 um die, 1.75 um from each end; the top's drop 1.35% (VDD) and 1.34% (VSS)
       against 1.7%; the check fails on the narrower die, whose grid has nine columns)
   * - H2
     - moderate
     - The M6 and M8 supply pairs straddle the slices' centre row only because the south strip
       is 10.8 um: a 4.32 um strip moves the row 6.5 um, 4.3 um from the nearest pair, and a pair
       5 um off the row costs about 6 mV.
     - The pairs are placed from the row as the database gives it.
     - The top's sign-off ``ir``; the floorplan rules' supply pair rule on the final top, and its
       self-test with one M6 strap of the pair moved by 1 um.
     - passes (release 5.0 run: centre row at 82.08 um, the M6 pair's gap 82.044 to 82.116 um
       and the M8 pair's 81.48 to 82.68 um; the worst drop, 9.44 mV, lies on that row; the rule
       fails the strap moved by 1 um)
   * - H3
     - moderate
     - Strips sized from their crossing tracks still need about 16.6 um together (about 260 wires
       west of the centre on under 60% of the tracks), so the goal of 73,000 um2 is met only at
       the 2.45 end of the ratio range.
     - The north strip's long runs planned on M6 and M7, the strips sized from their register
       rows and local wiring with a stated margin, and their heights stated before the layout.
     - The specification's derivation (section Release 5.0: area recovery at the top), the bus
       table and the trial's overflow (runs, release 5.0's trial).
     - passes (strips 4.32 and 9.72 um, 14.04 um together, and a die of 71,977 um2 at 2.50 to
       1; release 4.0's north strip carried 166 wires at its busiest cut, not 260; the trial's
       global route left 4 to 5 gcell edges one track over at slice 1's north pins, and detailed
       routing was clean; the gradient lanes keep to M6 and M7, 23% of their wire over the
       slices, since the router takes the strip's M6 first)
   * - I1
     - serious
     - A uniform 45 um bump grid as the top's sign-off target would likely miss 1.7% at its worst
       phase. At 22.5 um nine whole columns reach 382.5 um, and the tenth (427.5 um) has 4.99 um on
       the die, which covers the VDD stripe at 421.28 um but no VSS stripe, so VSS is fed no further
       east than 386.08 um, 33.4 um short of slice 7's east edge. M9 runs north to south and M8 is
       already at the kit's widest, so a failed grid change would leave the release unsigned.
     - The cluster's own bump map, ten columns at the die's width over ten and centred, which joins
       into a uniform grid across the lane; the uniform 45 um grid runs for information only.
     - The top's sign-off ``ir`` at the map; ``make check-bump-sources`` and its self-test; the
       hand-off's map check and its self-test; ``make grid-sweep``.
     - passes (release 5.1 run: the top's drop at the map 1.31% (VDD) and 1.30% (VSS) against
       1.7%; the map check and its self-tests pass and fail as they must; the uniform grid's
       worst phases give 1.53% and 1.58% with edge bumps joined and 1.82% (13.5 um) and 1.71%
       (63.0 um) with whole bumps alone, all at slice 7; the finding's phase of 22.5 um gives
       1.47% and 1.48% with whole bumps)
   * - I2
     - serious
     - "No other signal shape touches the seam" fails on release 5.0 itself: the east cluster's 106
       ``s_axi_*`` pins, ``axi_rst_n`` and ``axi_clk`` stand on M4 at x = 0 to 0.24 um on its west
       edge by the edge plan. Read loosely, the rule would hide the AXI open item.
     - A shape may touch no shape of another net on the other die, and the check lists the west
       edge's other pins beside the AXI open item.
     - ``make check-seam-drawn`` and its self-test (outlines overlapping, a gap under the M4
       spacing, two bits swapped).
     - passes (release 5.1 run: 48 of 48 overlap bits touch bit for bit, no shape touches another
       net on the other die, and the 108 other pins of the west edge are listed beside the AXI
       open item and touch nothing; the self-test fails the overlap of 0.048 um, the gap of
       0.012 um (96 new M4.S.2 markers and no bit touching) and the swapped bits 3 and 4)
   * - I3
     - serious
     - The seam's setup side would never be seen to fail. The joined setup slack is about
       230 ps less the skew plus both ports' slacks, so a receiver 250 ps early still passes by
       about 8 ps, and the views carry the 5% derates, so derating again adds about 36 ps at SS.
     - Derates counted once, each overlap arc checked against the top's own timing, and bad skews
       set about 25 ps past the measured failing point, setup and hold each failing on its own.
     - ``make check-seam-timed`` and its self-test.
     - passes (release 5.1 run: the views hold the derates in their setup and hold arcs and not
       in their clock-to-output arcs, so the lane derates those alone and every arc matches the
       top's own derated timing within 1 ps; setup +324.3 ps and +124.3 ps with the receiver 0
       and 200 ps early, hold +154.6 ps and +54.6 ps with it 0 and 100 ps late; the self-test
       fails setup alone at 349.3 ps early and hold alone at 179.6 ps late)
   * - I4
     - moderate
     - Both spare configurations start ``[frozen]`` from release 3.1's rebuilt DEFs, so dropping
       the rebuild alone fails both sign-offs.
     - Both levels are held to release 5.0's manifest, which replaces the frozen tables.
     - ``make signoff`` without the rebuild; ``make check-release50`` and its self-test.
     - passes (release 5.1 run: ``make signoff`` without release 3.1's rebuild, both levels SIGNOFF
       PASS with frozen not applicable; 14 of 14 files equal to release 5.0's manifest after the
       layout and the top's LEF and Liberty after the hand-off; the self-test fails one changed
       value)
   * - I5
     - moderate
     - A uniform grid's nets repeat every 90 um, not 45 um: a bump's net follows its column on the
       die, so cluster 3 of a lane from the grid's origin, whose first column is the chip's column
       29 with VSS at the bottom, would get VDD there, and a sweep over 45 um sees half of the
       patterns.
     - The sweep covers 90 um, with each column's net from the chip's column.
     - ``make grid-sweep``.
     - passes (release 5.1 run: 20 phases over 90 um with each column's net from the chip's
       column; the same geometry with the nets swapped differs by up to 0.1 points, for example
       VSS 1.48% at 22.5 um and 1.58% at 67.5 um with edge bumps joined)
   * - J1
     - serious
     - The ``axi_clk`` window at the seam does not follow from ``clk``'s window and the 40 ps rule:
       with the west cluster's ``clk`` at 0 and its ``axi_clk`` at +40 ps, and the east cluster's
       ``clk`` at -200 ps and its ``axi_clk`` at -240 ps, request setup at SS is 80 ps short, since
       800 + 800 ps inside the two clusters meet 1,800 - 280 ps; response hold at FF and request
       hold with the east cluster 180 ps late are each 80 ps short.
     - The ``m_axi`` port takes the extra 80 ps: inputs 1.0 ns with a -180 ps minimum, outputs
       1.08 ns with a -180 ps minimum; ``s_axi`` keeps 1.0 ns each way, with a -100 ps minimum on
       its outputs. The specification derives the sums.
     - The top's port budgets in the sign-off; ``make check-seam-timed`` at the widened window.
     - passes (release 6.0 run: the top's sign-off holds ``s_axi_*`` to 1.0 ns each way with a
       -100 ps output minimum and ``m_axi_*`` to 1.0 ns in and 1.08 ns out with -180 ps minima;
       ``make port-windows`` gives the ``m_axi`` inputs +15.2 ps of setup and +8.8 ps of hold and
       its outputs +16.1 and +25.0 ps; the seam at the window's corners: requests +225.6 ps of
       setup with the east cluster 280 ps early and +98.4 ps of hold with it 180 ps late, responses
       +192.5 ps of setup 180 ps late and +94.6 ps of hold 280 ps early)
   * - J2
     - serious
     - A core reset of a cluster in the middle would drop a forwarded request and pair its late
       response with the next one: cluster 1 forwards a ``COEF`` read to cluster 2, which holds it
       in its gradient phase; cluster 1's ``rst_n`` ends the read with SLVERR, and after the
       initialization cluster 2 returns the ``COEF`` data as the answer to a ``STATUS`` read.
     - Forwarding lives in the AXI domain: ``rst_n`` and the initialization block new requests but
       never end or answer a forwarded one, and the SLVERR of a core reset covers the cluster's own
       coefficient accesses only.
     - The lane testbench's case of exactly this sequence.
     - passes (lane testbench, run ``held_read``: cluster 1's ``rst_n`` at four points of a
       ``COEF`` read that cluster 2's gradient phase holds, the last 5 cycles before cluster 2
       answers; each time the read ends OKAY with cluster 2's updated coefficient and a read of
       cluster 2's ``STATUS`` returns ``STATUS``; cluster 2's own ``rst_n`` gives SLVERR, passed
       back unchanged)
   * - J3
     - serious
     - Seam skews in a zero-delay RTL lane deadlock the first hop: with the east cluster 200 ps
       early it raises ``s_axi_awready`` before the west cluster's edge, the west cluster sees the
       handshake at once and drops valid, and the east cluster, which sees valid low at its next
       edge, holds ready while the west cluster waits for BVALID forever.
     - The RTL lane runs every cluster on the same clock edges, and the seam's skew is the timed
       check's.
     - The lane testbench.
     - passes (lane testbench: nine runs on one ``clk`` and one ``axi_clk`` reach every register of
       every cluster at hop counts 0 to 3; the seam's skew is the timed check's, row J4)
   * - J4
     - moderate
     - Release 5.1's timed cases pair setup with an early receiver and hold with a late one. For
       responses the receiver is the west cluster, so the worst response hold case (east 280 ps
       early, minima with no spare) would never run, nor its self-test.
     - Four AXI cases, each at its own corner of the window and with its own self-test skew.
     - ``make check-seam-timed`` and its self-test.
     - passes (release 6.0 run: all four AXI cases and the overlap's meet; the self-test's skews
       of -530.6, +303.4, +397.5 and -399.6 ps each fail their own case alone)
   * - J5
     - moderate
     - "One write and one read in flight, as now" does not hold: the slave carries out one
       transaction at a time, so the lane serializes at the first cluster, and a ``COEF`` read to
       cluster 3 during its gradient phase holds all four clusters for up to about 2,520 cycles,
       which the longest wait left out.
     - One transaction at a time per cluster, as in release 5.1, and a longest wait that includes
       coefficient accesses (interface, section Configuration through the lane).
     - The specification and the lane testbench's measured wait.
     - passes (interface, sections Ordering and latency and Longest wait; the lane testbench
       measures 2,545 ``clk`` cycles for a write queued behind a ``COEF`` read that cluster 3's
       gradient phase holds, and 2,510 for the held read). The bound needs the slave's choice of
       release 6.1: release 6.0 took a waiting read first, and the cluster testbench's phases run
       held an ``MU`` write 3,581 ``axi_clk`` cycles behind 895 back-to-back reads there, against 1
       to 4 cycles behind at most one read in release 6.1 (interface, section Ordering).
   * - J6
     - moderate
     - The top is laid out anew, so the order of the top's segments in chains 0 to 3 changes too,
       and release 5.1's patterns on those chains would fail a good die.
     - The notes ask the chip to regenerate patterns for all five chains.
     - The integration notes (Scan, Open items) and ``make check-scan``.
     - passes (integration notes, Scan and Open items, ask for new patterns on all five chains;
       ``make check-scan`` traces chains 0 to 3 at 5,795, 5,795, 5,795 and 5,796 flops and chain 4
       at 176 in the release 6.0 run)
