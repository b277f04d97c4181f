# Luganville-EQ

Luganville-EQ is one equalizer cluster of a direct-detection optical receiver: a 4x4 Stokes-vector
MIMO equalizer with second-order Volterra cross terms, adapted by block LMS. Every clock it takes
eight 6-bit samples on each of four channels and returns eight 8-bit equalized samples per channel,
32 samples per clock at 1.11 GHz (a 900 ps clock, releases 4.0 to 6.0). The top `eq_cluster` holds eight hardened copies of the partition
`eq_slice`, one per time step, with three 128x64 SRAMs each. It is built in ASAP7 with
OpenROAD-flow-scripts and our own Tcl hooks, and the RTL is SystemVerilog.

![Routed eq_cluster: eight slices in one row between the south and north strips](doc/images/eq_cluster.png)

The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in
[doc/interface.rst](doc/interface.rst). Integration notes are in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

## Status

**Release 6.1** mends the AXI slave's choice between a waiting read and a waiting write, so that
every waiting request is taken after at most one transaction ahead of it, whatever the other
channel does (interface, section Ordering). Release 6.0 took a waiting read first, and a master
that kept a read waiting held a write off for as long as it polled. The ports, pins, die, bump map
and the slice are release 6.0's; the top is laid out anew. **Signed off.** Release 6.1 (commit
60110d5) gives SIGNOFF PASS at 900 ps at both levels in `make signoff` (`signoff/eq_slice_spares.toml`,
`signoff/eq_cluster_spares.toml`) and in `signoff run --release`, with the locked limits; every own
check passes (one self-test's expected line still named release 6.0's chain length and was mended
in 3063cc5, after which the self-tests passed on the same build), flat timing is clean in both
modes, the slice equals release 5.0's manifest (`make
check-release50`), the top's RTL is proved against release 6.0 register by register outside the
slave's five listed registers (`make check-rtl-release`), and the slice's four internal assertions
are bound into the RTL by the testbench again. The seam's drawn and timed checks pass and fail on
each of their bad inputs. The release run from a clean clone is recorded in
[runs/release-6.1.rst](runs/release-6.1.rst), and every figure of the release 6.1 column below comes
from it, but for the second DRC draw, made on the same layout in the working build.

Which release suits which chip:

- **6.1** is the part for a lane of abutted clusters: release 5.0's 424.49 x 169.56 um die at 900 ps
  with the bump map of the hand-off, configured through the first cluster of each lane. It is a
  drop-in for 6.0 at every pin, with new timing views and scan patterns.
- **6.0** (commit 3794208, record [runs/release-6.0.rst](runs/release-6.0.rst)) is the same part with
  the slave that takes a waiting read first, so a write can wait without bound behind reads; a chip
  should use 6.1. It is not a drop-in for 5.1: ports are added, the address widens to 14 bits and
  `axi_clk` moves.
- **5.1** (commit ba5f2c3, record [runs/release-5.1.rst](runs/release-5.1.rst)) is the same die and
  bump map with the AXI slave, `axi_clk` and `axi_rst_n` on the west edge: the part for a chip that
  reaches each cluster's west edge.
- **5.0** (commit 83aa5ef, record [runs/release-5.0.rst](runs/release-5.0.rst)) is the same layout,
  signed off at a bump plan of ten 45 um columns centred on each die, which cannot continue from one
  cluster into the next; 5.1 replaces it file for file.
- **4.0** (commit d1275b7, record [runs/release-4.0.rst](runs/release-4.0.rst)) keeps release
  3.1's footprint, 448.69 x 178.47 um, at 900 ps: the part for a chip that has already placed that
  outline.
- **3.1** (commit ced4ee4, record [runs/release-3.1.rst](runs/release-3.1.rst)) is the 1.0 GHz
  part.

Each is rebuilt from its own commit: `git checkout COMMIT` and `make signoff` rebuild its layouts.
The slice of releases 6.1 and 6.0 and both levels of releases 5.1 and 5.0 rebuild to `runs/release-5.0.sha256`
(`make check-release50`), release 4.0's
slice to `runs/release-4.0.sha256` and release 3.1 to `runs/release-3.1.sha256` (`make
release31-reference check-release31-rebuild` in this checkout, too). The `make signoff` of
releases 3.1 to 5.0 rebuilds release 3.1 first, for the frozen checks that release 5.1 dropped.
Their sign-off's lock check shows which locked files each commit still meets (`signoff lock` in a
checkout of the commit, run for releases 6.0 and 6.1, which both pass). Release 6.0 changed the
top's limits (the AXI budgets) and took the cluster's testbench files out of the lock, which now
holds 25 files: ba5f2c3
(5.1), 83aa5ef (5.0) and d1275b7 (4.0) fail on 1 of 25, the top's limits; ced4ee4 (3.1), de7d1f6
(3.0), 68f0cb1 (2.1), de40412 (2.0) and d046e45 (1.1) on 2 of 25, both limits files; db545a7 (1.0)
on 12 of 25.

| Target | Limit | Release 6.1 | Release 6.0 | Where |
| --- | --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 900 ps | slice +34.7 ps, top +14.0 ps setup slack | slice +34.7 ps, top +2.5 ps setup slack | sign-off, slack |
| Hold at FF | 0 ps | slice +7.0 ps, top +4.3 ps | slice +7.0 ps, top +5.5 ps | sign-off, slack |
| Flat timing across both levels | met | setup +0.3 ps (func SS, `overlap_out`), hold +0.7 ps (func FF, `overlap_in`), shift met | setup +5.8 ps (func SS, `overlap_out`), hold +0.8 ps (func FF, `overlap_in`), shift met | `make check-flat`, `make port-windows` |
| AXI ports, flat: slave in / out, master in / out | 1.0 ns / 1.0 ns (min -100 ps) / 1.0 ns (min -180 ps) / 1.08 ns (min -180 ps) | setup +192.8 / +146.9 / +13.9 / +32.7 ps; hold +18.3 / +52.4 / +8.4 / +17.5 ps | setup +152.3 / +129.2 / +15.2 / +16.1 ps; hold +33.4 / +55.8 / +8.8 / +25.0 ps | `make port-windows` |
| Logic energy per clock under the workload, slice | at most 7.5 pJ | 7.16 pJ | 7.16 pJ | sign-off, goals |
| Logic energy per clock, top's own cells | at most 5.1 pJ | 4.91 pJ | 4.96 pJ | sign-off, goals |
| Workload power, slice / cluster | estimate | 22.3 mW / 184.2 mW | 22.3 mW / 184.2 mW | sign-off, power |
| Latency, `sample_in` to `eq_out` | at most 13 cycles | 8 (7.2 ns) | 8 (7.2 ns) | bench, workload |
| `sample_in` to `overlap_out` | exactly 1 cycle | 1 | 1 | bench, workload |
| Update interval (S = 1 / S = 64) | at most 12,000 cycles | 2,602 / 10,604 | 2,602 / 10,604 | bench, workload and stride64 |
| Equalized samples per clock | at least 32 | 32 (35.6 GS/s) | 32 (35.6 GS/s) | bench, workload |
| Register access to cluster n of a lane | 2 + 5n `axi_clk` cycles | 2, 7, 12, 17 at n = 0 to 3 | 2, 7, 12, 17 at n = 0 to 3 | lane bench, registers |
| Static IR drop, slice / top | 0.3% / 1.7% per rail | 0.14% / 1.31% (`VDD`), 1.30% (`VSS`) at the bump map | 0.14% / 1.31% (`VDD`), 1.30% (`VSS`) at the bump map | sign-off, ir |
| IR drop of both levels added | 2% per rail | 1.40% / 1.44% | 1.40% / 1.44% | `make check-targets` |
| Top's drop under a uniform 45 um grid, worst of 20 phases | information | not run again (release 5.1's figures on release 5.0's layout) | not run again (release 5.1's figures on release 5.0's layout) | `make grid-sweep` |
| Clock slew at the registers, TT | at most 60 ps | slice 36.0 ps, top 41.2 ps | slice 36.0 ps, top 42.7 ps | sign-off, clocks |
| Die area, slice / top | 7,060 / 73,000 um2 | 7,054 / 71,977 um2 | 7,054 / 71,977 um2 | sign-off, goals |
| Outline and channels | 2.45 to 2.55 to 1, channels at most 12 um | 424.49 x 169.56 um, 2.50 to 1; channels 6.91 um; strips 4.32 and 9.72 um | 424.49 x 169.56 um, 2.50 to 1; channels 6.91 um; strips 4.32 and 9.72 um | `make check-targets` |
| Slice starting utilization | 52%, within 2 points | 51.2% | 51.2% | `make check-targets` |
| SLVT share of cells | at most 28% | slice 7.7%, top 0%, cluster 7.0% | slice 7.7%, top 0%, cluster 7.0% | `make check-targets` |
| Slice equal to release 5.0's | file for file | 9 of 9 files after `make signoff` | 9 of 9 files after `make signoff` | `make check-release50` |
| RTL against release 6.0 | every register outside the listed changes proved | 5,597 points of the top proved with the 5 listed changes cut; the slice equal throughout | against release 5.1: 5,595 points with the 61 listed changes cut | `make check-rtl-release` |
| Seam as drawn, two clusters abutted | no rule or marker beyond the lone edges; bits touch; no other net | no rule or marker added (12 rules with markers, seam = west + east in each); 48 of 48 overlap bits and 111 of 111 AXI pins touch; no other net, no overlap | no rule or marker added (12 rules with markers, seam = west + east in each); 48 of 48 overlap bits and 111 of 111 AXI pins touch; no other net, no overlap | `make check-seam-drawn` |
| Seam as timed, overlap: receiver 200 ps early (SS), 100 ps late (FF) | every bit meets | setup +127.3 ps, hold +51.5 ps | setup +108.0 ps, hold +49.1 ps | `make check-seam-timed` |
| Seam as timed, AXI: east `axi_clk` 280 ps early to 180 ps late | every bit meets | requests setup +286.8 ps, hold +73.5 ps; responses setup +232.0 ps, hold +95.8 ps | requests setup +225.6 ps, hold +98.4 ps; responses setup +192.5 ps, hold +94.6 ps | `make check-seam-timed` |
| Signal layers | slice M1 to M5, top to M7 | met | met | sign-off routing |
| Scan chains | count, clocks, lengths | slice 4 x 667; top 5,795 x 3, 5,796, 177 | slice 4 x 667; top 5,795 x 3, 5,796, 176 | `make check-scan` |
| DRC at the top | no marker of a judged rule | 0, in two draws | 0, in two draws | sign-off, drc |
| Spares within reach of every register | at most R | slice 20.3 of 64.5 um, top 60.0 of 68.8 um | slice 20.3 of 64.5 um, top 58.0 of 68.8 um | `make spare-report` |

The slice came out at about half of its cell estimate even with the largest allowed number of
cross terms (`NUM_CROSS` = 6), so the cluster holds about 145,000 placed cells and 24 SRAMs.
Nothing was added to reach a size (runs, first synthesis).

Closed: the specification at 900 ps with the grade's clocks, budgets and figures in time, the
release 5.0 section with its strips, channels, die, pins, bump plan and supply pairs derived before
the layout, and the release 5.1 section with the lane, the bump map and the lane checks written
before the runs, the release 6.0 section with the lane's address map, reset chain and the port
budgets derived from the lane's `axi_clk` window written before the RTL, the reference model, the
RTL of both levels with `GRAD_PEAK`, `EVENTS`, the forwarder with its master port and the slave's
fair choice between a waiting read and a waiting write, its proof against release 6.0's register by
register outside the listed slave registers, the testbench of release 5.1 carried over with its
FIGURE lines, a lane testbench of four clusters, the write behind back-to-back reads, the slice's
four internal assertions bound in by the testbench with a failing fault each, coverage and mutants,
the slice of release 4.0 reused file for file, the top routed to GDS at 900 ps in the smaller die
with the master port's registers at its east end, its final ECO and spare stage, the sign-off of both levels with DRC at the top,
the die-area and energy goals, flat timing at the ports with each overlap and west path's window
written out, the bus table rewritten from the routed top, the hand-off views with self-contained
SDC and the bump map, the top's drop signed off at that map, both levels held to release 5.0's
manifest, the seam checked as drawn and as timed with failing self-tests, the uniform grid's drop
for the chip, and stages keyed on the content of their inputs.

Open:

- The overlap ports keep thin margins: in release 6.1 flat timing gives `overlap_out[2]` +0.3 ps of
  setup at SS and `overlap_in[21]` +0.7 ps of hold at FF (`make check-flat`, `make port-windows`,
  runs, release 6.1). A move of the budgets' reference register would take them to -1.6 ps and
  -0.6 ps, which `make port-windows` reports and does not judge. The top's own sign-off has +14.0 ps
  of setup at SS and +4.3 ps of hold at FF. Each bit's window is set by the clocks and the coarse
  step of a delay cell (about 9 ps at FF), and the ECO aims at its own extraction, which read
  `overlap_out[2]` at least 18 ps better than flat timing does; the difference was not traced.
- The long runs of the north strip keep to M6 and M7 as planned, but the router takes the strip's
  M6 first: 23% of the gradient's wire runs over the slices, not all of it. Forcing the runs off
  the strip crowded the top of the slices (runs, release 5.0's trial).
- The slices' clock stage at the top is set to one (`SLICE_CLOCK_STAGES`), since the tree stage's
  estimates put the flat mean 5 to 12 ps (SS) later than the routed layout does and chose none.
- The lane must hold the seam's skew to 200 ps of the 900 ps cycle, and the wrap-around from the
  lane's last cluster to its first has about 880 ps for its two legs at SS over at least 1.70 mm
  (1.79 mm with release 4.0), which needs the chip's planning (integration notes, The seam between
  clusters and Wrap-around of the overlap).
- The bump map is the part's condition. A uniform 45 um grid across the lane meets each cluster
  at another phase, and at its worst phase the top's drop reaches 1.82% (`VDD`) and 1.71% (`VSS`)
  with whole bumps alone, 1.53% and 1.58% with edge bumps joined to the stripes under them, so a
  chip with such a grid must run its own drop analysis (integration notes, Power and Open items).
- The top's Liberty views carry the 5% derates in their setup and hold arcs but not in their
  clock-to-output arcs, so the chip must derate the cluster's cell delays when it times them, as
  `make check-seam-timed` does (integration notes, Seam as timed). The views were compared with a
  session on the top's own netlist and SPEF; against the sign-off's own report, `overlap_in[17]`'s
  setup arc at SS differs by about 7 ps, which was not traced.
- The seam's DRC windows are 20 um wide and leave out markers within 1 um of their cut sides, alike
  in all three windows, so rules that reach further than 1 um (the 30 um latch-up rule among them)
  are not judged at the seam; each level's own DRC is the sign-off's.
- The slice's control mutants keep two survivors that no test at the ports can catch: 92
  (`issue_feature` still counts the 18 features) and 102, the window delay's clock gate held open.
  The slice's four internal assertions run in the slice, lane and scan benches and in the cluster
  bench's four-state runs, but in no mutant run, since the sign-off flattens the design for
  mutants and the binds name the slice's submodules; the sign-off's own run of the cluster bench
  carries none, since its design check refuses binds in the design's bench.
  The top's draw keeps 105 and 108 of the earlier kinds and 101, the forwarder's `rready` left out
  of the reset, which breaks no two-state port rule; the four-state run catches it (runs, mutants).
- Coverage at a release counts the cluster's own testbench alone, 93.0% of lines and 90.5% of
  branches in release 6.1, since the master port is reached only from the lane testbench, which
  counts for coverage and mutants but not at a release. The two `default` arms of the state case
  statements stay uncovered.
- The lane testbench checks the release of the reset chain only as a lower bound (no handshake at
  a cluster before its slave leaves reset), and its longest wait (2,545 `clk` cycles) starts within
  about one read of the gradient phase's start, so it may lie up to about 60 cycles under the
  true maximum.
- Flops are placed on RVT, but the slice's timing repair takes 89 of its 2,668 to LVT, and the top's
  ECO takes the 48 west registers to LVT on purpose; clock gates and clock tree cells are RVT.
- The slice's SRAM landings are 0.094 um tall, off the 24 nm grid (runs, SRAM landings).
- The top's DRC runs on 147 of its 731 windows a draw; release 6.1's run made one draw on its new
  layout, and a second draw on the same layout in the working build passed too.
- The write behind back-to-back reads checks writes waiting behind reads; a read waiting behind
  writes is checked only by the phases run's tie after a write and, by chance, by the axi_reset
  run. Its reads return constants, and its two cases (one and two reads open) behave alike on this
  slave, which takes one transaction at a time.
- Configuration reaches every cluster of a lane through the first one (release 6.0), so the item
  on the west edge's AXI pins is closed. The chip must still reach the first cluster's west edge,
  tie the last cluster's `m_axi` inputs low, hold `axi_clk` at each seam within 280 ps early and
  180 ps late, and accept that a lane's configuration is serialized at its first cluster
  (integration notes, Configuration through the lane and Open items).
- Power and drop rest on the SRAM model's typical view and the specification's 1.67 mW per SRAM,
  so they are estimates.

## RTL freeze

The RTL was frozen at commit a8792dd. Since then it has taken `GRAD_PEAK` (ECO 1's patch), clock
gates on registers that were clocked without function (release 2.0, runs, power recovery), and
`EVENTS` (ECO 2's patch of release 3.1, merged for release 4.0). Releases 2.1, 3.0, 4.0, 5.0 and 5.1 changed
no register, which `make check-rtl-release` proved against release 4.0's register by register in
every `make signoff` until release 5.1; release 6.0 proved the RTL against release 5.1's, and from
release 6.1 it is proved against release 6.0's; it fails on a patch that moves one register by a
cycle. The
slice is 45.36 x 155.52 um from its 52% starting utilization; the top's die is 424.49 x 169.56 um
(71,977 um2) from release 5.0's strips and the 2.5 to 1 outline (448.69 x 178.47 um, 80,077 um2,
until release 4.0). A later RTL change needs its reason from a report, a review
or a failing test.

Release 6.0 changes the top's RTL in its AXI slave alone, for a reason from a report: release
5.1's drawn seam check (`make check-seam-drawn`) lists 108 pins on the west edge (the 106 of
`s_axi_*`, `axi_clk` and `axi_rst_n`) that face the neighbour's east edge in a lane and cannot be
reached, so three clusters of every lane could not be configured. The slave gains a hop count in
address bits 13 and 12 and a forwarder (`eq_axi_forward`) with the master port `m_axi_*` and
`axi_rst_out_n` on the east edge, and `axi_clk` moves to the south edge. Every other register of
the top and the whole slice stay; `make check-rtl-release` proved them against release 5.1
(ba5f2c3) register by register.

Release 6.1 changes the slave's choice between a waiting read and a waiting write, for a reason
from a failing case: a master that presented a read of `STATUS` or `BLOCKS` at the edge after each
response held a write of `MU` off for 3,583 `axi_clk` cycles, until its 900th read, far past the
interface's longest wait. A register `write_turn` records the kind granted last, and the slave
chooses by it (interface, section Ordering). `make check-rtl-release` now proves the RTL
against release 6.0 (3794208) with the slave's `state[1:0]`, `read_ready`, `write_ready` and
`write_turn` listed (`signoff/eq_cluster.rtl_changes.txt`); the slice is equal throughout.

## Use

Tools needed: the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout and Python 3 with NumPy, and the four
tools for synthesis, place and route, simulation and equivalence named in
[tools/README.rst](tools/README.rst), which also holds every command line that names them.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` (also `make ci`) | the test command: model checks, sign-off of the RTL and bench with coverage and mutants at both levels, the slice's flow through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan rules on the slice and on the top's floorplan (pin places of both AXI ports) and their negative tests, and the self-tests of the GDS comparison and of the bump grid sweep; the cluster's benches include the lane testbench of four clusters (`tb/eq_lane_tb.sv`); and the cluster bench in four states with the slice's assertions bound into the RTL (`tb/eq_slice_assertions.sv`) |
| `make signoff` | both levels from RTL to GDS with their spare stages, the slice's files compared with release 5.0's manifest, the sign-off command on each (`signoff/eq_slice_spares.toml`, `signoff/eq_cluster_spares.toml`, the top's drop fed at the bump map) and on each spare stage alone (`signoff/LEVEL_spare_stage.toml`, `--only frozen`), the own checks (flat timing, scan shift against the chain table, four-state reset, targets, bus table, power breakdown beside release 4.0, spare report, floorplan rules on the final DEFs, port windows, bump sources) and their negative tests, and the RTL's proof against release 6.0's |
| `make handoff` | the hand-off views of both levels, the top's bump map among them, with a manifest and their checks |
| `make release31-reference`, `make check-release31-rebuild` | release 3.1 rebuilt from ced4ee4 in `build/release31/` (both levels through their spare stages, then ECO 2), and its databases and final DEFs compared with release 3.1's manifest (`runs/release-3.1.sha256`); no longer part of `make signoff` |
| `make check-release50` | the slice's databases, final DEF, netlist, GDS (header dates zeroed), LEF and Liberty in `build/` against release 5.0's manifest (`runs/release-5.0.sha256`, written by `scripts/manifest_sha256.py` from release 5.0's hand-off; release 5.1 also compared the top's rows); `make check-release50-selftest` must fail on one changed value |
| `make check-bump-sources` | the drop analysis's bump map and feed points in `signoff/eq_cluster.bumps.toml` against the final top's die (`scripts/bump_sources.py --write` rewrites them); `make check-bump-sources-selftest` must fail on a die 4.5 um narrower |
| `make -j6 grid-sweep` | the top's drop check (`signoff run --only ir`, one configuration and output folder each, under `build/lane/grid/`) under a uniform 45 um bump grid at 20 phases over 90 um, with and without bumps that lie partly on the die, gathered by `scripts/grid_sweep.py` into `build/lane/grid/sweep.txt`; for the chip's information, no target; `make grid-sweep-selftest` must fail on a missing and an unread run |
| `make check-seam-drawn` | two clusters abutted from the hand-off GDS: the flow's DRC deck on windows across the seam and across a lone cluster's west and east edges, and the connectivity at the seam, overlap and AXI bits and every west pin's partner; `make check-seam-drawn-selftest` must fail on an overlap, a gap, two swapped overlap bits, two swapped AXI bits and an AXI pin without its partner |
| `make check-seam-timed` | two clusters joined at the seam on the top's hand-off Liberty views: the overlap with setup at SS with the receiver 0 and 200 ps early and hold at FF with it 0 and 100 ps late, and the AXI paths at the four corners of the `axi_clk` window (east cluster 280 ps early to 180 ps late), every arc held to the top's own timing; `make check-seam-timed-selftest` must fail on each case alone |
| `make check-rtl-release` | the RTL proved against release 6.0's (`RTL_RELEASE_COMMIT`, 3794208) register by register at both levels, the top outside the changes listed in `signoff/eq_cluster.rtl_changes.txt`; `make check-rtl-release-selftest` must fail on a register moved by a cycle, an unlisted change and a listed register that proves equal |
| `make port-windows` | each overlap, west and AXI path's window at SS and FF on the slices' timing views and flat: register, leaf, clock against the mean and the reference, the delay that hold needs and setup allows, the margins and what a move of the reference takes |
| `make DESIGN=eq_slice path-classes STAGE=3_place` | the worst setup and hold path of each class of a level at a layout stage (class tables in `flow/LEVEL/path_classes.tsv`) |
| `make power-breakdown` | each level's sign-off power by unit, with the repair cells and the clock tree apart |
| `make DESIGN=eq_slice power-estimate STAGE=4_cts` | a stage's power at TT with a sign-off run's workload activity, to judge a layout idea before routing |
| `make doc-images` | the small pictures under `doc/images/` from the routed levels, the top's drop, and each level with its spares marked |
| `make DESIGN=eq_slice synth place cts route final views gds spare spare-gds spare-views` | the slice's stages, each saving its database, then its spare stage with the sign-off's files and views from it |
| `make DESIGN=eq_cluster synth place cts route final gds eco eco-gds spare spare-gds` | the top's stages on the slice's views, its ECO on the routed database, then its spare stage |
| `make spare-report` | each level's spares by kit cell and group, every register's distance to a complete group against the reach R, and their ties; with a table of spares in use (`SPARE_USED_eq_cluster=FILE`) and an ECO's DEF (`SPARE_TOP_DEF`) the spares in use and the groups at their lowered counts |
| `make check-metal-only` | rebuilds the layouts of commit `METAL_REFERENCE` (release 5.0, 83aa5ef, by default) through their spare stages in `build/reference/` and shows that the current layouts (`METAL_CURRENT_DEF_<level>`, `METAL_CURRENT_GDS_<level>`, by default `build/<level>/final`) differ from them in wires and vias alone: the sign-off's frozen check keeps every cell in its place, the pins and the outline, and a GDS XOR finds every layer but M1 to M9 and V1 to V9 equal; `make check-metal-only-moved` must fail with one cell of the current top moved by a site. It serves a later metal-only ECO of release 5.0; for one of release 4.0, set `METAL_REFERENCE=d1275b7` |
| `make DESIGN=eq_slice landings` | the supply landings on the slice's SRAM pins, by size and SRAM, from a database (`LANDINGS_DB=...`) |
| `make landing-trial` | the kit's DRC deck on candidate landings, alone and on an SRAM pin |
| `tools/beside.sh tests/beside/eq_slice_102.toml` | a mutant beside the unmutated cluster over every testbench run and two reset probes (tests/beside) |
| `python3 model/gen_vectors.py` | rewrites the test vectors in `tests/cases/` |

`make handoff` gathers the hand-off views of both levels into `build/handoff/` from the kept
databases, with a manifest and a check of each view against its database (integration notes,
Hand-off views). `build/` is a link to a folder outside the checkout, made by hand. Each stage is
keyed on the content of its inputs and settings (stamps under `build/`), so a new checkout with a
kept `build/` redoes only what changed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sim/` holds the SRAM's simulation model |
| `tb/` | the top-level testbench, the lane testbench of four clusters and the slice's own bench; `model/` the Python reference model; `tests/cases/` generated vectors and negative inputs; `tests/beside/` the side-by-side mutant bench |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | layout hooks per level, shared scripts in `flow/common/`, own checks in `flow/checks/` |
| `tools/` | everything that names the four tools |
| `signoff/` | sign-off configurations, locked limits, `checks.mk` (and `pending`, which lists open sign-off items when there are any) |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, review table |
