#!/usr/bin/env python3
"""Writes the side-by-side build of one mutant: renamed copies, the wrapper and the file lists."""
import argparse
import difflib
import json
import os
import re
import sys
import tomllib

REFERENCE_SUFFIX = "_reference"
MUTANT_SUFFIX = "_mutant"
MODELS = ["sim/fakeram7_128x64.sv"]
PROBE_BENCH = ["tb/eq_tb_pkg.sv", "tb/eq_stream.sv", "tb/eq_axi_master.sv", "tests/beside/eq_beside_probe.sv"]


def fail(text):
    print(f"beside: {text}", file=sys.stderr)
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def rename(text, names, suffix):
    for name in names:
        text = re.sub(rf"\b{name}\b", name + suffix, text)
    return text


# module declarations and instances
def read_modules(files):
    modules = {}
    for path in files:
        code = strip_comments(open(path).read())
        declared = re.findall(r"^\s*module\s+(\w+)", code, flags=re.M)
        if len(declared) > 1:
            fail(f"{path} declares {len(declared)} modules; one a file is expected")
        if declared:
            modules[declared[0]] = {"path": path, "code": code}
    for name, module in modules.items():
        body = re.sub(r"^\s*module\s+\w+", "", module["code"], count=1, flags=re.M)
        module["instances"] = {
            other for other in modules
            if re.search(rf"\b{other}\b\s*(#\s*\(|[A-Za-z_]\w*\s*[\(\[])", body)
        }
    return modules


def ancestors(modules, name, top):
    found = {name}
    changed = True
    while changed:
        changed = False
        for other, module in modules.items():
            if other not in found and module["instances"] & found:
                found.add(other)
                changed = True
    if top not in found:
        fail(f"{name} is not instantiated under {top}")
    return found


def apply_mutation(text, mutation, path):
    lines = text.split("\n")
    line = mutation["line"]
    if not 1 <= line <= len(lines):
        fail(f"{path} has no line {line}")
    before, after = mutation["before"], mutation["after"]
    if lines[line - 1].count(before) != 1:
        fail(f"{path}:{line} does not hold '{before}' exactly once: {lines[line - 1].strip()}")
    lines[line - 1] = lines[line - 1].replace(before, after)
    return "\n".join(lines)


# ports of the top, parsed from its header
def read_header(path, top):
    text = open(path).read()
    match = re.search(rf"^module\s+{top}\b(.*?)\(\s*\n(.*?)\n\);", text, flags=re.M | re.S)
    if not match:
        fail(f"no ANSI header of {top} in {path}")
    if "#" in match.group(1):
        fail(f"{top} has parameters, which the wrapper does not carry")
    ports = []
    direction = kind = None
    for item in strip_comments(match.group(2)).split(","):
        item = " ".join(item.split())
        if not item:
            continue
        parsed = re.fullmatch(r"(?:(input|output|inout)\s+)?((?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[[^\]]+\]\s*)*)(\w+)", item)
        if not parsed:
            fail(f"cannot read the port '{item}' of {top}")
        if parsed.group(1):
            direction, kind = parsed.group(1), parsed.group(2).strip() or "logic"
        elif direction is None:
            fail(f"port '{item}' of {top} has no direction")
        ports.append((direction, kind, parsed.group(3)))
    if any(direction == "inout" for direction, _, _ in ports):
        fail(f"{top} has inout ports, which the wrapper does not compare")
    return match.group(0), match.group(1), ports


def wrapper(top, header_text, ports, label, watch):
    outputs = [(kind, name) for direction, kind, name in ports if direction == "output"]
    width = max(len(name) for _, _, name in ports)
    out = []
    out.append(f"// {top} and its mutant side by side: the reference drives the ports, the mutant is compared")
    out.append(header_text)
    out.append("")
    out.append("  timeunit 1ns;")
    out.append("  timeprecision 1ps;")
    out.append("")
    out.append("  // mutant outputs")
    for kind, name in outputs:
        out.append(f"  {kind} mutant_{name};")
    out.append("")
    out.append(f"  {top}{REFERENCE_SUFFIX} u_reference (.*);")
    out.append("")
    out.append(f"  {top}{MUTANT_SUFFIX} u_mutant (")
    connections = []
    for direction, _, name in ports:
        signal = f"mutant_{name}" if direction == "output" else name
        connections.append(f"    .{name:<{width}} ({signal})")
    out.append(",\n".join(connections))
    out.append("  );")
    out.append("")
    out.append("  longint cycle = 0;")
    out.append("  longint samples = 0;")
    out.append("  longint differing = 0;")
    out.append("  longint unknown = 0;")
    out.append("  string first = \"\";")
    out.append(f"  bit reported [{len(outputs)}];")
    if watch:
        out.append(f"  longint watch_differing [{len(watch)}] = '{{default: 0}};")
        out.append(f"  longint watch_first [{len(watch)}] = '{{default: -1}};")
    out.append("")
    out.append("  function automatic void differ(int port, string name, string half, string reference, string mutant);")
    out.append("    if (first == \"\")")
    out.append("      first = $sformatf(\"cycle %0d (%s) on %s: reference %s, mutant %s\", cycle, half, name, reference, mutant);")
    out.append("    if (!reported[port]) begin")
    out.append("      reported[port] = 1'b1;")
    out.append("      $error(\"BESIDE DIFFER cycle %0d (%s) on %s: reference %s, mutant %s\", cycle, half, name, reference, mutant);")
    out.append("    end")
    out.append("  endfunction")
    out.append("")
    out.append("  task automatic compare(string half);")
    out.append("    bit any = 1'b0;")
    out.append("    bit unknown_now = 1'b0;")
    for index, (_, name) in enumerate(outputs):
        out.append(f"    if ({name} !== mutant_{name}) begin")
        out.append("      any = 1'b1;")
        out.append(f"      differ({index}, \"{name}\", half, $sformatf(\"%h\", {name}), $sformatf(\"%h\", mutant_{name}));")
        out.append("    end")
        out.append(f"    if ($isunknown({name}) || $isunknown(mutant_{name})) unknown_now = 1'b1;")
    for index, path in enumerate(watch):
        out.append(f"    if (u_reference.{path} !== u_mutant.{path}) begin")
        out.append(f"      watch_differing[{index}]++;")
        out.append(f"      if (watch_first[{index}] < 0) watch_first[{index}] = cycle;")
        out.append("    end")
    out.append("    samples++;")
    out.append("    if (any) differing++;")
    out.append("    if (unknown_now) unknown++;")
    out.append("  endtask")
    out.append("")
    out.append("  // Outputs are read 1 ps after each clock edge, once the edge's updates and the bench's")
    out.append("  // inputs of that edge have settled, so that no process order can split the two copies.")
    out.append("  always @(posedge clk) begin")
    out.append("    cycle++;")
    out.append("    #1ps compare(\"after the rising edge\");")
    out.append("  end")
    out.append("")
    out.append("  always @(negedge clk) begin")
    out.append("    #1ps compare(\"after the falling edge\");")
    out.append("  end")
    out.append("")
    out.append("  final begin")
    out.append(f"    $display(\"BESIDE MUTANT {label}\");")
    out.append("    $display(\"BESIDE SAMPLES %0d cycles, %0d samples, %0d with unknown bits\", cycle, samples, unknown);")
    for index, path in enumerate(watch):
        out.append(f"    if (watch_differing[{index}] == 0) $display(\"BESIDE WATCH {path} never differed\");")
        out.append(f"    else $display(\"BESIDE WATCH {path} differed in %0d samples, first in cycle %0d\", "
                   f"watch_differing[{index}], watch_first[{index}]);")
    out.append("    if (differing == 0) $display(\"BESIDE SAME no port differed over %0d cycles\", cycle);")
    out.append("    else $display(\"BESIDE DIFFERENT first at %s; %0d of %0d samples differed\", first, differing, samples);")
    out.append("  end")
    out.append("")
    out.append("endmodule")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation")
    parser.add_argument("out")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    mutation = tomllib.load(open(args.mutation, "rb"))
    for key in ("file", "line", "before", "after"):
        if key not in mutation:
            fail(f"{args.mutation} has no '{key}'")
    design = json.load(open(args.design))
    top = design["top"]
    files = design["files"]
    if mutation["file"] not in files:
        fail(f"{mutation['file']} is not a design file")
    modules = read_modules(files)
    if top not in modules:
        fail(f"top {top} not found in the design files")
    mutated = [name for name, module in modules.items() if module["path"] == mutation["file"]]
    if not mutated:
        fail(f"{mutation['file']} declares no module")
    renamed = sorted(ancestors(modules, mutated[0], top))
    for name in renamed:
        for suffix in (REFERENCE_SUFFIX, MUTANT_SUFFIX):
            if name + suffix in modules:
                fail(f"{name + suffix} already exists")

    os.makedirs(os.path.join(args.out, "reference"), exist_ok=True)
    os.makedirs(os.path.join(args.out, "mutant"), exist_ok=True)

    # reference top under its new name
    top_path = modules[top]["path"]
    reference_path = os.path.join(args.out, "reference", os.path.basename(top_path))
    with open(reference_path, "w") as out:
        out.write(rename(open(top_path).read(), [top], REFERENCE_SUFFIX))

    # mutated module and every module above it
    copies = {}
    for name in renamed:
        path = modules[name]["path"]
        text = open(path).read()
        if path == mutation["file"]:
            original = text
            text = apply_mutation(text, mutation, path)
            diff = difflib.unified_diff(original.splitlines(True), text.splitlines(True), path, path + " (mutant)")
            with open(os.path.join(args.out, "mutation.diff"), "w") as out:
                out.writelines(diff)
        copy = os.path.join(args.out, "mutant", os.path.basename(path))
        with open(copy, "w") as out:
            out.write(rename(text, renamed, MUTANT_SUFFIX))
        copies[path] = copy

    # wrapper in place of the top
    header_text, _, ports = read_header(top_path, top)
    label = mutation.get("label", os.path.splitext(os.path.basename(args.mutation))[0])
    wrapper_path = os.path.join(args.out, "wrapper.sv")
    with open(wrapper_path, "w") as out:
        out.write(wrapper(top, header_text, ports, label, mutation.get("watch", [])))

    # file lists
    design_files = [path for path in files if path != top_path]
    design_files += [reference_path] + [copies[path] for path in files if path in copies]
    design_files += [path for path in MODELS if os.path.exists(path)] + [wrapper_path]
    bench = design["bench"]
    with open(os.path.join(args.out, "bench.f"), "w") as out:
        out.write("\n".join(design_files + bench["files"]) + "\n")
    with open(os.path.join(args.out, "probe.f"), "w") as out:
        out.write("\n".join(design_files + PROBE_BENCH) + "\n")
    with open(os.path.join(args.out, "runs.txt"), "w") as out:
        out.write("\n".join(bench["plusargs"]) + "\n")
    with open(os.path.join(args.out, "top.txt"), "w") as out:
        out.write(f'{bench["top"]} {design["clocks"][0]["period_ns"]}\n')
    print(f"beside: {label}: {mutation['file']}:{mutation['line']} '{mutation['before']}' -> '{mutation['after']}'; "
          f"renamed {', '.join(renamed)}")


if __name__ == "__main__":
    main()
