#!/usr/bin/env python3
"""Simulation models of the kit's cells from the functions in their Liberty files."""
import argparse
import gzip
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("liberty", nargs="+")
args = parser.parse_args()

script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in args.liberty)
script += f"write_verilog -noattr {args.out}"
run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
if run.returncode:
    sys.exit(f"check_cell_models: yosys failed:\n{run.stderr[-2000:]}")

# Yosys leaves out the integrated clock gates, which Liberty describes by a state table. Each gets
# a model here: a latch that is open while CLK is low and takes ENA or SE, and GCLK as CLK and the
# latch.
gates = set()
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    for found in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:[^;]*;\s*clock_gating_integrated_cell\s*:\s*(\w+)", text):
        name, kind = found.groups()
        if kind != "latch_posedge_precontrol":
            sys.exit(f"check_cell_models: clock gate {name} is {kind}, which has no model here")
        block = text[found.end():text.find("\n  cell", found.end())]
        for pin in ("CLK", "ENA", "SE", "GCLK"):
            if not re.search(rf"pin\s*\(\s*\"?{pin}\"?\s*\)", block):
                sys.exit(f"check_cell_models: clock gate {name} has no pin {pin}")
        gates.add(name)

with open(args.out) as source:
    built = set(re.findall(r"^module (\w+)", source.read(), flags=re.M))
with open(args.out, "a") as target:
    for name in sorted(gates):
        if name in built:
            sys.exit(f"check_cell_models: yosys built a model of clock gate {name}")
        target.write(f"""
module {name}(CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg open_latch;
  always @*
    if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
""")
print(f"check_cell_models: {len(built)} cells from Liberty and {len(gates)} clock gates in {args.out}")
