#!/usr/bin/env python3
"""Write the except list of an ECO's [frozen] table from its delta: eco_frozen_list.py DELTA CONFIG

Every cell of the delta is listed: a spare taken into use with its gate, an old cell with the pins
that move. The lines between the markers in CONFIG are replaced.
"""
import re
import sys

delta, config = sys.argv[1], sys.argv[2]
begin = f"# except list, written by scripts/eco_frozen_list.py from {delta}"
end = "# end of except list"
entries = []
for line in open(delta):
    if line.startswith("#") or line.startswith("gate\t") or not line.strip():
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 4:
        sys.exit(f"eco_frozen_list: unread line in {delta}: {line.strip()}")
    gate, cell, master, pins = fields
    if gate != "-":
        reason = f"spare {master}, now {gate}"
        if master.startswith("SDF"):
            reason += ", clocked from the axi_clk leaf and on chain 4"
    else:
        moved = ", ".join(pin.split("=")[0] for pin in pins.split())
        reason = f"its {moved} moves to {', '.join(pin.split('=')[1] for pin in pins.split())}"
    entries.append(f'  "{cell}",  # {reason}')
text = open(config).read()
pattern = re.compile(re.escape(begin) + r"\n.*?" + re.escape(end), re.S)
if not pattern.search(text):
    sys.exit(f"eco_frozen_list: no except list between markers in {config}")
text = pattern.sub(lambda _: begin + "\n" + "\n".join(entries) + "\n" + end, text)
open(config, "w").write(text)
print(f"eco_frozen_list: {len(entries)} cells in the except list of {config}")
