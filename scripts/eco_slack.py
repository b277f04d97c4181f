#!/usr/bin/env python3
"""Slack before and after a metal-only ECO, by endpoint: eco_slack.py DIR DELTA [MOVED_PS]

Reads DIR/slack_start.txt and DIR/slack_final.txt (flow/eq_cluster_eco2/slack.tcl) and writes
DIR/slack_compare.txt: the worst setup and hold slack of the patch and of the rest, before and
after, and by name every endpoint outside the patch whose slack moved by more than MOVED_PS
(default 0.1 ps) either way. The patch's endpoints are the pins of the delta's cells.
"""
import sys

directory, delta = sys.argv[1], sys.argv[2]
moved_ps = float(sys.argv[3]) if len(sys.argv) > 3 else 0.1


def read(name):
    slack = {}
    try:
        for line in open(f"{directory}/{name}"):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"eco_slack: {name}: cannot read: {line.strip()}")
            slack[(fields[0], fields[1].replace("\\", ""))] = (float(fields[2]), fields[3].replace("\\", ""))
    except OSError as error:
        sys.exit(f"eco_slack: {error}")
    if not slack:
        sys.exit(f"eco_slack: {name} is empty")
    return slack


cells = set()
for line in open(delta):
    if line.startswith("#") or line.startswith("gate\t") or not line.strip():
        continue
    cells.add(line.split("\t")[1])
if not cells:
    sys.exit(f"eco_slack: no cell in {delta}")
before = read("slack_start.txt")
after = read("slack_final.txt")


def in_patch(pin):
    return pin.rpartition("/")[0] in cells


def worst(slack, kind, patch):
    values = [(value, pin) for (delay, pin), (value, _) in slack.items() if delay == kind and in_patch(pin) == patch]
    return min(values) if values else (float("nan"), "none")


lines = []
for kind, label in (("max", "setup, slow corner"), ("min", "hold, fast corner")):
    for patch, part in ((True, "patch"), (False, "rest")):
        value_before, pin_before = worst(before, kind, patch)
        value_after, pin_after = worst(after, kind, patch)
        lines.append(f"{label}, {part}: worst {value_before:.1f} ps before ({pin_before}), "
                     f"{value_after:.1f} ps after ({pin_after})")
moved = []
for key, (value, startpoint) in after.items():
    if key in before and not in_patch(key[1]) and abs(value - before[key][0]) > moved_ps:
        moved.append((value - before[key][0], value, before[key][0], key, startpoint))
moved.sort()
lines.append(f"endpoints outside the patch whose slack moved by more than {moved_ps:g} ps: {len(moved)} "
             f"of {sum(1 for key in after if not in_patch(key[1]))}")
groups = {}
for change, value, old, (kind, pin), startpoint in moved:
    clock = "axi_clk" if pin.startswith(("u_axi.", "u_resets.axi", "u_resets.core_in_axi")) or \
        startpoint.startswith("s_axi") or pin.startswith("s_axi") else "other"
    key = ("setup" if kind == "max" else "hold", clock, "worse" if change < 0 else "better")
    groups.setdefault(key, []).append((change, value))
for (check, clock, way), values in sorted(groups.items()):
    lines.append(f"  {check}, {clock} endpoints, {way}: {len(values)}, change {min(c for c, _ in values):+.1f} to "
                 f"{max(c for c, _ in values):+.1f} ps, lowest slack after {min(v for _, v in values):.1f} ps")
lines.append("by endpoint (change, before, after, start point):")
for change, value, old, (kind, pin), startpoint in moved:
    lines.append(f"  {'setup' if kind == 'max' else 'hold'} {pin}: {change:+.2f} ps, {old:.1f} to {value:.1f}, "
                 f"from {startpoint}")
with open(f"{directory}/slack_compare.txt", "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if not line.startswith("  ") or not line.startswith("  setup ") and
                 not line.startswith("  hold ")))
