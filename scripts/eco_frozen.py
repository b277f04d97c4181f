#!/usr/bin/env python3
"""The except list of an ECO's [frozen] table, from the ECO's own reports.

eco_frozen.py ECO_DB_DIR FINAL_DEF [--write TOML]

ECO_DB_DIR holds the reports of the ECO's steps: start_cells.txt (the start's cells),
cones.txt (removed cells), cones_netlist.txt (changed registers) and place.txt (the flop that the
new chain segment feeds). Every cell of FINAL_DEF that the start lacks is new. The check names
cells, so the nets that the ECO touches (clock leaves, the chain link, the nets behind the new
buffers, the core reset among them) stand in the list through the new and changed cells on them,
and the fill, which the check does not compare, stands nowhere. The list is printed, or written
between the markers of TOML.
"""
import argparse
import re
import sys

BEGIN = "# except list, written by scripts/eco_frozen.py from the ECO's reports"
END = "# end of except list"

parser = argparse.ArgumentParser()
parser.add_argument("db_dir")
parser.add_argument("final_def")
parser.add_argument("--write")
args = parser.parse_args()


def lines(name):
    try:
        return [line.split() for line in open(f"{args.db_dir}/{name}") if line.strip()]
    except OSError as error:
        sys.exit(f"eco_frozen: {error}")


start = {fields[0].replace("\\", "") for fields in lines("start_cells.txt")}
text = open(args.final_def).read()
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
final = [name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)\s", components, re.M)]
if not final:
    sys.exit(f"eco_frozen: no components in {args.final_def}")
new = sorted(name for name in final if name not in start and not name.startswith("FILLER"))
removed = sorted(fields[1] for fields in lines("cones.txt") if fields[0] == "removed")
changed = sorted({fields[1].split("$")[0] for fields in lines("cones_netlist.txt") if fields[0] == "changed"})
place = lines("place.txt")
leaves = sorted({fields[3] for fields in place if fields[0] == "clock"})
links = [fields[1] for fields in place if fields[0] == "link"]
# the logic item names a register as in the RTL, the netlist item as in the netlist
next_flops = [name for fields in place if fields[0] == "next"
              for name in (fields[1].replace("\\", "").split("$")[0], fields[1].replace("\\", ""))]
buffered = sorted(fields[1] for fields in place if fields[0] == "buffered")
if not links or not leaves:
    sys.exit("eco_frozen: place.txt names no chain link or clock leaf")

# new cells under the patch's own names go as patterns, the repair's by name
added = {fields[1] for fields in lines("cones_netlist.txt") if fields[0] == "added"}
registers = sorted({re.sub(r"\[\d+\]$", "*", name.split("$")[0]) for name in added})
patterns = ["eco1_*"] + registers
repair = [name for name in new if not name.startswith("eco1_") and name not in added]


def block(title, names):
    out = [f"  # {title}"]
    row = "  "
    for name in names:
        item = f'"{name}", '
        if len(row) + len(item) > 100:
            out.append(row.rstrip())
            row = "  "
        row += item
    if row.strip():
        out.append(row.rstrip())
    return out


body = [BEGIN, "except = ["]
body += block("new cells: the cones' copies, the buffers that feed them from old nets (the core reset among "
              "them), and the new registers, clocked from their nearest leaf nets", patterns)
body += block(f"new cells: {len(repair)} buffers of the repair of the new paths", repair)
body += block(f"removed cells: {len(removed)} cells of the old cones, which drive nothing once their "
              "registers take the new cones", removed)
changed_patterns = sorted({re.sub(r"\[\d+\]$", "", name) + "*" for name in changed})
body += block("changed registers: their D pins move to the new cones", changed_patterns)
body += block("the old flop whose SI now comes from the last new flop, where the new flops join its chain",
              next_flops)
body.append("]")
body.append(END)
result = "\n".join(body) + "\n"

if not args.write:
    sys.stdout.write(result)
    sys.exit(0)
toml = open(args.write).read()
if BEGIN not in toml or END not in toml:
    sys.exit(f"eco_frozen: {args.write} has no generated block")
head, _, rest = toml.partition(BEGIN)
_, _, tail = rest.partition(END + "\n")
with open(args.write, "w") as out:
    out.write(head + result + tail)
print(f"eco_frozen: {len(new)} new, {len(removed)} removed, {len(changed)} changed registers, "
      f"{len(buffered)} buffered nets written to {args.write}")
