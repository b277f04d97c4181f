"""Where the top's static drop arises: the drop with each part of the grid made ideal in turn.

usage: python3 flow/eq_cluster/ir_breakdown.py --out DIR [--signoff RUN] [--def DEF] [--pdn PDN] [--quick]

Loads are the instance powers of a sign-off run of the top (--signoff), or the slices alone at
their own run's power. Sources are the bump points for the M9 straps of the grid (--pdn).
"""
import argparse
import csv
import json
import os
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--signoff", help="a sign-off run folder of the top with power/instances.tsv")
parser.add_argument("--def", dest="layout", default=os.path.join(root, "build/eq_cluster/final/eq_cluster.def"))
parser.add_argument("--pdn", default=os.path.join(root, "flow/eq_cluster/pdn.tcl"))
parser.add_argument("--quick", action="store_true", help="the whole grid only, no breakdown")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

subprocess.run([sys.executable, os.path.join(root, "scripts/bump_sources.py"), "--pdn", args.pdn,
                "--vsrc", args.out], check=True)

# the sign-off adds each slice's power from the slice's own run
slice_watts = json.load(open(os.path.join(root, "build/signoff/eq_slice/report.json")))["figures"]["power_mw"] / 1000
total = 0.0
with open(os.path.join(args.out, "loads.txt"), "w") as loads:
    if args.signoff:
        rows = list(csv.DictReader(open(os.path.join(args.signoff, "power/instances.tsv")), delimiter="\t"))
        if not rows or "total_w" not in rows[0]:
            sys.exit("power/instances.tsv holds no total_w column")
        for row in rows:
            watts = slice_watts if row["cell"] == "eq_slice" else float(row["total_w"])
            loads.write(f"{row['instance']} {watts:.6e}\n")
            total += watts
    else:
        for index in range(8):
            loads.write(f"g_slice[{index}].u_slice {slice_watts:.6e}\n")
            total += slice_watts
print(f"loads {1000 * total:.1f} mW")

steps = ["none"] if args.quick else ["none", "M9_M8", "V8_V6", "M7_M6", "V5"]
env = dict(os.environ,
           BREAKDOWN_DEF=args.layout,
           BREAKDOWN_SLICE_LEF=os.path.join(root, "build/eq_slice/abstract/eq_slice.lef"),
           BREAKDOWN_LOADS=os.path.join(args.out, "loads.txt"),
           BREAKDOWN_DIR=args.out,
           BREAKDOWN_STEPS=" ".join(steps))
with open(os.path.join(args.out, "openroad.log"), "w") as log:
    subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                    os.path.join(root, "flow/eq_cluster/ir_breakdown.tcl")],
                   env=env, check=True, stdout=log, stderr=subprocess.STDOUT)


# worst drop over every terminal, and where, after each part of the grid is made ideal
def worst(net, volts, step):
    found = None
    with open(os.path.join(args.out, f"{net}.{step}.csv")) as table:
        for row in csv.DictReader(table):
            drop = abs(float(row["Voltage"]) - volts)
            if found is None or drop > found[0]:
                found = (drop, row["Instance"], row["X location"], row["Y location"])
    if found is None:
        sys.exit(f"{net}.{step}.csv holds no terminal")
    return found


labels = {"M9_M8": "M9 and M8 spreading", "V8_V6": "V8, V7 and V6 arrays", "M7_M6": "M7 and M6 straps",
          "V5": "V5 onto the slice pins"}
for net, volts in (("VDD", 0.7), ("VSS", 0.0)):
    drops = [worst(net, volts, step) for step in steps]
    print(f"{net}: {1000 * drops[0][0]:.2f} mV ({100 * drops[0][0] / 0.7:.2f}%) at {drops[0][1]} "
          f"({drops[0][2]}, {drops[0][3]})")
    for index in range(1, len(steps)):
        print(f"  {labels[steps[index]]:24s} {1000 * (drops[index - 1][0] - drops[index][0]):6.2f} mV")
    if len(steps) > 1:
        print(f"  {'M5 pins, below V5':24s} {1000 * drops[-1][0]:6.2f} mV")
