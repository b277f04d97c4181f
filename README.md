# Luganville-EQ

Luganville-EQ is one equalizer cluster of a direct-detection optical receiver: a 4x4 Stokes-vector
MIMO equalizer with second-order Volterra cross terms, adapted by block LMS. Every clock it takes
eight 6-bit samples on each of four channels and returns eight 8-bit equalized samples per channel,
32 samples per clock at 1.11 GHz (a 900 ps clock, releases 4.0 and 5.0). The top `eq_cluster` holds eight hardened copies of the partition
`eq_slice`, one per time step, with three 128x64 SRAMs each. It is built in ASAP7 with
OpenROAD-flow-scripts and our own Tcl hooks, and the RTL is SystemVerilog.

![Routed eq_cluster: eight slices in one row between the south and north strips](doc/images/eq_cluster.png)

The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in
[doc/interface.rst](doc/interface.rst). Integration notes are in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

## Status

**Release 5.0** takes area out of the top: release 4.0's slice is reused file for file, and the top
is laid out anew at 900 ps in a die of 424.49 x 169.56 um (71,977 um2, 2.50 to 1; release 4.0:
448.69 x 178.47 um, 80,077 um2), with strips of 4.32 um and 9.72 um sized from their register rows
and local wiring ([doc/plan.rst](doc/plan.rst), section Release 5.0: area recovery at the top).
The ports, their order, edges and layers, the RTL, the testbench and the behaviour at every port
in every functional cycle are release 4.0's; the outline and the pin positions are new, so release
5.0 is no drop-in for release 4.0. **Signed off.** Release 5.0 (commit 83aa5ef) gives SIGNOFF
PASS at 900 ps at both levels in `make signoff` (`signoff/eq_slice_spares.toml`,
`signoff/eq_cluster_spares.toml`) and in `signoff run --release`, with the die-area goal of
73,000 um2, every own check passes, and the top's DRC passes a second draw of windows. The slice's databases, final DEF, netlist, GDS (dates
zeroed), LEF and Liberty equal release 4.0's manifest file for file (`make check-slice-release40`,
`runs/release-4.0.sha256`), and `make check-rtl-release` proves the RTL equal to release 4.0's
register by register (5,852 points in the slice, 5,301 at the top). The release run from a clean
clone of 83aa5ef is recorded in [runs/release-5.0.rst](runs/release-5.0.rst), and every figure of
the release 5.0 column below comes from it. The trial and what it changed
are in [runs/area_recovery.rst](runs/area_recovery.rst).

Which release suits which chip:

- **5.0** is the smaller die, 424.49 x 169.56 um at 900 ps, with the bump plan
  of the integration notes (ten columns by four rows centred on the die) as its condition.
- **4.0** (commit d1275b7, record [runs/release-4.0.rst](runs/release-4.0.rst)) keeps release
  3.1's footprint, 448.69 x 178.47 um, at 900 ps: the part for a chip that has already placed that
  outline.
- **3.1** (commit ced4ee4, record [runs/release-3.1.rst](runs/release-3.1.rst)) is the 1.0 GHz
  part.

Each is rebuilt from its own commit: `git checkout COMMIT` and `make signoff` rebuild its layouts,
whose databases and final DEFs equal that release's manifest (`runs/release-3.1.sha256`,
`runs/release-4.0.sha256`). Their sign-off's lock check now fails, because the locked limits are
release 5.0's, as a lock-only run of each commit against the current lock shows (`signoff lock`
in a checkout of the commit): d1275b7 (4.0) fails on 1 of 30 locked files (the top's limits,
with the die-area goal of 73,000 um2); ced4ee4 (3.1), de7d1f6 (3.0), 68f0cb1 (2.1), de40412 (2.0)
and d046e45 (1.1) on 4 of 30 (both limits files and two testbench files); db545a7 (1.0) on 14 of
30.

| Target | Limit | Release 5.0 (smaller top) | Release 4.0 (900 ps) | Where |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 900 ps | slice +34.7 ps, top +14.2 ps setup slack | slice +34.7 ps, top +8.2 ps | sign-off, slack |
| Hold at FF | 0 ps | slice +7.0 ps, top +5.1 ps | slice +7.0 ps, top +10.3 ps | sign-off, slack |
| Flat timing across both levels | met | setup +3.3 ps (func SS, `overlap_out`), hold +7.5 ps (func FF, `overlap_in`), shift met | +3.3 ps, +3.2 ps | `make check-flat`, `make port-windows` |
| Logic energy per clock under the workload, slice | at most 7.5 pJ | 7.16 pJ | 7.16 pJ | sign-off, goals |
| Logic energy per clock, top's own cells | at most 5.1 pJ | 4.93 pJ | 4.77 pJ | sign-off, goals |
| Workload power, slice / cluster | estimate | 22.3 mW / 184.2 mW | 22.3 mW / 184.0 mW | sign-off, power |
| Latency, `sample_in` to `eq_out` | at most 13 cycles | 8 (7.2 ns) | 8 (7.2 ns) | bench, workload |
| `sample_in` to `overlap_out` | exactly 1 cycle | 1 | 1 | bench, workload |
| Update interval (S = 1 / S = 64) | at most 12,000 cycles | 2,602 / 10,604 | same | bench, workload and stride64 |
| Equalized samples per clock | at least 32 | 32 (35.6 GS/s) | 32 (35.6 GS/s) | bench, workload |
| Static IR drop, slice / top | 0.3% / 1.7% per rail | 0.14% / 1.35% | 0.14% / 1.32% | sign-off, ir |
| Clock slew at the registers, TT | at most 60 ps | slice 36.0 ps, top 35.4 ps | slice 36.0 ps, top 32.9 ps | sign-off, clocks |
| Die area, slice / top | 7,060 / 73,000 um2 (top 81,000 for 4.0) | 7,054 / 71,977 um2 | 7,054 / 80,077 um2 | sign-off, goals |
| Outline and channels | 2.45 to 2.55 to 1, channels at most 12 um | 424.49 x 169.56 um, 2.50 to 1; channels 6.91 um; strips 4.32 and 9.72 um | 448.69 x 178.47 um, 2.51 to 1; 10.37 um; 10.8 and 12.15 um | `make check-targets` |
| Slice starting utilization | 52%, within 2 points | 51.2% | 51.2% | `make check-targets` |
| SLVT share of cells | at most 28% | slice 7.7%, top 0%, cluster 7.1% | same | `make check-targets` |
| Slice equal to release 4.0's | file for file | 9 of 9 files (databases, DEF, netlist, GDS, LEF, Liberty) | n/a | `make check-slice-release40` |
| Ports kept | names and directions | frozen check against release 3.1's top: 0 changes | ports, pins, outline: 0 changes | sign-off, frozen |
| Signal layers | slice M1 to M5, top to M7 | met | met | sign-off routing |
| Scan chains | count, clocks, lengths | slice 4 x 667; top 5,795 x 3, 5,796, 77 | same | `make check-scan` |
| DRC at the top | no marker of a judged rule | 0, in two draws (default and `--seed 2`) | 0, in two draws | sign-off, drc |
| Spares within reach of every register | at most R | slice 20.3 of 64.5 um, top 63.9 of 68.8 um | slice 20.3, top 62.7 um | `make spare-report` |

The slice came out at about half of its cell estimate even with the largest allowed number of
cross terms (`NUM_CROSS` = 6), so the cluster holds about 145,000 placed cells and 24 SRAMs.
Nothing was added to reach a size (runs, first synthesis).

Closed: the specification at 900 ps with the grade's clocks, budgets and figures in time and the
release 5.0 section with its strips, channels, die, pins, bump plan and supply pairs derived before
the layout, the reference model, the RTL of both levels with `GRAD_PEAK` and `EVENTS`, its proof
against release 4.0's register by register, the locked testbench with its FIGURE lines, coverage
and mutants, the slice of release 4.0 reused file for file, the top routed to GDS at 900 ps in the
smaller die with its final ECO and spare stage, the sign-off of both levels with DRC at the top,
the die-area and energy goals, flat timing at the ports with each overlap and west path's window
written out, the bus table rewritten from the routed top, the hand-off views with self-contained
SDC, and stages keyed on the content of their inputs.

Open:

- The overlap ports keep thin flat margins: `overlap_in` +6.7 ps of setup at SS and +7.5 ps of
  hold at FF, `overlap_out` +3.3 and +9.2 ps, against at most 1.6 ps (SS) and 3.8 ps (FF) that a
  move of the budgets' reference register can take (`make port-windows`). Each bit's window is set
  by the clocks and the coarse step of a delay cell (about 9 ps at FF), so the worst bits sit where
  the ECO's last step left them.
- The long runs of the north strip keep to M6 and M7 as planned, but the router takes the strip's
  M6 first: 23% of the gradient's wire runs over the slices, not all of it. Forcing the runs off
  the strip crowded the top of the slices (runs, release 5.0's trial).
- The slices' clock stage at the top is set to one (`SLICE_CLOCK_STAGES`), since the tree stage's
  estimates put the flat mean 5 to 12 ps (SS) later than the routed layout does and chose none.
- The lane must hold the seam's skew to 200 ps of the 900 ps cycle, and the wrap-around from the
  lane's last cluster to its first has about 880 ps for its two legs at SS over at least 1.70 mm
  (1.79 mm with release 4.0), which needs the chip's planning (integration notes, The seam between
  clusters and Wrap-around of the overlap).
- The bump grid of the top's drop analysis is our assumption, now centred on the die: it is the
  part's condition, and a chip grid that runs on across the lane meets each cluster at another
  phase (integration notes, Power and Open items).
- The slice's control mutants keep two survivors that no test at the ports can catch: 92
  (`issue_feature` still counts the 18 features) and 102, the window delay's clock gate held open.
  The top's survivors 102 and 105 stay (runs, mutants).
- The top's branch coverage at a release counts the locked bench alone (98.6%); the two `default`
  arms of the state case statements stay uncovered.
- Flops are placed on RVT, but the slice's timing repair takes 89 of its 2,668 to LVT, and the top's
  ECO takes the 48 west registers to LVT on purpose; clock gates and clock tree cells are RVT.
- The slice's SRAM landings are 0.094 um tall, off the 24 nm grid (runs, SRAM landings).
- The top's DRC runs on 147 of its 731 windows in each draw.
- The AXI pins on the west edge face the neighbouring cluster when clusters abut; this needs the
  chip's decision (integration notes, Open items).
- Power and drop rest on the SRAM model's typical view and the specification's 1.67 mW per SRAM,
  so they are estimates.

## RTL freeze

The RTL was frozen at commit a8792dd. Since then it has taken `GRAD_PEAK` (ECO 1's patch), clock
gates on registers that were clocked without function (release 2.0, runs, power recovery), and
`EVENTS` (ECO 2's patch of release 3.1, merged for release 4.0). Releases 2.1, 3.0, 4.0 and 5.0 changed
no register: `make check-rtl-release` proves release 5.0's RTL against release 4.0's register by
register in every `make signoff`, and fails on a patch that moves one register by a cycle. The
slice is 45.36 x 155.52 um from its 52% starting utilization; the top's die is 424.49 x 169.56 um
(71,977 um2) from release 5.0's strips and the 2.5 to 1 outline (448.69 x 178.47 um, 80,077 um2,
until release 4.0). A later RTL change needs its reason from a report, a review
or a failing test.

## Use

Tools needed: the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout and Python 3 with NumPy, and the four
tools for synthesis, place and route, simulation and equivalence named in
[tools/README.rst](tools/README.rst), which also holds every command line that names them.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` (also `make ci`) | the test command: model checks, sign-off of the RTL and bench with coverage and mutants at both levels, the slice's flow through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan rules and their negative test, and the self-tests of the GDS comparison and of the bump grid sweep |
| `make signoff` | both levels from RTL to GDS with their spare stages, both levels' files compared with release 5.0's manifest, the sign-off command on each (`signoff/eq_slice_spares.toml`, `signoff/eq_cluster_spares.toml`, the top's drop fed at the bump map) and on each spare stage alone (`signoff/LEVEL_spare_stage.toml`, `--only frozen`), the own checks (flat timing, scan shift against the chain table, four-state reset, targets, bus table, power breakdown beside release 4.0, spare report, floorplan rules on the final DEFs, port windows, bump sources) and their negative tests, and the RTL's proof against release 4.0's |
| `make handoff` | the hand-off views of both levels, the top's bump map among them, with a manifest and their checks |
| `make release31-reference`, `make check-release31-rebuild` | release 3.1 rebuilt from ced4ee4 in `build/release31/` (both levels through their spare stages, then ECO 2), and its databases and final DEFs compared with release 3.1's manifest (`runs/release-3.1.sha256`); no longer part of `make signoff` |
| `make check-release50` | both levels' databases, final DEFs, netlists and GDS (header dates zeroed) and the slice's LEF and Liberty in `build/` against release 5.0's manifest (`runs/release-5.0.sha256`, written by `scripts/manifest_sha256.py` from release 5.0's hand-off); `make check-handoff-release50` holds the top's hand-off LEF and Liberty to it after `make handoff`; `make check-release50-selftest` must fail on one changed value |
| `make check-bump-sources` | the drop analysis's bump map and feed points in `signoff/eq_cluster.bumps.toml` against the final top's die (`scripts/bump_sources.py --write` rewrites them); `make check-bump-sources-selftest` must fail on a die 4.5 um narrower |
| `make -j6 grid-sweep` | the top's drop check (`signoff run --only ir`, one configuration and output folder each, under `build/lane/grid/`) under a uniform 45 um bump grid at 20 phases over 90 um, with and without bumps that lie partly on the die, gathered by `scripts/grid_sweep.py` into `build/lane/grid/sweep.txt`; for the chip's information, no target; `make grid-sweep-selftest` must fail on a missing and an unread run |
| `make check-seam-drawn` | two clusters abutted from the hand-off GDS: the flow's DRC deck on windows across the seam and across a lone cluster's west and east edges, and the connectivity at the seam; `make check-seam-drawn-selftest` must fail on an overlap, a gap and two swapped bits |
| `make check-seam-timed` | two clusters joined at the seam on the top's hand-off Liberty views, setup at SS with the receiver 0 and 200 ps early and hold at FF with it 0 and 100 ps late, every overlap arc held to the top's own timing; `make check-seam-timed-selftest` must fail on setup and on hold alone |
| `make check-rtl-release` | the RTL proved against release 4.0's (`RTL_RELEASE_COMMIT`, d1275b7) register by register at both levels; `make check-rtl-release-selftest` must fail on a register moved by a cycle |
| `make port-windows` | each overlap and west path's window at SS and FF on the slices' timing views and flat: register, leaf, clock against the mean and the reference, the delay that hold needs and setup allows, the margins and what a move of the reference takes |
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
| `tb/` | the top-level testbench and the slice's own bench; `model/` the Python reference model; `tests/cases/` generated vectors and negative inputs; `tests/beside/` the side-by-side mutant bench |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | layout hooks per level, shared scripts in `flow/common/`, own checks in `flow/checks/` |
| `tools/` | everything that names the four tools |
| `signoff/` | sign-off configurations, locked limits, `checks.mk` (and `pending`, which lists open sign-off items when there are any) |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, review table |
