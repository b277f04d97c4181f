#!/usr/bin/env python3
"""Nets whose wiring differs between two DEFs, against the list of nets that an ECO routes.

eco_wiring.py START.def ECO.def NETS.txt [REPORT]: prints every net whose wire statements differ,
marks those outside the list, and fails if there is one, or if a listed net kept its wiring.
"""
import re
import sys


def wiring(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"eco_wiring: no NETS section in {path}")
    nets = {}
    for entry in text[text.index("\n", start + 1):end].split(";"):
        entry = entry.strip()
        match = re.match(r"-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        body = " ".join(entry.split())
        position = body.find("+ ROUTED ")
        route = body[position:] if position >= 0 else ""
        statements = sorted(part.strip() for part in route.replace("+ ROUTED ", "NEW ").split(" NEW ") if part.strip())
        nets[name] = statements
    if not nets:
        sys.exit(f"eco_wiring: no nets read from {path}")
    return nets


before = wiring(sys.argv[1])
after = wiring(sys.argv[2])
listed = set(open(sys.argv[3]).read().split())
changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
outside = [name for name in changed if name not in listed]
kept = sorted(name for name in listed if name in before and before.get(name) == after.get(name))


def length(statements):
    """Wire length in DEF units: the sum of the steps between a statement's points."""
    total = 0
    for statement in statements:
        x = y = None
        for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", statement.split(" RECT ")[0]):
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                total += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return total


units = 1000
lines = [f"nets read: {len(before)} before, {len(after)} after; listed {len(listed)}, changed {len(changed)}",
         "changed nets with their wire length before and after (um):"]
lines += [f"  {'outside' if name in outside else 'listed '} {name} {length(before.get(name, [])) / units:.1f} "
          f"{length(after.get(name, [])) / units:.1f}" for name in changed]
lines += [f"  kept    {name}" for name in kept]
status = "FAIL" if outside or kept else "PASS"
lines.append(f"{status} wiring: {len(changed)} nets changed, {len(outside)} outside the list, {len(kept)} listed nets unchanged")
print("\n".join(lines))
if len(sys.argv) > 4:
    open(sys.argv[4], "w").write("\n".join(lines) + "\n")
sys.exit(status == "FAIL")
