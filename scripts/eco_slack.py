#!/usr/bin/env python3
"""Slack before and after an ECO, by endpoint: eco_slack.py ECO_DB_DIR [WORSE_PS]

Reads slack_start.txt and slack_final.txt (from flow/eq_cluster_eco1/slack.tcl) and the ECO's
reports, and writes slack_compare.txt: the worst setup and hold slack of the patch and of the
rest, before and after, and by name every endpoint outside the patch whose slack fell by more
than WORSE_PS (default 1 ps). The patch's endpoints are the pins of new cells, the D pins of
changed registers and the SI pin of the old flop that the new chain segment feeds.
"""
import sys

db_dir = sys.argv[1]
worse_ps = float(sys.argv[2]) if len(sys.argv) > 2 else 1.0


def read(name):
    slack = {}
    try:
        for line in open(f"{db_dir}/{name}"):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"eco_slack: {name}: cannot read: {line.strip()}")
            slack[(fields[0], fields[1])] = (float(fields[2]), fields[3])
    except OSError as error:
        sys.exit(f"eco_slack: {error}")
    if not slack:
        sys.exit(f"eco_slack: {name} is empty")
    return slack


before = read("slack_start.txt")
after = read("slack_final.txt")
start = {line.strip().replace("\\", "") for line in open(f"{db_dir}/start_cells.txt")}
changed = {line.split()[1] for line in open(f"{db_dir}/cones_netlist.txt") if line.startswith("changed ")}
next_flop = [line.split()[1].replace("\\", "") for line in open(f"{db_dir}/place.txt") if line.startswith("next ")]


def in_patch(pin):
    cell, _, name = pin.rpartition("/")
    return cell and (cell not in start or cell in changed and name == "D" or cell in next_flop and name == "SI")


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
worse = []
for key, (value, startpoint) in after.items():
    if key in before and not in_patch(key[1]) and value < before[key][0] - worse_ps:
        worse.append((value, before[key][0], key, startpoint))
worse.sort()
lines.append(f"endpoints outside the patch whose slack fell by more than {worse_ps:g} ps: {len(worse)}")
kinds = {}
for value, old, (kind, pin), startpoint in worse:
    path = "from an input" if "/" not in startpoint else "to an output" if "/" not in pin else "between registers"
    check = "setup" if kind == "max" else "hold"
    kinds.setdefault((check, path), []).append(value)
for (check, path), values in sorted(kinds.items()):
    lines.append(f"  of them {check} {path}: {len(values)}, lowest slack after {min(values):.1f} ps")
lines.append("by endpoint:")
for value, old, (kind, pin), startpoint in worse:
    lines.append(f"  {'setup' if kind == 'max' else 'hold'} {pin}: {old:.1f} to {value:.1f} ps, from {startpoint}")
with open(f"{db_dir}/slack_compare.txt", "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if not line.startswith("  ") or line.startswith("  of them")))
