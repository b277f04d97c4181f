#!/usr/bin/env python3
"""Verdicts of the four-state runs, from the logs of the bound monitors and the testbench."""
import argparse
import os
import re

from check_report import ReportError, Verdicts, last_error, session_status

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder of RUN.log and RUN.status")
parser.add_argument("--run", action="append", required=True, help="name of a run: rtl, netlist")
parser.add_argument("--srams", type=int, required=True, help="SRAMs that the design holds")
parser.add_argument("--masters", type=int, default=1, help="clusters whose ports the bound monitor watches")
args = parser.parse_args()

# The testbench's own monitor reports unknown AXI outputs with these words.
BENCH_UNKNOWN = re.compile(r"AXI control output unknown|rdata unknown while rvalid")

verdicts = Verdicts("four-state reset")
for run in args.run:
    log_path = os.path.join(args.dir, f"{run}.log")
    try:
        status = session_status(os.path.join(args.dir, f"{run}.status"))
        with open(log_path, errors="replace") as source:
            log = source.read()
        summary = re.search(r"^XPROP srams (\d+) sram_checks (\d+) masters (\d+) port_checks (\d+) unknown (\d+)$", log,
                            flags=re.M)
        closing = re.findall(r"^BENCH (PASS|FAIL)", log, flags=re.M)
        if not summary or not closing:
            raise ReportError(f"the simulation did not run to its end (status {status}){last_error(log_path)}")
    except (ReportError, OSError) as error:
        verdicts.judge(f"run {run}", False, str(error))
        continue
    srams, sram_checks, masters, port_checks, unknown = (int(value) for value in summary.groups())
    verdicts.judge(f"run {run}", True, f"ran to its end with status {status}, the testbench closing with "
                                       f"BENCH {closing[-1]}")

    sram_unknown = re.findall(r"XPROP unknown SRAM enable at (\d+) in (\S+?)\.u_check_xprop:", log)
    faults = []
    if srams != args.srams:
        faults.append(f"{srams} SRAMs monitored, not {args.srams}")
    if not sram_checks:
        faults.append("no SRAM was checked after reset")
    if sram_unknown:
        faults.append(f"enable unknown at {sram_unknown[0][0]} in {sram_unknown[0][1]}")
    verdicts.judge(f"SRAM enables {run}", not faults,
                   "; ".join(faults) if faults else f"ce_in and we_in of {srams} SRAMs known in {sram_checks} checks")

    port_unknown = re.findall(r"XPROP unknown AXI output at (\d+): (.*)", log)
    bench_unknown = BENCH_UNKNOWN.findall(log)
    faults = []
    if not port_checks:
        faults.append("no clk edge after both resets")
    if port_unknown:
        faults.append(f"unknown at {port_unknown[0][0]}: {port_unknown[0][1]}")
    if bench_unknown:
        faults.append(f"the testbench saw {len(bench_unknown)} unknown AXI outputs")
    verdicts.judge(f"AXI outputs {run}", not faults,
                   "; ".join(faults) if faults else f"valid, ready and response outputs known at {port_checks} clk edges")

    master_unknown = re.findall(r"XPROP unknown master output at (\d+): (.*)", log)
    faults = []
    if masters != args.masters:
        faults.append(f"{masters} clusters monitored, not {args.masters}")
    if not port_checks:
        faults.append("no clk edge after both resets")
    if master_unknown:
        faults.append(f"unknown at {master_unknown[0][0]}: {master_unknown[0][1]}")
    verdicts.judge(f"master port {run}", not faults,
                   "; ".join(faults) if faults else f"m_axi valid and ready outputs and axi_rst_out_n known at {port_checks} clk edges")

    if unknown > len(sram_unknown) + len(port_unknown) + len(master_unknown):
        verdicts.note(f"{run}: {unknown} unknown values in all, the first ten of them listed in {log_path}")
    assertions = len(re.findall(r"assertion failed", log))
    if assertions:
        verdicts.note(f"{run}: {assertions} assertion failures of the design, listed in {log_path}")

verdicts.finish()
