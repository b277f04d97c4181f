#!/usr/bin/env python3
"""Verdicts of the scan shift, from the traced chains and the simulation's log."""
import argparse
import json
import os
import re

from check_report import ReportError, Verdicts, last_error, session_status

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder with a folder for each level")
parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "CHAINS"),
                    help="a level and the number of chains it must have")
parser.add_argument("--plan", required=True, help="the specification, whose chain table gives each length")
args = parser.parse_args()

# Chain table of the specification: level, chain, clock and flops on each row
CHAIN_ROW = re.compile(r"^``(\w+)``\s+(\d+)\s+(\w+)\s+([\d,]+)\s*$")
planned = {}
try:
    with open(args.plan) as source:
        for line in source:
            found = CHAIN_ROW.match(line)
            if found:
                planned[(found[1], int(found[2]))] = int(found[4].replace(",", ""))
except OSError as error:
    raise SystemExit(f"scan shift: {error}")

verdicts = Verdicts("scan shift")
for name, count in args.level:
    folder = os.path.join(args.dir, name)
    try:
        with open(os.path.join(folder, "chains.json")) as source:
            traced = json.load(source)[name]
    except (OSError, ValueError, KeyError):
        verdicts.judge(f"chains {name}", False,
                       f"no chains traced in {folder}{last_error(os.path.join(folder, 'chains.log'))}")
        continue

    chains = traced["chains"]
    faults = [f"chain {chain['index']} {chain['fault']}" for chain in chains if chain["fault"]]
    if len(chains) != int(count):
        faults.append(f"{len(chains)} chains, not {count}")
    rows = sum(1 for level, _ in planned if level == name)
    if rows != int(count):
        faults.append(f"the chain table of {args.plan} has {rows} rows for {name}, not {count}")
    for chain in chains:
        length = planned.get((name, chain["index"]))
        if length is None:
            faults.append(f"chain {chain['index']} has no row in the chain table of {args.plan}")
        elif chain["length"] != length:
            faults.append(f"chain {chain['index']} holds {chain['length']} flops, the plan {length}")
    if traced["off_chain"]:
        faults.append(f"{len(traced['off_chain'])} scan flops on no chain, such as {traced['off_chain'][0]}")
    untied = traced["spares"]["untied"]
    if untied:
        faults.append(f"{len(untied)} spare flops are not tied, such as "
                      + ", ".join(f"{flop} ({', '.join(pins)})" for flop, pins in untied[:3]))
    lengths = ", ".join(f"{chain['length']}{' inverted' if chain['inversion'] else ''}" for chain in chains)
    used = traced["spares"].get("used", [])
    verdicts.judge(f"chains {name}", not faults, "; ".join(faults) if faults else
                   f"flops by chain {lengths}, as the plan's table; {traced['spares']['tied']} tied spare flops off the chains"
                   + (f"; {len(used)} spare flops in use on them ({', '.join(used)})" if used else ""))
    if "fault" in traced:
        verdicts.note(f"fault put in for this run: {traced['fault']}")

    try:
        for step in ("build", "run"):
            status = session_status(os.path.join(folder, f"{step}.status"))
            if status:
                raise ReportError(f"the {step} ended with status {status}"
                                  f"{last_error(os.path.join(folder, step + '.log'))}")
        with open(os.path.join(folder, "run.log")) as source:
            log = source.read()
        if not re.search(r"^SCAN (DONE|FAIL): ", log, flags=re.M):
            raise ReportError("the simulation printed no closing line")
    except (ReportError, OSError) as error:
        verdicts.judge(f"shift {name}", False, str(error))
        continue

    results = {int(found[0]): found for found in re.findall(
        r"^SCAN chain (\d+) length (\d+) inversion (\d+) compared (\d+) mismatches (\d+) first (-?\d+)$", log, flags=re.M)}
    emerged = {}
    for chain, delay, inversion in re.findall(r"^SCAN chain (\d+) emerges intact after (\d+) cycles, inversion (\d+)$",
                                              log, flags=re.M):
        emerged.setdefault(int(chain), []).append(f"{delay} cycles{' inverted' if inversion == '1' else ''}")
    for chain in chains:
        index = chain["index"]
        if index not in results:
            verdicts.judge(f"shift {name} chain {index}", False, "the simulation reported nothing for this chain")
            continue
        _, length, inversion, compared, wrong, first = (int(value) for value in results[index])
        good = wrong == 0 and compared >= length and length == chain["length"]
        text = f"{compared} bits came out after {length} cycles{', inverted' if inversion else ''}"
        if wrong:
            text = (f"{wrong} of {compared} bits wrong, the first of them bit {first} of the pattern; "
                    + (f"it comes out intact after {' or '.join(emerged[index])}" if index in emerged
                       else "it comes out intact at no delay"))
        verdicts.judge(f"shift {name} chain {index}", good, text)

verdicts.finish()
