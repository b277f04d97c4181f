# RTL of the working tree against a release's RTL, register by register, by gatesyn and eqcheck

RTL_RELEASE_COMMIT ?= 3794208
RTL_RELEASE_PATCH := eco/eco2_rtl.patch
RTL_RELEASE_COMPARED ?= $(ROOT)/rtl
BUILD_ROOT ?= $(ROOT)/build
RTL_RELEASE_DIR ?= $(BUILD_ROOT)/rtl_release
RTL_RELEASE_THREADS ?= 4
RTL_RELEASE_WALL_S ?= 900
RTL_RELEASE_SYNTH_S ?= 600
RTL_RELEASE_LEVELS := eq_slice eq_cluster
RTL_RELEASE_SOURCE = $(RTL_RELEASE_DIR)/release

# Registers, clock gates and ports that a level changes against the release, a name and its reason
# a line. A level without a list must be equal throughout.
RTL_RELEASE_CHANGES_eq_cluster ?= $(ROOT)/signoff/eq_cluster.rtl_changes.txt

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
# with its old self. The job names every key that would else take a default. With an argument, both
# designs are read into the top with the ports of both, and every point that differs is reported.
define rtl_release_job
input_paths:
  - ['in/reference.v'$(if $(1),$(comma) 'in/golden_ports.v')]
  - ['in/netlist.v'$(if $(RTL_RELEASE_BOX_$(RTL_RELEASE_LEVEL)),$(comma) 'in/boxes.v')$(if $(1),$(comma) 'in/candidate_ports.v')]
verilog_design1_top: $(RTL_RELEASE_LEVEL)$(if $(1),_ports)
verilog_design2_top: $(RTL_RELEASE_LEVEL)$(if $(1),_ports)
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
$(if $(1),max_reported_differences: 100000)
endef

RTL_RELEASE_JOB = $(call rtl_release_job)
RTL_RELEASE_PORTS_JOB = $(call rtl_release_job,ports)
export RTL_RELEASE_JOB RTL_RELEASE_PORTS_JOB

# A level with listed changes is proved twice against the release. Both designs are put into a
# top with the ports of both, so that eqcheck, which refuses ports of one design alone, can compare
# them, and a register or clock gate of one side alone gets a stand-in in the other. In
# proof_release the points that differ must be exactly the listed ones. In proof_cut the listed
# registers and clock gates are cut alike in both designs, and the rest must be proved equal,
# with the outputs of the listed ones as free variables of both.
define RTL_RELEASE_SIDES
import json, pathlib, re, sys

folder, top, listing = pathlib.Path(sys.argv[1]), sys.argv[2], sys.argv[3]
sides = ("release", "compared")


def fail(message):
    print(f"FAIL {top} changes: {message}")
    sys.exit(1)


# listed changes
entries = {}
try:
    text = pathlib.Path(listing).read_text()
except OSError as error:
    fail(str(error))
for line in text.splitlines():
    if line.strip() and not line.startswith("#"):
        fields = line.split(None, 1)
        if len(fields) < 2 or fields[0] in entries:
            fail(f"{fields[0]} is listed twice or without a reason")
        entries[fields[0]] = fields[1]


# registers, clock gates and port bits of each side
statement = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);[ \t]*$$", re.M | re.S)


def cells(text):
    return {match.group(2).lstrip("\\"): (match.group(1), dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))))
            for match in statement.finditer(text)}


def ports(side):
    try:
        found = json.loads((folder / f"{side}_synth" / "ports.json").read_text())["modules"][top]["ports"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"ports of the {side} side not read ({error})")
    for name, port in found.items():
        if port.get("offset", 0) or port.get("upto", 0):
            fail(f"port {name} of the {side} side does not count down to bit 0")
    return found


record, netlist, gates, interface, bits = {}, {}, {}, {}, {}
for side in sides:
    record[side] = {}
    for line in (folder / f"{side}_synth" / "registers.tsv").read_text().splitlines():
        if not line.startswith("#"):
            fields = line.split("\t")
            record[side][fields[0]] = fields
    netlist[side] = cells((folder / f"{side}_synth" / "netlist.v").read_text())
    gates[side] = {name for name, (kind, pins) in netlist[side].items() if kind.startswith("ICG")}
    interface[side] = ports(side)
    bits[side] = set(record[side]) | gates[side] | {
        name if len(port["bits"]) == 1 else f"{name}[{bit}]"
        for name, port in interface[side].items() for bit in range(len(port["bits"]))}

# An entry names a bit, or a register or port with all its bits
every = bits["release"] | bits["compared"]
changed = {entry: sorted(name for name in every if name == entry or name.startswith(entry + "["))
           for entry in entries}
missing = [entry for entry, names in changed.items() if not names]
if missing:
    fail(f"listed names that neither side holds: {', '.join(missing)}")
(folder / "changed.txt").write_text("".join(f"{entry}\t{name}\n" for entry, names in changed.items() for name in names))
(folder / "one_sided.txt").write_text("".join(f"{name}\n" for name in sorted(bits["release"] ^ bits["compared"])))
cut = {name for names in changed.values() for name in names}


# The top of the proof has the ports of both sides. An input bit that a side lacks is left
# unread and an output bit is driven 0. A stand-in keeps the clock, top-level inputs and tied
# pins of the other side's cell and loads 0. A stand-in clock gate is enabled by its test input,
# since eqcheck refuses a constant enable.
def wrapper(side, other, cutting):
    names = list(interface["compared"]) + [name for name in interface["release"] if name not in interface["compared"]]
    lines, connections, inputs = [f"module {top}_ports({', '.join(names)});"], [], set()
    for name in names:
        mine, theirs = interface[side].get(name), interface[other].get(name)
        if mine and theirs and mine["direction"] != theirs["direction"]:
            fail(f"port {name} changes direction")
        port = mine or theirs
        size = max(len(found["bits"]) for found in (mine, theirs) if found)
        have = len(mine["bits"]) if mine else 0
        lines.append(f"  {port['direction']} {f'[{size - 1}:0] ' if size > 1 else ''}{name};")
        labels = [name] if size == 1 else [f"{name}[{bit}]" for bit in range(size)]
        if port["direction"] == "input":
            inputs.update(labels)
            if have:
                connections.append(f".{name}({name}{f'[{have - 1}:0]' if have < size else ''})")
            continue
        if have:
            lines.append(f"  wire {f'[{have - 1}:0] ' if have > 1 else ''}inner_{name};")
            connections.append(f".{name}(inner_{name})")
        for bit, label in enumerate(labels):
            kept = bit < have and not (cutting and label in cut)
            source = (f"inner_{name}" + (f"[{bit}]" if have > 1 else "")) if kept else "1'b0"
            lines.append(f"  assign {label} = {source};")
    lines.append(f"  {top} u_top ({', '.join(connections)});")

    lacking = sorted(name for name in bits[other] - bits[side]
                     if name in gates[other] or (name in record[other] and record[other][name][1] == "kept"))
    ties = {pins.get("H", pins.get("L")): "1'b1" if "H" in pins else "1'b0"
            for kind, pins in netlist[other].values() if kind.startswith(("TIEHI", "TIELO"))}
    cell_names = {name: name if name in gates[other] else record[other][name][2] for name in lacking}
    clocks = {netlist[other][name][1].get("GCLK"): f"stand_in_clock_{number}"
              for number, name in enumerate(lacking) if name in gates[other]}
    lines += [f"  wire {wire};" for wire in clocks.values()]
    for name in lacking:
        kind, pins = netlist[other][cell_names[name]]
        output = "GCLK" if name in gates[other] else record[other][name][3]
        wires = []
        for pin, net in pins.items():
            if pin == output:
                wires.append(f".{pin}({clocks.get(net, '')})")
            elif pin == "D":
                wires.append(f".{pin}(1'b0)")
            elif pin == "ENA" and pins.get("SE") in inputs:
                wires.append(f".{pin}({pins['SE']})")
            elif net in inputs or net in clocks or net in ties:
                wires.append(f".{pin}({clocks.get(net, ties.get(net, net))})")
            else:
                fail(f"no stand-in for {name}: pin {pin} is on {net}, which the {side} side lacks")
        lines.append(f"  {kind} \\u_top.{cell_names[name]}  ({', '.join(wires)});")
    return "\n".join(lines + ["endmodule", ""])


# A listed register loads 0 and a listed clock gate is enabled by its test input, in both designs
def cut_text(side, text):
    targets = {record[side][name][2]: "D" for name in cut if name in record[side] and record[side][name][1] == "kept"}
    targets.update({name: "ENA" for name in cut & gates[side]})
    done = set()

    def replace(match):
        name = match.group(2).lstrip("\\")
        if name not in targets:
            return match.group(0)
        pin = targets[name]
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        value = "1'b0" if pin == "D" else pins.get("SE", "")
        body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", match.group(3))
        if count != 1 or not value:
            fail(f"{name} of the {side} side has no pin {pin} to cut")
        done.add(name)
        return match.group(0).replace(match.group(3), body)

    text = statement.sub(replace, text)
    if done != set(targets):
        fail(f"cells of the {side} side not found to cut: {', '.join(sorted(set(targets) - done))}")
    return text


for proof, cutting in (("proof_release", False), ("proof_cut", True)):
    (folder / proof / "in" / "golden_ports.v").write_text(wrapper("release", "compared", cutting))
    (folder / proof / "in" / "candidate_ports.v").write_text(wrapper("compared", "release", cutting))
for side, name in (("release", "reference.v"), ("compared", "netlist.v")):
    path = folder / "proof_cut" / "in" / name
    path.write_text(cut_text(side, path.read_text()))
endef
export RTL_RELEASE_SIDES

# Verdict of one job from its folder: exit 0, and a report with every point compared and proved,
# no point or register on one side only, and no register paired under another name or polarity.
# Given the changed and one-sided bits of a level, the job may instead differ, at listed bits
# alone, and every listed bit must differ or stand on one side.
define RTL_RELEASE_VERDICT
import json, pathlib, re, sys

folder, label = pathlib.Path(sys.argv[1]), sys.argv[2]
changes = sys.argv[3:5]
exit_file = folder / "exit_code"
exit_code = exit_file.read_text().strip() if exit_file.exists() else "missing"
if exit_code == "124":
    print(f"FAIL {label}: stopped by the time limit")
    sys.exit(1)
try:
    report = json.loads((folder / "report.json").read_text())
    listed, one_sided = {}, set()
    if changes:
        for line in pathlib.Path(changes[0]).read_text().splitlines():
            entry, name = line.split("\t")
            listed.setdefault(entry, set()).add(name)
        one_sided = set(pathlib.Path(changes[1]).read_text().split())
except (OSError, ValueError) as error:
    print(f"FAIL {label}: exit {exit_code}, no report or list ({error})")
    sys.exit(1)

differing = bool(changes) and exit_code == "1" and report.get("verdict") == "NOT-EQUIVALENT" and report.get("end") == "fail"
faults = []
if exit_code != "0" and not differing:
    faults.append(f"exit {exit_code}")
if (report.get("verdict") != "EQUIVALENT" or report.get("end") != "pass") and not differing:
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
differences = comparison.get("differences") or []
if report.get("verdict") == "EQUIVALENT":
    if not registers.get("paired") or registers.get("unpaired") != [0, 0] or registers.get("clones"):
        faults.append(f"registers unpaired {registers.get('unpaired')}, copies {registers.get('clones')}")
    if registers.get("renamed_count") or registers.get("turned_count"):
        faults.append(f"registers paired under another name {registers.get('renamed')} or polarity {registers.get('turned')}")
if report.get("verdict") == "EQUIVALENT" or differing:
    if not compared or compared != comparison.get("compare_points_comparable"):
        faults.append(f"{compared} of {comparison.get('compare_points_comparable')} points compared")
    if comparison.get("differences_found") and not differing:
        faults.append(f"{comparison.get('differences_found')} points differ")
    if any(counted.get("instances_dropped", [1])) or counted.get("sinks_let_off") or any(counted.get("no_source_let_off", [True])):
        faults.append(f"instances dropped or points let off: {counted}")
if differing:
    if comparison.get("differences_truncated") or len(differences) != comparison.get("differences_found"):
        faults.append(f"{len(differences)} of {comparison.get('differences_found')} points that differ reported")
    if (report.get("diagnosis") or {}).get("unmatched") or len(set(counted.get("stores", [0, 1]))) != 1:
        faults.append(f"registers without a partner, stores {counted.get('stores')}")

# Points that differ, named by register, clock gate or port bit as in the list
unlisted = []
if changes:
    named = {re.split(r"[$$:]", difference["golden"].removeprefix("u_top."))[0] for difference in differences}
    every = set().union(*listed.values())
    unlisted = sorted((named | one_sided) - every)
    if unlisted:
        faults.append(f"unlisted bits that differ or stand on one side ({len(unlisted)}): {', '.join(unlisted[:8])}")
    unchanged = {entry: len(names - named - one_sided) for entry, names in listed.items() if names - named - one_sided}
    if unchanged:
        faults.append("listed bits proved equal: " + ", ".join(f"{entry} ({count})" for entry, count in unchanged.items()))

if faults:
    print(f"FAIL {label}: " + "; ".join(faults))
    if changes:
        differences = [difference for difference in differences
                       if re.split(r"[$$:]", difference["golden"].removeprefix("u_top."))[0] in unlisted]
    if differences:
        more = ", list cut" if comparison.get("differences_truncated") else ""
        names = ", ".join(difference["golden"] for difference in differences)
        print(f"     points that differ{' unlisted' if changes else ''} ({len(differences)}{more}): {names}")
    sys.exit(1)

if changes:
    print(f"PASS {label}: {len(differences)} of {compared} points differ and {len(one_sided)} bits stand on one "
          f"side, all of them in the {len(listed)} listed changes, which all differ or stand on one side, "
          f"{report['resources']['wall_s']:.0f} s")
else:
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
rtl-release-%: RTL_RELEASE_CHANGES = $(RTL_RELEASE_CHANGES_$*)
rtl-release-%: RTL_RELEASE_AGAINST = proof_release $(if $(RTL_RELEASE_CHANGES),proof_cut)

# One proof in its folder, then its verdict. Arguments: folder, label, further arguments of the verdict.
rtl_release_prove = (cd $$(realpath $(RTL_RELEASE_LEVEL_DIR)/$(1)) && \
    { timeout $$(($(RTL_RELEASE_WALL_S) + 300)) $(EQCHECK) --config job.yaml 2>&1; echo $$? > exit_code; } | tee run.log); \
  python3 -c "$$RTL_RELEASE_VERDICT" $(RTL_RELEASE_LEVEL_DIR)/$(1) "$(2)" $(3) | tee -a $(RTL_RELEASE_LEVEL_DIR)/summary.txt

# Each side is synthesized alone. The compared side's netlist is proved against the release's RTL
# and against its own, so that the claim rests on neither synthesis. The register bits of both
# texts, with those that nothing reads and that have no flip-flop, must have the same names, but
# for listed ones.
$(addprefix rtl-release-,$(RTL_RELEASE_LEVELS)): rtl-release-%: rtl-release-source
	rm -rf $(RTL_RELEASE_LEVEL_DIR)
	mkdir -p $(addprefix $(RTL_RELEASE_LEVEL_DIR)/,release_synth compared_synth \
	  $(addsuffix /in,$(RTL_RELEASE_AGAINST) proof_rtl))
	timeout $(RTL_RELEASE_SYNTH_S) $(GATESYN) $(RTL_RELEASE_DIR)/synth.tcl $* $(or $(RTL_RELEASE_BOX_$*),-) \
	  $(RTL_RELEASE_LEVEL_DIR)/release_synth $(call rtl_release_sources_$*,$(RTL_RELEASE_SOURCE)/rtl) \
	  > $(RTL_RELEASE_LEVEL_DIR)/release_synth/synth.log 2>&1
	timeout $(RTL_RELEASE_SYNTH_S) $(GATESYN) $(RTL_RELEASE_DIR)/synth.tcl $* $(or $(RTL_RELEASE_BOX_$*),-) \
	  $(RTL_RELEASE_LEVEL_DIR)/compared_synth $(call rtl_release_sources_$*,$(RTL_RELEASE_COMPARED)) \
	  > $(RTL_RELEASE_LEVEL_DIR)/compared_synth/synth.log 2>&1

	$(if $(RTL_RELEASE_BOX_$*),timeout $(RTL_RELEASE_SYNTH_S) $(GATESYN) ref --top $* $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --blackbox $(RTL_RELEASE_BOX_$*) --threads $(RTL_RELEASE_THREADS) -o $(RTL_RELEASE_LEVEL_DIR)/release_synth/ports.v \
	  $(call rtl_release_sources_$*,$(RTL_RELEASE_SOURCE)/rtl) > $(RTL_RELEASE_LEVEL_DIR)/release_synth/ports.log 2>&1)
	$(if $(RTL_RELEASE_CHANGES),for side in release compared; do \
	  if [ $$side = release ]; then rtl=$(RTL_RELEASE_SOURCE)/rtl; else rtl=$(RTL_RELEASE_COMPARED); fi; \
	  timeout $(RTL_RELEASE_SYNTH_S) $(GATESYN) ports --top $* --threads $(RTL_RELEASE_THREADS) \
	    -o $(RTL_RELEASE_LEVEL_DIR)/$${side}_synth/ports.json $(call rtl_release_sources_$*,$$rtl) \
	    > $(RTL_RELEASE_LEVEL_DIR)/$${side}_synth/ports_json.log 2>&1 || exit 1; \
	done)
	for proof in $(RTL_RELEASE_AGAINST) proof_rtl; do \
	  cp $(RTL_RELEASE_LEVEL_DIR)/compared_synth/netlist.v $(RTL_RELEASE_LEVEL_DIR)/$$proof/in/netlist.v || exit 1; \
	  cp -r $(RTL_RELEASE_LEVEL_DIR)/compared_synth/stages $(RTL_RELEASE_LEVEL_DIR)/$$proof/in/stages || exit 1; \
	  printf '%s\n' "$$RTL_RELEASE_JOB" > $(RTL_RELEASE_LEVEL_DIR)/$$proof/job.yaml; \
	done
	$(if $(RTL_RELEASE_CHANGES),for proof in $(RTL_RELEASE_AGAINST); do \
	  printf '%s\n' "$$RTL_RELEASE_PORTS_JOB" > $(RTL_RELEASE_LEVEL_DIR)/$$proof/job.yaml; done)
	$(if $(RTL_RELEASE_BOX_$*),for proof in $(RTL_RELEASE_AGAINST) proof_rtl; do \
	  cp $(RTL_RELEASE_LEVEL_DIR)/release_synth/ports.v.boxes $(RTL_RELEASE_LEVEL_DIR)/$$proof/in/boxes.v || exit 1; done)
	for proof in $(RTL_RELEASE_AGAINST); do \
	  cp $(RTL_RELEASE_LEVEL_DIR)/release_synth/words.v $(RTL_RELEASE_LEVEL_DIR)/$$proof/in/reference.v || exit 1; done
	cp $(RTL_RELEASE_LEVEL_DIR)/compared_synth/words.v $(RTL_RELEASE_LEVEL_DIR)/proof_rtl/in/reference.v
	$(if $(RTL_RELEASE_CHANGES),python3 -c "$$RTL_RELEASE_SIDES" $(RTL_RELEASE_LEVEL_DIR) $* $(RTL_RELEASE_CHANGES) \
	  | tee $(RTL_RELEASE_LEVEL_DIR)/summary.txt)

	for side in release compared; do \
	  grep -v '^#' $(RTL_RELEASE_LEVEL_DIR)/$${side}_synth/registers.tsv | cut -f1 | sort \
	    > $(RTL_RELEASE_LEVEL_DIR)/$${side}_synth/register_bits.txt || exit 1; \
	done
	cd $(RTL_RELEASE_LEVEL_DIR) && $(if $(RTL_RELEASE_CHANGES),cut -f2 changed.txt | sort -u,true) > listed_bits.txt
	cd $(RTL_RELEASE_LEVEL_DIR) && comm -23 release_synth/register_bits.txt compared_synth/register_bits.txt \
	  | comm -23 - listed_bits.txt > release_only.txt
	cd $(RTL_RELEASE_LEVEL_DIR) && comm -13 release_synth/register_bits.txt compared_synth/register_bits.txt \
	  | comm -23 - listed_bits.txt > compared_only.txt
	cd $(RTL_RELEASE_LEVEL_DIR) && awk -F'\t' '!/^#/ && $$2 != "kept" && !($$2 == "removed" && $$6 == "unused")' \
	  release_synth/registers.tsv compared_synth/registers.tsv > other_fates.txt
	cd $(RTL_RELEASE_LEVEL_DIR) && if [ -s release_only.txt ] || [ -s compared_only.txt ] || [ -s other_fates.txt ]; then \
	  echo "FAIL $* register bits: $$(wc -l < release_only.txt) in the release alone, $$(wc -l < compared_only.txt) in" \
	    "the compared RTL alone, $$(wc -l < other_fates.txt) merged or moved, such as" \
	    "$$(cat release_only.txt compared_only.txt other_fates.txt | cut -f1 | head -n 8 | paste -sd' ')" | tee summary.txt; \
	  exit 1; \
	fi
	cd $(RTL_RELEASE_LEVEL_DIR) && echo "PASS $* register bits:" \
	  "$$(comm -12 release_synth/register_bits.txt compared_synth/register_bits.txt | wc -l) of the same names in both texts," \
	  $(if $(RTL_RELEASE_CHANGES),"$$(comm -3 release_synth/register_bits.txt compared_synth/register_bits.txt | wc -l) of one" \
	    "text alone and listed as changed$(comma)") \
	  "$$(awk -F'\t' '$$2 == "removed"' compared_synth/registers.tsv | wc -l) of them without a flip-flop since nothing" \
	  "reads them" | tee summary.txt

	$(call rtl_release_prove,proof_release,$* against $(RTL_RELEASE_COMMIT)$(if $(RTL_RELEASE_CHANGES), as it stands), \
	  $(if $(RTL_RELEASE_CHANGES),$(addprefix $(RTL_RELEASE_LEVEL_DIR)/,changed.txt one_sided.txt)))
	$(if $(RTL_RELEASE_CHANGES),$(call rtl_release_prove,proof_cut,$* against $(RTL_RELEASE_COMMIT) with the listed changes cut))
	$(call rtl_release_prove,proof_rtl,$* against its own RTL)

# The proof must fail on a copy of the RTL with one register moved by a clock, and name it. The
# top's proof must also fail on a copy with one register changed outside the list and a list that
# names one register more, and name both.
RTL_RELEASE_SELFTEST = $(RTL_RELEASE_DIR)/selftest
RTL_RELEASE_MOVED := tests/cases/rtl_register_moved.patch
RTL_RELEASE_MOVED_REGISTER := u_datapath.window_delay[0]
RTL_RELEASE_UNLISTED := tests/cases/rtl_register_unlisted.patch
RTL_RELEASE_UNLISTED_REGISTER := u_crossing.answer_valid
RTL_RELEASE_STALE := tests/cases/rtl_changes_stale.txt
RTL_RELEASE_STALE_REGISTER := u_axi.word

check-rtl-release-selftest: $(RTL_RELEASE_MOVED) $(RTL_RELEASE_UNLISTED) $(RTL_RELEASE_STALE)
	rm -rf $(RTL_RELEASE_SELFTEST)
	mkdir -p $(RTL_RELEASE_SELFTEST)/unlisted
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

	cp -r $(ROOT)/rtl $(RTL_RELEASE_SELFTEST)/unlisted/rtl
	patch -d $(RTL_RELEASE_SELFTEST)/unlisted -p1 --no-backup-if-mismatch --forward < $(RTL_RELEASE_UNLISTED)
	cat $(RTL_RELEASE_CHANGES_eq_cluster) $(RTL_RELEASE_STALE) > $(RTL_RELEASE_SELFTEST)/unlisted/changes.txt
	if $(MAKE) --no-print-directory rtl-release-eq_cluster RTL_RELEASE_COMPARED=$(RTL_RELEASE_SELFTEST)/unlisted/rtl \
	    RTL_RELEASE_DIR=$(RTL_RELEASE_SELFTEST)/unlisted/proof \
	    RTL_RELEASE_CHANGES_eq_cluster=$(RTL_RELEASE_SELFTEST)/unlisted/changes.txt \
	    > $(RTL_RELEASE_SELFTEST)/unlisted/proof.log 2>&1; then \
	  echo "selftest: the top's proof passed an unlisted change and a listed register that does not change"; exit 1; fi
	grep -E '^(PASS|FAIL|     )' $(RTL_RELEASE_SELFTEST)/unlisted/proof.log
	line=$$(grep '^FAIL eq_cluster against $(RTL_RELEASE_COMMIT) as it stands: ' $(RTL_RELEASE_SELFTEST)/unlisted/proof.log); \
	echo "$$line" | grep -F 'unlisted bits that differ or stand on one side (1): $(RTL_RELEASE_UNLISTED_REGISTER);' > /dev/null && \
	  echo "$$line" | grep -F 'listed bits proved equal: $(RTL_RELEASE_STALE_REGISTER) (' > /dev/null
	@echo "selftest: the top's proof failed the unlisted $(RTL_RELEASE_UNLISTED_REGISTER) and the listed" \
	  "$(RTL_RELEASE_STALE_REGISTER) as expected"
