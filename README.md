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

**Not signed off.** The slice gave SIGNOFF PASS. The top is open, and its items stand in
`signoff/pending`. Figures come from the release run of commit a8792dd
(`make signoff` on a clean clone), recorded in [runs/release.rst](runs/release.rst).

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | slice +56.4 ps, top +2.0 ps setup slack | sign-off, slack |
| Hold at FF | 0 ps | slice +10.9 ps, top +0.4 ps (after the hold ECO) | sign-off, slack |
| Flat timing across both levels | met | registers met (+12.4 ps setup, +10.8 ps hold); ports miss by 1.9 ps setup and 4.3 ps hold | `make check-flat` |
| Latency, `sample_in` to `eq_out` | at most 13 cycles | 8 | bench, workload |
| `sample_in` to `overlap_out` | exactly 1 cycle | 1 | bench, workload |
| Update interval (S = 1 / S = 64) | at most 12,000 cycles | 2,602 / 10,604 | bench, workload and stride64 |
| Equalized samples per clock | at least 32 | 32 | bench, workload |
| SLVT share of cells | at most 28% | 2.1% of both levels | `make check-targets` |
| Slice starting utilization | 52% | 51.3% | `make check-targets` |
| Channels between slices | at most 12 um | 10.37 um | `make check-targets` |
| Outline | about 2.5 to 1 | 448.69 x 178.47 um, 2.51 to 1 | `make check-targets` |
| Static IR drop, slice / top / both | 0.5% / 1.5% / 2% per rail | 0.13% / **2.51%** / **2.64%** | sign-off ir, `make check-targets` |
| Signal layers | slice M1 to M5, top to M7 | met | sign-off routing |
| Cells, slice / top | about 28,000 / 12,000 | 14,580 / 4,530 (NUM_CROSS = 6) | synthesis |

The slice came out at about half of its cell estimate even with the largest allowed number of
cross terms (`NUM_CROSS` = 6), so the cluster holds about 122,000 cells and 24 SRAMs. Nothing was
added to reach a size (runs, first synthesis).

Closed: the specification, the reference model, the RTL of both levels, the testbench with its
FIGURE lines, coverage (98% of lines and branches) and mutants, both levels routed to GDS with
the top's hold ECO, the slice's sign-off, and at the top every check but the drop and DRC.

Open:

- The top's static drop at its bumps is 2.51% against its 1.5% share, so both levels together
  drop 2.64% against 2%. The straps that carry the M8 and M9 mesh down to the slices are not yet
  sized for the 173 mW of the workload, and the bump grid is an assumption (45 um).
- Flat timing across both levels misses at the ports by a few picoseconds, because its port
  budgets count from the mean over both levels' registers.
- The top's DRC flags the slices' supply-via landings on their SRAM pins (2,370 markers of
  M4.W.3), which the sign-off command does not draw inside a hardened block. The row starts with
  'tool:', and the slice's own DRC, which passes on the same GDS, stands in for it.
- A stage is redone when its inputs' dates change, not their content.
- The AXI pins on the west edge face the neighbouring cluster when clusters abut, which needs the
  chip's decision (integration notes, Open items).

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
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, then the own checks (flat timing, scan shift, four-state reset, targets) and their negative tests |
| `make DESIGN=eq_slice synth place cts route final views gds` | the slice's stages, each saving its database |
| `make DESIGN=eq_cluster synth place cts route final gds` | the top's stages, on the slice's views |
| `python3 model/gen_vectors.py` | rewrites the test vectors in `tests/cases/` |

Hand-off views after `make signoff`: `build/eq_slice/abstract/` (LEF, Liberty at slow, typical and
fast), `build/*/final/` (DEF, netlist, GDS), the sign-off's netlists and extracted SPEF under
`build/signoff/NAME/`, and the SDCs in `constraints/`. `build/` is a link to a folder outside the
checkout, made by hand.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sim/` holds the SRAM's simulation model |
| `tb/` | the top-level testbench; `model/` the Python reference model; `tests/cases/` generated vectors and negative inputs |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | layout hooks per level, shared scripts in `flow/common/`, own checks in `flow/checks/` |
| `tools/` | everything that names the four tools |
| `signoff/` | sign-off configurations, locked limits, `pending`, `checks.mk` |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, review table |
