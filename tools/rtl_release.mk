# RTL of the working tree against a release's RTL, register by register, by gatesyn and eqcheck

RTL_RELEASE_COMMIT ?= d1275b7
RTL_RELEASE_PATCH := eco/eco2_rtl.patch
RTL_RELEASE_COMPARED ?= $(ROOT)/rtl
BUILD_ROOT ?= $(ROOT)/build
RTL_RELEASE_DIR ?= $(BUILD_ROOT)/rtl_release
RTL_RELEASE_THREADS ?= 4
RTL_RELEASE_WALL_S ?= 900
RTL_RELEASE_SYNTH_S ?= 600
RTL_RELEASE_LEVELS := eq_slice eq_cluster
RTL_RELEASE_SOURCE = $(RTL_RELEASE_DIR)/release

# Sources of a level in an RTL folder, picked as the Makefile picks RTL_eq_slice and RTL_eq_cluster.
# The shell expands them, since the release's folder exists only once the recipe runs.
rtl_release_sources_eq_slice = $(1)/eq_pkg.sv $(1)/eq_clock_gate.sv $(1)/eq_sram_128x64.sv $(1)/eq_slice*.sv
rtl_release_sources_eq_cluster = $(1)/eq_pkg.sv $(1)/eq_slice.sv \
  $$(ls $(1)/*.sv | grep -v -e '/eq_pkg\.sv$$' -e '/eq_slice' -e '/eq_sram')

# The top takes the slice as a black box, and the slice's SRAMs and clock gates are cells
RTL_RELEASE_BOX_eq_cluster := eq_slice
RTL_RELEASE_CLOCKS_eq_slice := clk
RTL_RELEASE_CLOCKS_eq_cluster := clk axi_clk

# Synthesis of either side as the flow's own, with every register kept under its name and
# polarity. Arguments: top, black box or -, output folder, sources. The words file is the side's
# RTL as read, with each register named as in the netlist, so that eqcheck can pair registers of
# an RTL by name. Undefined values are fixed when the text is read, alike on both sides.
define RTL_RELEASE_SYNTH
set_thread_count $(RTL_RELEASE_THREADS)
foreach lib {$(SYNTH_LIBS)} {
  read_liberty $$lib
}
set_dont_use {$(SYNTH_DONT_USE)}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

lassign $$argv top box out
if {$$box ne "-"} {
  read_rtl -blackbox $$box
}
read_rtl -top $$top -undefined fixed {*}[lrange $$argv 3 end]

set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $$gates]} {
  set_dont_touch $$gates
}

synthesize -provable -stages $$out/stages -words $$out/words.v
write_netlist $$out/netlist.v
write_register_record $$out/registers.tsv
report_results > $$out/results.txt
endef
export RTL_RELEASE_SYNTH

# Registers pair by name alone (paired, strict), so a register that moved by a clock cannot pair
# with its old self. The job names every key that would else take a default.
define RTL_RELEASE_JOB
input_paths:
  - ['in/reference.v']
  - ['in/netlist.v'$(if $(RTL_RELEASE_BOX_$(RTL_RELEASE_LEVEL)),$(comma) 'in/boxes.v')]
verilog_design1_top: $(RTL_RELEASE_LEVEL)
verilog_design2_top: $(RTL_RELEASE_LEVEL)
liberty_files: $(call equiv_list,$(SYNTH_LIBS))
registers: paired
mode: strict
polarity: same
coarse_cells: words
golden_x: free
controls: plain
no_guess: true
clock: $(call equiv_list,$(RTL_RELEASE_CLOCKS_$(RTL_RELEASE_LEVEL)))
$(if $(word 2,$(RTL_RELEASE_CLOCKS_$(RTL_RELEASE_LEVEL))),control_rule: off)
hints: ['in/stages']
threads: $(RTL_RELEASE_THREADS)
budget_wall_s: $(RTL_RELEASE_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef
export RTL_RELEASE_JOB

# Verdict of one job from its folder: exit 0, and a report with every point compared and proved,
# no point or register on one side only, and no register paired under another name or polarity
define RTL_RELEASE_VERDICT
import json, pathlib, sys

folder, label = pathlib.Path(sys.argv[1]), sys.argv[2]
exit_file = folder / "exit_code"
exit_code = exit_file.read_text().strip() if exit_file.exists() else "missing"
if exit_code == "124":
    print(f"FAIL {label}: stopped by the time limit")
    sys.exit(1)
try:
    report = json.loads((folder / "report.json").read_text())
except (OSError, ValueError) as error:
    print(f"FAIL {label}: exit {exit_code}, no report ({error})")
    sys.exit(1)

faults = []
if exit_code != "0":
    faults.append(f"exit {exit_code}")
if report.get("verdict") != "EQUIVALENT" or report.get("end") != "pass":
    faults.append(f"{report.get('verdict')}: {report.get('why') or report.get('reasons')}")

for design in report.get("designs", []):
    points = design["compare_points"]
    for key in ("one_sided", "open", "agreed_open", "broken", "pass_through", "cell_mismatch"):
        if points.get(key):
            faults.append(f"{design['role']}: {points[key]} points {key}")
    if sum(points["skipped"].values()):
        faults.append(f"{design['role']}: points skipped {points['skipped']}")
    if design["free_variables"].get("one_sided"):
        faults.append(f"{design['role']}: {design['free_variables']['one_sided']} inputs or registers on one side only")

registers = report.get("registers") or {}
counted = report.get("counted") or {}
comparison = report.get("comparison") or {}
compared = comparison.get("compare_points_compared", 0)
if report.get("verdict") == "EQUIVALENT":
    if not registers.get("paired") or registers.get("unpaired") != [0, 0] or registers.get("clones"):
        faults.append(f"registers unpaired {registers.get('unpaired')}, copies {registers.get('clones')}")
    if registers.get("renamed_count") or registers.get("turned_count"):
        faults.append(f"registers paired under another name {registers.get('renamed')} or polarity {registers.get('turned')}")
    if not compared or compared != comparison.get("compare_points_comparable") or comparison.get("differences_found"):
        faults.append(f"{compared} of {comparison.get('compare_points_comparable')} points compared")
    if any(counted.get("instances_dropped", [1])) or counted.get("sinks_let_off") or any(counted.get("no_source_let_off", [True])):
        faults.append(f"instances dropped or points let off: {counted}")

if faults:
    print(f"FAIL {label}: " + "; ".join(faults))
    differences = comparison.get("differences") or []
    if differences:
        more = ", list cut" if comparison.get("differences_truncated") else ""
        names = ", ".join(difference["golden"] for difference in differences)
        print(f"     points that differ ({len(differences)}{more}): {names}")
    sys.exit(1)

print(f"PASS {label}: {compared} points proved, {registers['paired']} registers and clock gates paired by name, "
      f"{counted['outputs_compared']} outputs and {counted['box_pins_compared']} pins of boxes among the points, "
      f"{report['resources']['wall_s']:.0f} s")
endef
export RTL_RELEASE_VERDICT

.PHONY: check-rtl-release check-rtl-release-selftest rtl-release-source $(addprefix rtl-release-,$(RTL_RELEASE_LEVELS))

# The levels run one after the other, so that no more than RTL_RELEASE_THREADS threads run
.NOTPARALLEL: check-rtl-release

check-rtl-release: $(addprefix rtl-release-,$(RTL_RELEASE_LEVELS))
	@echo "RTL of $(RTL_RELEASE_COMPARED) against commit $(RTL_RELEASE_COMMIT):"
	@cat $(foreach level,$(RTL_RELEASE_LEVELS),$(RTL_RELEASE_DIR)/$(level)/summary.txt)

# The release's RTL: the commit's rtl/ with its ECO patch, if it has one
rtl-release-source:
	rm -rf $(RTL_RELEASE_SOURCE)
	mkdir -p $(RTL_RELEASE_SOURCE)
	git -C $(ROOT) archive $(RTL_RELEASE_COMMIT) rtl | tar -x -C $(RTL_RELEASE_SOURCE)
	if git -C $(ROOT) cat-file -e $(RTL_RELEASE_COMMIT):$(RTL_RELEASE_PATCH) 2> /dev/null; then \
	  git -C $(ROOT) show $(RTL_RELEASE_COMMIT):$(RTL_RELEASE_PATCH) \
	    | patch -d $(RTL_RELEASE_SOURCE) -p1 --no-backup-if-mismatch --forward; \
	else echo "rtl-release: commit $(RTL_RELEASE_COMMIT) has no $(RTL_RELEASE_PATCH)"; fi
	test -d $(RTL_RELEASE_COMPARED) || { echo "rtl-release: no RTL folder $(RTL_RELEASE_COMPARED)"; exit 1; }
	printf '%s\n' "$$RTL_RELEASE_SYNTH" > $(RTL_RELEASE_DIR)/synth.tcl

rtl-release-%: RTL_RELEASE_LEVEL = $*
rtl-release-%: RTL_RELEASE_LEVEL_DIR = $(RTL_RELEASE_DIR)/$*

# Each side is synthesized alone. The compared side's netlist is proved twice, against the
# release's RTL and against its own, so that the claim rests on neither synthesis. The register
# bits of both texts, with those that nothing reads and that have no flip-flop, must have the same
# names.
$(addprefix rtl-release-,$(RTL_RELEASE_LEVELS)): rtl-release-%: rtl-release-source
	rm -rf $(RTL_RELEASE_LEVEL_DIR)
	mkdir -p $(addprefix $(RTL_RELEASE_LEVEL_DIR)/,release_synth compared_synth proof_release/in proof_rtl/in)
	timeout $(RTL_RELEASE_SYNTH_S) $(GATESYN) $(RTL_RELEASE_DIR)/synth.tcl $* $(or $(RTL_RELEASE_BOX_$*),-) \
	  $(RTL_RELEASE_LEVEL_DIR)/release_synth $(call rtl_release_sources_$*,$(RTL_RELEASE_SOURCE)/rtl) \
	  > $(RTL_RELEASE_LEVEL_DIR)/release_synth/synth.log 2>&1
	timeout $(RTL_RELEASE_SYNTH_S) $(GATESYN) $(RTL_RELEASE_DIR)/synth.tcl $* $(or $(RTL_RELEASE_BOX_$*),-) \
	  $(RTL_RELEASE_LEVEL_DIR)/compared_synth $(call rtl_release_sources_$*,$(RTL_RELEASE_COMPARED)) \
	  > $(RTL_RELEASE_LEVEL_DIR)/compared_synth/synth.log 2>&1

	$(if $(RTL_RELEASE_BOX_$*),timeout $(RTL_RELEASE_SYNTH_S) $(GATESYN) ref --top $* $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --blackbox $(RTL_RELEASE_BOX_$*) --threads $(RTL_RELEASE_THREADS) -o $(RTL_RELEASE_LEVEL_DIR)/release_synth/ports.v \
	  $(call rtl_release_sources_$*,$(RTL_RELEASE_SOURCE)/rtl) > $(RTL_RELEASE_LEVEL_DIR)/release_synth/ports.log 2>&1)
	for proof in proof_release proof_rtl; do \
	  cp $(RTL_RELEASE_LEVEL_DIR)/compared_synth/netlist.v $(RTL_RELEASE_LEVEL_DIR)/$$proof/in/netlist.v || exit 1; \
	  cp -r $(RTL_RELEASE_LEVEL_DIR)/compared_synth/stages $(RTL_RELEASE_LEVEL_DIR)/$$proof/in/stages || exit 1; \
	  printf '%s\n' "$$RTL_RELEASE_JOB" > $(RTL_RELEASE_LEVEL_DIR)/$$proof/job.yaml; \
	done
	$(if $(RTL_RELEASE_BOX_$*),for proof in proof_release proof_rtl; do \
	  cp $(RTL_RELEASE_LEVEL_DIR)/release_synth/ports.v.boxes $(RTL_RELEASE_LEVEL_DIR)/$$proof/in/boxes.v || exit 1; done)
	cp $(RTL_RELEASE_LEVEL_DIR)/release_synth/words.v $(RTL_RELEASE_LEVEL_DIR)/proof_release/in/reference.v
	cp $(RTL_RELEASE_LEVEL_DIR)/compared_synth/words.v $(RTL_RELEASE_LEVEL_DIR)/proof_rtl/in/reference.v

	for side in release compared; do \
	  grep -v '^#' $(RTL_RELEASE_LEVEL_DIR)/$${side}_synth/registers.tsv | cut -f1 | sort \
	    > $(RTL_RELEASE_LEVEL_DIR)/$${side}_synth/register_bits.txt || exit 1; \
	done
	cd $(RTL_RELEASE_LEVEL_DIR) && comm -23 release_synth/register_bits.txt compared_synth/register_bits.txt > release_only.txt
	cd $(RTL_RELEASE_LEVEL_DIR) && comm -13 release_synth/register_bits.txt compared_synth/register_bits.txt > compared_only.txt
	cd $(RTL_RELEASE_LEVEL_DIR) && awk -F'\t' '!/^#/ && $$2 != "kept" && !($$2 == "removed" && $$6 == "unused")' \
	  release_synth/registers.tsv compared_synth/registers.tsv > other_fates.txt
	cd $(RTL_RELEASE_LEVEL_DIR) && if [ -s release_only.txt ] || [ -s compared_only.txt ] || [ -s other_fates.txt ]; then \
	  echo "FAIL $* register bits: $$(wc -l < release_only.txt) in the release alone, $$(wc -l < compared_only.txt) in" \
	    "the compared RTL alone, $$(wc -l < other_fates.txt) merged or moved, such as" \
	    "$$(cat release_only.txt compared_only.txt other_fates.txt | cut -f1 | head -n 8 | paste -sd' ')" | tee summary.txt; \
	  exit 1; \
	fi
	cd $(RTL_RELEASE_LEVEL_DIR) && echo "PASS $* register bits: $$(wc -l < compared_synth/register_bits.txt) of the same" \
	  "names in both texts, $$(awk -F'\t' '$$2 == "removed"' compared_synth/registers.tsv | wc -l) of them without a flip-flop since nothing" \
	  "reads them" | tee summary.txt

	cd $$(realpath $(RTL_RELEASE_LEVEL_DIR)/proof_release) && \
	  { timeout $$(($(RTL_RELEASE_WALL_S) + 300)) $(EQCHECK) --config job.yaml 2>&1; echo $$? > exit_code; } | tee run.log
	python3 -c "$$RTL_RELEASE_VERDICT" $(RTL_RELEASE_LEVEL_DIR)/proof_release "$* against $(RTL_RELEASE_COMMIT)" \
	  | tee -a $(RTL_RELEASE_LEVEL_DIR)/summary.txt
	cd $$(realpath $(RTL_RELEASE_LEVEL_DIR)/proof_rtl) && \
	  { timeout $$(($(RTL_RELEASE_WALL_S) + 300)) $(EQCHECK) --config job.yaml 2>&1; echo $$? > exit_code; } | tee run.log
	python3 -c "$$RTL_RELEASE_VERDICT" $(RTL_RELEASE_LEVEL_DIR)/proof_rtl "$* against its own RTL" \
	  | tee -a $(RTL_RELEASE_LEVEL_DIR)/summary.txt

# The proof must fail on a copy of the RTL with one register moved by a clock, and name it
RTL_RELEASE_SELFTEST = $(RTL_RELEASE_DIR)/selftest
RTL_RELEASE_MOVED := tests/cases/rtl_register_moved.patch
RTL_RELEASE_MOVED_REGISTER := u_datapath.window_delay[0]

check-rtl-release-selftest: $(RTL_RELEASE_MOVED)
	rm -rf $(RTL_RELEASE_SELFTEST)
	mkdir -p $(RTL_RELEASE_SELFTEST)
	cp -r $(ROOT)/rtl $(RTL_RELEASE_SELFTEST)/rtl
	patch -d $(RTL_RELEASE_SELFTEST) -p1 --no-backup-if-mismatch --forward < $(RTL_RELEASE_MOVED)
	if $(MAKE) --no-print-directory check-rtl-release RTL_RELEASE_COMPARED=$(RTL_RELEASE_SELFTEST)/rtl \
	    RTL_RELEASE_DIR=$(RTL_RELEASE_SELFTEST)/proof > $(RTL_RELEASE_SELFTEST)/proof.log 2>&1; then \
	  echo "selftest: the proof passed a register moved by a clock"; exit 1; fi
	grep -E '^(PASS|FAIL|     )' $(RTL_RELEASE_SELFTEST)/proof.log
	grep -q '^FAIL eq_slice against $(RTL_RELEASE_COMMIT): exit 1; NOT-EQUIVALENT' $(RTL_RELEASE_SELFTEST)/proof.log
	points=$$(grep -F '     points that differ' $(RTL_RELEASE_SELFTEST)/proof.log | sed 's/^[^:]*: //' | tr ',' '\n' \
	  | sed 's/^ *//'); \
	test -n "$$points" && test -z "$$(echo "$$points" | awk -v name='$(RTL_RELEASE_MOVED_REGISTER)[' 'index($$0, name) != 1')"
	@echo "selftest: the proof failed the moved register $(RTL_RELEASE_MOVED_REGISTER) as expected"
