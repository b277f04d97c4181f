# Luganville-EQ

Luganville-EQ is one equalizer cluster of a direct-detection optical receiver: a 4x4 Stokes-vector
MIMO equalizer with second-order Volterra cross terms, adapted by block LMS. Every clock it takes
eight 6-bit samples on each of four channels and returns eight 8-bit equalized samples per channel,
32 samples per clock at 1.0 GHz. The top `eq_cluster` holds eight hardened copies of the partition
`eq_slice`, one per time step, with three 128x64 SRAMs each. It is built in ASAP7 with
OpenROAD-flow-scripts and our own Tcl hooks, and the RTL is SystemVerilog.

![Routed eq_cluster: eight slices in one row between the south and north strips](doc/images/eq_cluster.png)

The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in
[doc/interface.rst](doc/interface.rst). Integration notes are in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

## Status

**Signed off.** Release 3.1 (commit ced4ee4) gives SIGNOFF PASS on the ECO'd top and the slice,
in `make signoff` and in `signoff run --release`, and every own check passes. Its run from a clean
clone of that commit is recorded in [runs/release-3.1.rst](runs/release-3.1.rst), and every figure
of the release 3.1 column below comes from it. Release 3.1 is release 3.0 with ECO 2, which adds
the register `EVENTS` (offset `0x01C`, `BLOCK_DONE`: an update block has completed since software
last cleared it by writing 1) to the top in metal and vias alone, from 22 of its spare cells, and
leaves the slice as it is ([doc/interface.rst](doc/interface.rst), section Block done;
[doc/plan.rst](doc/plan.rst), section ECO 2: block-done flag; [runs/eco2.rst](runs/eco2.rst)). The
sign-off's frozen check from release 3.0's final top finds base layers, pins and outline unchanged,
no cell added, removed, moved or resized, and the netlist and clock tree changed in the 25 cells
of the delta alone, with 52 nets rerouted, all of them the ECO's. `make check-metal-only` against
release 3.0 (de7d1f6) finds only M2 to M7 and V1 to V6 different at the top and no layer different
in the slice. `make` still rebuilds release 3.0 from the same files: `make signoff` rebuilds both
levels of release 3.0 and signs them off (`signoff/eq_slice_spares.toml`,
`signoff/eq_cluster_spares.toml`, SIGNOFF PASS in the same run), then builds ECO 2 on the top's
spare database and signs it off (`signoff/eq_cluster_eco2.toml`); `git checkout de7d1f6` and `make
signoff` build release 3.0 alone.

Release 3.0 (commit de7d1f6, record [runs/release-3.0.rst](runs/release-3.0.rst)) added groups of
tied spare cells to both levels for a later fix in metal alone: a stage of each level's flow adds
them to the routed database of release 2.1, with every other cell and wire kept
([doc/plan.rst](doc/plan.rst), section Spare cells; [runs/spares.rst](runs/spares.rst)). After
ECO 2 the top keeps 282 of its 304 spares, every group complete at its lowered count.

| Level | Groups | Spare cells | Tie cells | Placed cells without / with them | Largest distance to a group | Reach R |
|---|---|---|---|---|---|---|
| `eq_slice` | 16 | 256 | 32 | 16,073 / 16,361 | 21.9 um | 64.5 um |
| top | 16 | 304 | 32 | 10,582 / 10,918 | 62.4 um | 68.8 um |

Release 2.1 (commit 68f0cb1, record [runs/release-2.1.rst](runs/release-2.1.rst)) trimmed the
slice's supply landings on its SRAMs so that the top's DRC finds them legal; `git checkout 68f0cb1`
and `make signoff` rebuild it, without spares, and the stages before the spare stage of this
commit rebuild its databases byte for byte. Release 2.0 (commit de40412) laid out both levels anew
with `GRAD_PEAK` in the RTL and the logic power recovered
([runs/power_recovery.rst](runs/power_recovery.rst), [runs/release-2.0.rst](runs/release-2.0.rst)).
Release 1.1 (commit d046e45) was release 1.0 (commit db545a7) with ECO 1, which added `GRAD_PEAK`
to the routed top as a scripted ECO ([runs/eco1.rst](runs/eco1.rst)). `git checkout d046e45` and
`make signoff` build release 1.1; `git checkout db545a7` and `make signoff` build release 1.0
alone.

| Target | Limit | Release 3.1 | Release 3.0 | Where |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | slice +48.0 ps, top +8.9 ps setup slack | slice +48.0 ps, top +9.1 ps | sign-off, slack |
| Hold at FF | 0 ps | slice +6.7 ps, top +4.4 ps | same | sign-off, slack |
| Flat timing across both levels | met | setup +1.0 ps (func SS), hold +1.2 ps (func FF), shift met | +2.2 ps, +1.3 ps | `make check-flat` |
| Logic power under the workload, slice | at most 7.2 mW | 6.83 mW | same | sign-off, goals |
| Logic power under the workload, top's own cells | at most 4.7 mW | 4.66 mW (4.6607) | 4.66 mW (4.6591) | sign-off, goals |
| Workload power, slice / cluster | estimate | 19.8 mW / 163.0 mW | same | sign-off, power |
| Latency, `sample_in` to `eq_out` | at most 13 cycles | 8 | 8 | bench, workload |
| `sample_in` to `overlap_out` | exactly 1 cycle | 1 | 1 | bench, workload |
| Update interval (S = 1 / S = 64) | at most 12,000 cycles | 2,602 / 10,604 (block period 10,603) | same | bench, workload and stride64 |
| Equalized samples per clock | at least 32 | 32 | 32 | bench, workload |
| Static IR drop, slice / top | 0.3% / 1.7% per rail | 0.12% / 1.17% | same | sign-off, ir |
| Clock slew at the registers, TT | at most 60 ps | slice 37.0 ps, top 39.3 ps | same | sign-off, clocks |
| Die area, slice / top | 7,060 / 81,000 um2 | 7,054 / 80,077 um2 | same | sign-off, goals |
| SLVT share of cells | at most 28% | 2.1% of both levels, spares included | same | `make check-targets` |
| Outline | about 2.5 to 1 | 448.69 x 178.47 um, 2.51 to 1 | same | `make check-targets` |
| Signal layers | slice M1 to M5, top to M7 | met | met | sign-off routing |
| Cells, slice / top | about 28,000 / 12,000 | 14,645 / 4,825 synthesized (NUM_CROSS = 6); 10,918 placed at the top, 22 spares in use | same | synthesis |
| DRC at the top | no marker of a judged rule | 0, in two draws of windows (default and `--seed 2`) | 0, one draw | sign-off, drc |
| Spares within reach of every register | at most R | slice 21.9 of 64.5 um, top 62.4 of 68.8 um with the used spares taken out | same | `make spare-report` |
| ECO in metal alone | base layers, pins and outline kept | 0 cells added, removed, moved or resized; 52 nets rerouted; GDS differs in M2 to M7 and V1 to V6 | none | sign-off, frozen; `make check-metal-only` |

The slice came out at about half of its cell estimate even with the largest allowed number of
cross terms (`NUM_CROSS` = 6), so the cluster holds about 121,000 cells and 24 SRAMs. Nothing was
added to reach a size (runs, first synthesis).

Closed: the specification, the reference model, the RTL of both levels with `GRAD_PEAK`, the
testbench with its FIGURE lines, coverage and mutants, both levels routed to GDS with the top's
final ECO, the sign-off of both levels with DRC at the top, the logic power goals of both levels,
the top's static drop, flat timing at the ports, the bus table against the routed database, the
hand-off views with self-contained SDC (the slice's at SS, TT and FF), stages keyed on the
content of their inputs, spare cells in both levels with the frozen checks of their stage, and
ECO 2 (`EVENTS.BLOCK_DONE`) in metal alone: specified, modelled, tested by a bench written from
the specification with two planted faults, mapped onto 22 spares, routed with every other wire
held, signed off with a frozen check that keeps the netlist and clock tree, and compared with
release 3.0 by `make check-metal-only`.

Open:

- The tightest paths are at the overlap ports, timed flat: `overlap_out` has +1.2 ps of hold at
  FF, and `overlap_in` into the west registers of the south strip +1.0 ps of setup at SS and
  +10.5 ps of hold at FF (release 3.0: +1.3, +2.2 and +10.6 ps). The paths are the same; the port
  budgets count from the register nearest the flat mean clock arrival, and the ECO's wires moved
  the `clk` mean by less than 0.1 ps through coupling, enough to make another register the
  nearest, as the spares' tie wires did in release 3.0 (runs, ECO 2). The final ECO trades
  `overlap_in`'s hold padding for setup until the top's own hold has its margin, and a later clock
  leaf for these registers lost setup in a trial (runs, power recovery; integration notes, Open
  items).
- ECO 2 moved the `axi_clk` mean by +2.7 ps at SS and +1.2 ps at FF: its flops' leaf gained load
  (its 8 registers 7.0 ps later at SS) and its wires beside the `axi_clk` trunk add coupling (the
  other leaves 1.5 to 3.0 ps later). 1,720 endpoints outside the patch moved by more than 0.1 ps,
  each named with its start point in the ECO's slack comparison; the largest loss, 30.1 ps on the
  update controller's control registers from the slave's rerouted `write` net, leaves 55.3 ps
  (runs, ECO 2).
- The top's farthest register from a complete spare group, `u_samples.sample_word[87]` in the
  south strip, is 62.4 um away against a reach of 68.8 um. A hand delta on spares needs more
  gates than the synthesized logic (20 gates and 2 flops for one flag bit), since the mix holds no
  AO21, OA or wide gates; AO22 served as AND2 and OR2 with both pairs tied together.
- The frozen check describes a cell by what drives its inputs, so tie cells that lose their loads
  and drivers that gain loads (the clock leaf buffer) are no changes to it and cannot be listed.
  `make check-metal-only` leaves the netlist and the clock tree to the ECO's own sign-off.
- The slice's control mutants keep two survivors that no test at the ports can catch: 92
  (`issue_feature` still counts the 18 features) and 102, the window delay's clock gate held open,
  which the side-by-side bench ran beside the unmutated design over every run and two reset
  probes with no port differing. Survivor 16 counts at a release, where the slice's own bench does
  not. The top's survivors 102 and 105 stay on the patched copy too (runs, mutants).
- The top's branch coverage is 99.1% with the scan-enable bench and 98.6% at a release, which
  counts the locked bench alone. The two `default` arms of the state case statements stay
  uncovered; the patched slave's `default` arm now reads `EVENTS`.
- The slice's SRAM landings are 0.094 um tall, off the 24 nm grid that the slice keeps elsewhere,
  because no landing on that grid holds two cuts inside the pin and the deck does not check the
  grid (runs, SRAM landings).
- The top's DRC runs on 162 of its 810 windows in each draw; release 3.1 ran the default draw and
  `--seed 2`.
- The AXI pins on the west edge face the neighbouring cluster when clusters abut, and the bump grid
  of the drop analysis is our assumption; both need the chip's decision (integration notes, Open
  items).
- Power and drop rest on the SRAM model's typical view and the 1.5 mW per SRAM of the
  specification, so they are estimates.

## RTL freeze

The RTL was frozen at commit a8792dd. Since then it has taken `GRAD_PEAK` (ECO 1's patch) and, for
release 2.0, clock gates on registers that were clocked without function (runs, power recovery).
Releases 2.1 and 3.0 changed no RTL. Release 3.1's RTL change (`EVENTS`) is ECO 2's patch,
`eco/eco2_rtl.patch`, which `make eco2-source` applies to a copy; `rtl/` stays release 3.0's.
The die is 448.69 x 178.47 um (80,077 um2), which the slice's 52% starting utilization (a 45.36 x
155.52 um slice) and the 2.5 to 1 outline give. A later RTL change needs its reason from a
report, a review or a failing test.

## Use

Tools needed: the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout and Python 3 with NumPy, and the four
tools for synthesis, place and route, simulation and equivalence named in
[tools/README.rst](tools/README.rst), which also holds every command line that names them.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` (also `make ci`) | the test command: model checks, sign-off of the RTL and bench with coverage and mutants at both levels, the slice's flow through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan rules and their negative test, and the GDS comparison's self-test |
| `make signoff` | both levels of release 3.0 from RTL to GDS with their spare stages, the sign-off command on each (`signoff/eq_slice_spares.toml`, `signoff/eq_cluster_spares.toml`), the own checks (flat timing, scan shift, four-state reset, targets, bus table, power breakdown, spare report, floorplan rules on the final DEFs) and their negative tests; then ECO 2 on the top (`make eco2-source eco2-synth eco2`), its sign-off (`signoff/eq_cluster_eco2.toml`), the own checks on the ECO'd top beside the unchanged slice with the top's table of spares in use, their negative tests, and the slice held to release 3.0 (`make check-slice-unchanged`) |
| `make handoff` | the hand-off views of both levels, with a manifest and their checks; the top from ECO 2 where it has run |
| `make eco2-source eco2-synth eco2` | ECO 2 (release 3.1): the patched copy of the RTL and bench (`eco/eco2_rtl.patch`, `eco/eco2_bench.patch`), its synthesis (the equivalence reference), and the hand delta `eco/eco2_delta.tsv` on a copy of the top's spare database, routed with every other wire held, in `build/eq_cluster_eco2/` ([runs/eco2.rst](runs/eco2.rst)) |
| `make power-breakdown` | each level's sign-off power by unit, with the repair cells and the clock tree apart |
| `make DESIGN=eq_slice power-estimate STAGE=4_cts` | a stage's power at TT with a sign-off run's workload activity, to judge a layout idea before routing |
| `make doc-images` | the small pictures under `doc/images/` from the routed levels, the top's drop, and each level with its spares marked |
| `make DESIGN=eq_slice synth place cts route final views gds spare spare-gds spare-views` | the slice's stages, each saving its database, then its spare stage with the sign-off's files and views from it |
| `make DESIGN=eq_cluster synth place cts route final gds eco eco-gds spare spare-gds` | the top's stages on the slice's views, its ECO on the routed database, then its spare stage |
| `make spare-report` | each level's spares by kit cell and group, every register's distance to a complete group against the reach R, and their ties; with `SPARE_USED_eq_cluster=eco/eco2_delta.tsv SPARE_TOP_DEF=build/eq_cluster_eco2/final/eq_cluster.def` the ECO's spares in use and the groups at their lowered counts |
| `make check-metal-only METAL_CURRENT_DEF_eq_cluster=build/eq_cluster_eco2/final/eq_cluster.def METAL_CURRENT_GDS_eq_cluster=build/eq_cluster_eco2/final/eq_cluster.gds` | rebuilds the layouts of commit `METAL_REFERENCE` (release 3.0, de7d1f6, by default) through their spare stages in `build/reference/` and shows that the current layouts differ from them in wires and vias alone: on each level the sign-off's frozen check keeps every cell in its place (base layers and fill), the pins and the outline, and a GDS XOR over the whole hierarchy finds every layer but M1 to M9 and V1 to V9 equal; the current DEF and GDS of each level are settings (`METAL_CURRENT_DEF_<level>`, `METAL_CURRENT_GDS_<level>`, by default `build/<level>/final`), and the check prints both compared paths; `make check-metal-only-moved` with the same settings must fail with one cell of the current top moved by a site |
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
| `flow/` | layout hooks per level, shared scripts in `flow/common/`, own checks in `flow/checks/`, ECO 2's steps in `flow/eq_cluster_eco2/` |
| `eco/` | ECO 2's RTL and bench patches for the copy that `make eco2-source` makes, its delta on the top's nets, and release 3.0's slice checksums |
| `tools/` | everything that names the four tools |
| `signoff/` | sign-off configurations, locked limits, `checks.mk` (and `pending`, which lists open sign-off items when there are any) |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, review table |
