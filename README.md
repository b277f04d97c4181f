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

**Not signed off.** Release 2.0 is a new layout of both levels that carries `GRAD_PEAK` (offset
`0x018`, the largest |G| of the last update block) in the RTL and recovers logic power: in trial
sign-offs before the release run, 6.83 mW in the slice (goal 7.2 mW, release 1.1 8.02 mW) and 4.66
mW in the top's own cells (goal 4.7 mW, release 1.1 5.23 mW), with the slice's SRAMs and the
slices counted apart ([runs/power_recovery.rst](runs/power_recovery.rst)). The release run from a
clean clone of the release commit is recorded in `runs/release-2.0.rst` once it has run, and the
figures below stay release 1.1's until then ([runs/release-1.1.rst](runs/release-1.1.rst)). In
that run the slice gave SIGNOFF PASS, and the tops gave SIGNOFF OPEN on one row alone: the DRC
rule M4.W.3 inside the slices, whose reason starts with 'tool:' (below), with the slice's own DRC
on the same GDS standing in for it. Only SIGNOFF PASS is signed off.

Release 1.1 (commit d046e45) was release 1.0 (commit db545a7) with ECO 1, which added `GRAD_PEAK`
to the routed top as a scripted ECO ([runs/eco1.rst](runs/eco1.rst)). `git checkout d046e45` and `make signoff` build release 1.1: release 1.0's levels, then ECO 1 on
its top (`make handoff` then hands off ECO 1's top). `git checkout db545a7` and `make signoff`
build release 1.0 alone.

| Target | Limit | Release 1.1 | Release 1.0 | Where |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | slice +56.4 ps, top +10.6 ps setup slack | +56.4 / +13.1 ps | sign-off, slack |
| Hold at FF | 0 ps | slice +10.9 ps, top +5.6 ps | +10.9 / +4.1 ps | sign-off, slack |
| Flat timing across both levels | met | setup +1.8 ps (func SS), hold +3.5 ps (func FF), shift met | +2.7 / +3.9 ps | own checks at d046e45 |
| Latency, `sample_in` to `eq_out` | at most 13 cycles | 8 | 8 | bench, workload |
| `sample_in` to `overlap_out` | exactly 1 cycle | 1 | 1 | bench, workload |
| Update interval (S = 1 / S = 64) | at most 12,000 cycles | 2,602 / 10,604 | same | bench, workload and stride64 |
| Equalized samples per clock | at least 32 | 32 | 32 | bench, workload |
| Workload power, slice / cluster | estimate | 21.0 mW / 173.2 mW | 21.0 / 173.1 mW | sign-off, power |
| Static IR drop, slice / top | 0.3% / 1.7% per rail | 0.13% / 1.24% | 0.13% / 1.24% | sign-off, ir |
| Die area, slice / top | 7,060 / 81,000 um2 | 7,054 / 80,077 um2 | same | sign-off, goals |
| SLVT share of cells | at most 28% | 2.1% of both levels | 2.1% | own checks at d046e45 |
| Outline | about 2.5 to 1 | 448.69 x 178.47 um, 2.51 to 1 | same | own checks at d046e45 |
| Signal layers | slice M1 to M5, top to M7 | met | met | sign-off routing |
| ECO: cells added, removed, resized | from the patch's 461 cells | 620, 238, 0 | | sign-off, frozen |
| Cells, slice / top | about 28,000 / 12,000 | 14,580 / 4,793 (NUM_CROSS = 6) | 14,580 / 4,530 | synthesis |

The slice came out at about half of its cell estimate even with the largest allowed number of
cross terms (`NUM_CROSS` = 6), so the cluster holds about 121,000 cells and 24 SRAMs. Nothing was
added to reach a size (runs, first synthesis).

Closed: the specification, the reference model, the RTL of both levels, the testbench with its
FIGURE lines, coverage and mutants, both levels routed to GDS with the top's ECO, the slice's
sign-off, the top's static drop (power grid resized from the current each part carries), flat
timing at the ports (ECO margins), the bus table against the routed database, the hand-off views
with self-contained SDC, stages keyed on the content of their inputs, and ECO 1 (`GRAD_PEAK`)
specified, modelled, tested and laid out on the released top, with its own sign-off
configuration and [frozen] table.

Open:

- The tightest path is `overlap_in` into the west registers of the south strip: flat setup +1.8
  ps in release 1.1 (+2.7 ps in 1.0). Their clock arrives 57 ps before the port budgets'
  reference, and the path carries about 230 ps of input and hold buffers. An ECO may not move the
  clock tree, so this stays until a next full layout gives these registers a later leaf
  (integration notes, Open items).
- A bench of the slice alone catches the slice's mutant 16 (a `grad_valid` pulse during the
  initialization), since the sign-off takes no `bind` in the cluster's bench. Extra benches do not
  count at a release, so the slice's release figure keeps 16 among its survivors (runs, mutants).
- Both tops' DRC flags M4.W.3 on the slices' supply-via landings onto their SRAMs' M4 pins (2,086
  markers), because the sign-off command (1.6d in the release 1.1 run) draws a black box's pins
  only where it is placed at the top level. The rows in `signoff/pending` start with 'tool:', one
  for each top's configuration, and the slice's own DRC, which passes on the same GDS, stands in
  for them.
- The AXI pins on the west edge face the neighbouring cluster when clusters abut, and the bump grid
  of the drop analysis is our assumption; both need the chip's decision (integration notes, Open
  items).
- Power and drop rest on the SRAM model's typical view and the 1.5 mW per SRAM of the
  specification, so they are estimates.

## RTL freeze

The RTL is frozen at commit a8792dd. The die is 448.69 x 178.47 um (80,077 um2), which the slice's
52% starting utilization (a 45.36 x 155.52 um slice) and the 2.5 to 1 outline give. A later RTL
change needs its reason from a report, a review or a failing test.

## Use

Tools needed: the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout and Python 3 with NumPy, and the four
tools for synthesis, place and route, simulation and equivalence named in
[tools/README.rst](tools/README.rst), which also holds every command line that names them.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` (also `make ci`) | the test command: model checks, sign-off of the RTL and bench with coverage and mutants at both levels, the slice's flow through global placement with its checks, equivalence of that netlist with the RTL, early sign-off of both levels, the floorplan rules and their negative test |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, then the own checks (flat timing, scan shift, four-state reset, targets, bus table) and their negative tests |
| `make handoff` | the hand-off views of both levels, with a manifest and their checks |
| own checks at d046e45 | the own checks on the ECO'd top |
| `make doc-images` | the small pictures under `doc/images/` from the routed levels and the top's drop |
| `make DESIGN=eq_slice synth place cts route final views gds` | the slice's stages, each saving its database |
| `make DESIGN=eq_cluster synth place cts route final gds eco eco-gds` | the top's stages on the slice's views, and its ECO on the routed database |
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
| `tb/` | the top-level testbench and the slice's own bench; `model/` the Python reference model; `tests/cases/` generated vectors and negative inputs |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | layout hooks per level, shared scripts in `flow/common/`, own checks in `flow/checks/` |
| `tools/` | everything that names the four tools |
| `signoff/` | sign-off configurations, locked limits, `pending`, `checks.mk` |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, review table |
