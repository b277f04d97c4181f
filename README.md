# Luganville-EQ

Luganville-EQ is one equalizer cluster of a direct-detection optical receiver: a 4x4 Stokes-vector
MIMO equalizer with second-order Volterra cross terms, adapted by block LMS. Every clock it takes
eight 6-bit samples on each of four channels and returns eight 8-bit equalized samples per channel,
32 samples per clock at 1.11 GHz (a 900 ps clock, release 4.0). The top `eq_cluster` holds eight hardened copies of the partition
`eq_slice`, one per time step, with three 128x64 SRAMs each. It is built in ASAP7 with
OpenROAD-flow-scripts and our own Tcl hooks, and the RTL is SystemVerilog.

![Routed eq_cluster: eight slices in one row between the south and north strips](doc/images/eq_cluster.png)

The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in
[doc/interface.rst](doc/interface.rst). Integration notes are in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

## Status

**Release 4.0**, the 900 ps speed grade, lays both levels out anew as a drop-in for release 3.1:
the same outline, ports and pins at both levels and the same behaviour in every cycle at every
port in functional mode ([doc/plan.rst](doc/plan.rst), section Release 4.0: the 900 ps grade).
**Signed off.** Release 4.0 (commit d1275b7) gives SIGNOFF PASS at 900 ps at both levels in `make
signoff` (`signoff/eq_slice_spares.toml`, `signoff/eq_cluster_spares.toml`) and in `signoff run
--release`, every own check passes, and the top's DRC passes a second draw of windows. The run
from a clean clone of that commit is recorded in [runs/release-4.0.rst](runs/release-4.0.rst),
and every figure of the release 4.0 column below comes from it. The sign-off's frozen check of each
level against release 3.1's final DEF, rebuilt from ced4ee4 by `make release31-reference`, finds
ports, pins and outline unchanged, and the rebuilt databases and DEFs equal release 3.1's manifest
byte for byte (`make check-release31-rebuild`). `make check-rtl-release` proves the RTL equal to
release 3.1's register by register (5,852 points in the slice, 5,301 at the top). `EVENTS` (ECO 2
of release 3.1) is now part of the RTL. The trial and the changes that closed the top are in
[runs/grade_900ps.rst](runs/grade_900ps.rst).

Release 3.1 (commit ced4ee4, record [runs/release-3.1.rst](runs/release-3.1.rst)) stays the
1.0 GHz part. `git checkout ced4ee4` and `make signoff` rebuild its layouts, whose databases and
final DEFs equal release 3.1's manifest byte for byte, so its figures are release 3.1's; but its
sign-off's lock check now fails (4 of 30 locked files differ: both limits files and two testbench
files), because the locked limits and testbench are the 900 ps grade's. Release 3.0 (de7d1f6), 2.1 (68f0cb1), 2.0 (de40412), 1.1 (d046e45) and 1.0
(db545a7) are rebuilt the same way from their commits, with the same lock failure.

| Target | Limit | Release 4.0 (900 ps) | Release 3.1 (1.0 GHz) | Where |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 900 ps (1.0 GHz for 3.1) | slice +34.7 ps, top +8.2 ps setup slack | slice +48.0 ps, top +8.9 ps | sign-off, slack |
| Hold at FF | 0 ps | slice +7.0 ps, top +10.3 ps | slice +6.7 ps, top +4.4 ps | sign-off, slack |
| Flat timing across both levels | met | setup +3.3 ps (func SS, `overlap_in`), hold +3.2 ps (func FF, `sample_in`), shift met | +1.0 ps, +1.2 ps | `make check-flat`, `make port-windows` |
| Logic energy per clock under the workload, slice | at most 7.5 pJ | 7.16 pJ | 6.83 pJ (6.83 mW at 1.0 GHz) | sign-off, goals |
| Logic energy per clock, top's own cells | at most 5.1 pJ | 4.77 pJ | 4.66 pJ | sign-off, goals |
| Workload power, slice / cluster | estimate | 22.3 mW / 184.0 mW | 19.8 mW / 163.0 mW | sign-off, power |
| Latency, `sample_in` to `eq_out` | at most 13 cycles | 8 (7.2 ns) | 8 (8.0 ns) | bench, workload |
| `sample_in` to `overlap_out` | exactly 1 cycle | 1 | 1 | bench, workload |
| Update interval (S = 1 / S = 64) | at most 12,000 cycles | 2,602 / 10,604 | same | bench, workload and stride64 |
| Equalized samples per clock | at least 32 | 32 (35.6 GS/s) | 32 (32 GS/s) | bench, workload |
| Static IR drop, slice / top | 0.3% / 1.7% per rail | 0.14% / 1.32% | 0.12% / 1.17% | sign-off, ir |
| Clock slew at the registers, TT | at most 60 ps | slice 36.0 ps, top 32.9 ps | slice 37.0 ps, top 39.3 ps | sign-off, clocks |
| Die area, slice / top | 7,060 / 81,000 um2 | 7,054 / 80,077 um2 | same | sign-off, goals |
| Slice starting utilization | 52%, within 2 points | 51.2% | 51.1% | `make check-targets` |
| SLVT share of cells | at most 28% | slice 7.7%, top 0%, cluster 7.1% | 2.1% | `make check-targets` |
| Outline | about 2.5 to 1 | 448.69 x 178.47 um, 2.51 to 1 | same | `make check-targets` |
| Drop-in for release 3.1 | ports, pins, outline kept | frozen check: 0 changes at both levels | n/a | sign-off, frozen |
| Signal layers | slice M1 to M5, top to M7 | met | met | sign-off routing |
| Scan chains | count, clocks, lengths | slice 4 x 667; top 5,795 x 3, 5,796, 77 | same | `make check-scan` |
| DRC at the top | no marker of a judged rule | 0, in two draws (default and `--seed 2`) | 0, in two draws | sign-off, drc |
| Spares within reach of every register | at most R | slice 20.3 of 64.5 um, top 62.7 of 68.8 um | 21.9, 62.4 um | `make spare-report` |

The slice came out at about half of its cell estimate even with the largest allowed number of
cross terms (`NUM_CROSS` = 6), so the cluster holds about 145,000 placed cells and 24 SRAMs.
Nothing was added to reach a size (runs, first synthesis).

Closed: the specification at 900 ps with the grade's clocks, budgets and figures in time, the
reference model, the RTL of both levels with `GRAD_PEAK` and `EVENTS`, its proof against release
3.1's register by register, the locked testbench with its FIGURE lines, coverage and mutants, both
levels routed to GDS at 900 ps with the top's final ECO and both spare stages, the sign-off of both
levels with DRC at the top, the energy goals of both levels, flat timing at the ports with each
overlap and west path's window written out, the bus table rewritten from the routed top at
900 ps, the hand-off views with self-contained SDC, stages keyed on the content of their inputs,
and the drop-in check against release 3.1.

Open:

- The overlap ports keep thin flat margins: `overlap_in` +3.3 ps of setup at SS and +4.6 ps of
  hold at FF, `overlap_out` +12.1 and +8.9 ps, against at most 2.1 ps (SS) and 0.9 ps (FF) that a
  move of the budgets' reference register can take (specification, Port windows). Each bit's
  window is set by the clocks and the coarse step of a delay cell (about 9 ps at FF), so the
  worst bits sit where the ECO's last step left them.
- The lane must hold the seam's skew to 200 ps of the 900 ps cycle, and the wrap-around from the
  lane's last cluster to its first has about 880 ps for its two legs at SS over at least 1.79 mm,
  which needs the chip's planning (integration notes, The seam between clusters and Wrap-around of
  the overlap).
- The slice's control mutants keep two survivors that no test at the ports can catch: 92
  (`issue_feature` still counts the 18 features) and 102, the window delay's clock gate held open.
  The top's survivors 102 and 105 stay (runs, mutants).
- The top's branch coverage at a release counts the locked bench alone (98.6%); the two `default`
  arms of the state case statements stay uncovered.
- Flops are placed on RVT, but the slice's timing repair takes 89 of its 2,668 to LVT, and the top's
  ECO takes the 48 west registers to LVT on purpose; clock gates and clock tree cells are RVT.
- The slice's SRAM landings are 0.094 um tall, off the 24 nm grid (runs, SRAM landings).
- The top's DRC runs on 162 of its 810 windows in each draw.
- The AXI pins on the west edge face the neighbouring cluster when clusters abut, and the bump grid
  of the drop analysis is our assumption; both need the chip's decision (integration notes, Open
  items).
- Power and drop rest on the SRAM model's typical view and the specification's 1.67 mW per SRAM,
  so they are estimates.

## RTL freeze

The RTL was frozen at commit a8792dd. Since then it has taken `GRAD_PEAK` (ECO 1's patch), clock
gates on registers that were clocked without function (release 2.0, runs, power recovery), and
`EVENTS` (ECO 2's patch of release 3.1, merged for release 4.0). Releases 2.1, 3.0 and 4.0 changed
no register: `make check-rtl-release` proves release 4.0's RTL against release 3.1's register by
register in every `make signoff`, and fails on a patch that moves one register by a cycle. The die
is 448.69 x 178.47 um (80,077 um2), which the slice's 52% starting utilization (a 45.36 x 155.52 um
slice) and the 2.5 to 1 outline give. A later RTL change needs its reason from a report, a review
or a failing test.

## Use

Tools needed: the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout and Python 3 with NumPy, and the four
tools for synthesis, place and route, simulation and equivalence named in
[tools/README.rst](tools/README.rst), which also holds every command line that names them.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` (also `make ci`) | the test command: model checks, sign-off of the RTL and bench with coverage and mutants at both levels, the slice's flow through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan rules and their negative test, and the GDS comparison's self-test |
| `make signoff` | release 3.1 rebuilt from ced4ee4 and its checksums compared with its manifest; both levels of release 4.0 from RTL to GDS with their spare stages, the sign-off command on each (`signoff/eq_slice_spares.toml`, `signoff/eq_cluster_spares.toml`, each with the drop-in frozen check against release 3.1) and on each spare stage alone (`signoff/LEVEL_spare_stage.toml`, `--only frozen`), the own checks (flat timing, scan shift against the chain table, four-state reset, targets, bus table, power breakdown beside release 3.1, spare report, floorplan rules on the final DEFs, port windows) and their negative tests, and the RTL's proof against release 3.1's |
| `make handoff` | the hand-off views of both levels, with a manifest and their checks |
| `make release31-reference`, `make check-release31-rebuild` | release 3.1 rebuilt from ced4ee4 in `build/release31/` (both levels through their spare stages, then ECO 2), the start of the drop-in frozen checks, and its databases and final DEFs compared with release 3.1's manifest (`runs/release-3.1.sha256`) |
| `make check-rtl-release` | the RTL proved against release 3.1's (`RTL_RELEASE_COMMIT`, ced4ee4, with its ECO 2 patch) register by register at both levels; `make check-rtl-release-selftest` must fail on a register moved by a cycle |
| `make port-windows` | each overlap and west path's window at SS and FF on the slices' timing views and flat: register, leaf, clock against the mean and the reference, the delay that hold needs and setup allows, the margins and what a move of the reference takes |
| `make DESIGN=eq_slice path-classes STAGE=3_place` | the worst setup and hold path of each class of a level at a layout stage (class tables in `flow/LEVEL/path_classes.tsv`) |
| `make power-breakdown` | each level's sign-off power by unit, with the repair cells and the clock tree apart |
| `make DESIGN=eq_slice power-estimate STAGE=4_cts` | a stage's power at TT with a sign-off run's workload activity, to judge a layout idea before routing |
| `make doc-images` | the small pictures under `doc/images/` from the routed levels, the top's drop, and each level with its spares marked |
| `make DESIGN=eq_slice synth place cts route final views gds spare spare-gds spare-views` | the slice's stages, each saving its database, then its spare stage with the sign-off's files and views from it |
| `make DESIGN=eq_cluster synth place cts route final gds eco eco-gds spare spare-gds` | the top's stages on the slice's views, its ECO on the routed database, then its spare stage |
| `make spare-report` | each level's spares by kit cell and group, every register's distance to a complete group against the reach R, and their ties; with a table of spares in use (`SPARE_USED_eq_cluster=FILE`) and an ECO's DEF (`SPARE_TOP_DEF`) the spares in use and the groups at their lowered counts |
| `make check-metal-only` | rebuilds the layouts of commit `METAL_REFERENCE` (release 4.0, d1275b7, by default) through their spare stages in `build/reference/` and shows that the current layouts (`METAL_CURRENT_DEF_<level>`, `METAL_CURRENT_GDS_<level>`, by default `build/<level>/final`) differ from them in wires and vias alone: the sign-off's frozen check keeps every cell in its place, the pins and the outline, and a GDS XOR finds every layer but M1 to M9 and V1 to V9 equal; `make check-metal-only-moved` must fail with one cell of the current top moved by a site. It serves a later metal-only ECO of release 4.0 |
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
