#!/usr/bin/env python3
"""Verdicts of the flat timing of the cluster, from the reports of flow/checks/flat.tcl."""
import argparse
import os

from check_report import Report, ReportError, Verdicts, session_status

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder of MODE_CORNER.txt, .log and .status")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--slices", type=int, required=True, help="slice instances the top must hold")
parser.add_argument("--clocks", choices=["ideal", "propagated"], required=True)
args = parser.parse_args()

verdicts = Verdicts("flat timing")
for mode in args.modes:
    for corner in args.corners:
        run = f"{mode} {corner}"
        stem = os.path.join(args.dir, f"{mode}_{corner}")
        try:
            report = Report(stem + ".txt", stem + ".log")
            status = session_status(stem + ".status")
            slices = report.number("slices")
            cells = report.number("cells")
            untimed = report.one("untimed_cells")
            unannotated = report.number("unannotated_loaded")
            clocks = report.one("clocks")[0]
            unclocked = report.number("unclocked_registers")
            spares = report.number("tied_spares")
            untied = report.all("untied_spare")
            used = report.number("used_spares") if report.all("used_spares") else 0
            absent = report.all("missing_used_spare")
            sides = {}
            for side in ("setup", "hold"):
                sides[side] = [report.number(f"{side}_{key}") for key in ("wns_ps", "tns_ps", "failing")]
                for part in ("internal", "port"):
                    key = f"{part}_{side}_wns_ps"
                    sides[side].append(report.number(key) if report.all(key) else None)
            arrivals = {(fields[0], fields[1]): (int(fields[2]), float(fields[4])) for fields in report.all("arrival")}
        except ReportError as error:
            verdicts.judge(f"load {run}", False, str(error))
            continue

        faults = []
        if status != 0:
            faults.append(f"the session ended with status {status}")
        if slices != args.slices:
            faults.append(f"{slices:.0f} slice instances, not {args.slices}")
        if int(untimed[0]):
            faults.append(f"{untimed[0]} cells without timing, such as {', '.join(untimed[1:3])}")
        if unannotated:
            drivers = [fields[0] for fields in report.all("unannotated_driver")]
            faults.append(f"{unannotated:.0f} loaded drivers without parasitics, such as {', '.join(drivers[:3])}")
        if clocks != args.clocks:
            faults.append(f"clocks are {clocks}, not {args.clocks}")
        if unclocked:
            faults.append(f"{unclocked:.0f} register clock pins see no clock")
        if untied:
            faults.append(f"{len(untied)} spare flops are not tied, such as "
                          + ", ".join(f"{fields[0]} ({', '.join(fields[1:])})" for fields in untied[:3]))
        if absent:
            faults.append(f"{len(absent)} cells of the tables of spares in use are not in the design, such as "
                          + ", ".join(f"{name} ({level})" for level, name in absent[:3]))
        verdicts.judge(f"load {run}", not faults,
                       "; ".join(faults) if faults else
                       f"{cells:.0f} cells, {slices:.0f} slices with their own parasitics, "
                       f"every loaded net annotated, clocks {clocks}; {spares:.0f} tied spare flops without a clock"
                       + (f", {used:.0f} spare flops in use, clocked like the others" if used else ""))

        for side, (wns, tns, count, internal, port) in sides.items():
            parts = ", ".join(f"{label} {'none' if value is None else f'{value:.1f} ps'}"
                              for label, value in (("between registers", internal), ("at the ports", port)))
            verdicts.judge(f"{side} {run}", wns >= 0,
                           f"WNS {wns:.1f} ps ({parts}), TNS {tns:.1f} ps, {count:.0f} failing endpoints")

        # The port budgets count from the mean arrival over both levels' flops here, and from the
        # top's flops alone in the top's sign-off.
        for clock in sorted({clock for clock, _ in arrivals}):
            groups = [values for (name, _), values in arrivals.items() if name == clock]
            if (clock, "top") in arrivals and len(groups) > 1:
                count = sum(number for number, _ in groups)
                mean = sum(number * value for number, value in groups) / count
                offset = mean - arrivals[(clock, "top")][1]
                verdicts.note(f"{run}: {clock} port budgets count from {mean:.1f} ps here, {offset:+.1f} ps "
                              f"from the top's own flops")
        lane = {key: report.one(key)[0] for key in ("overlap_in_setup_ps", "overlap_in_hold_ps")}
        scan = {key: report.all(key)[0][0] for key in ("west_scan_setup_ps", "west_scan_hold_ps") if report.all(key)}
        west = report.all("west_arrival")
        verdicts.note(f"{run}: overlap_in setup {lane['overlap_in_setup_ps']} ps, hold {lane['overlap_in_hold_ps']} ps; "
                      f"west registers' scan inputs setup {scan.get('west_scan_setup_ps', 'none')} ps, "
                      f"hold {scan.get('west_scan_hold_ps', 'none')} ps"
                      + "".join(f"; their {fields[0]} at {fields[2]} ps" for fields in west))
        if clocks == "ideal":
            verdicts.note(f"{run}: clocks are ideal, since the inputs have no clock tree")

verdicts.note(f"worst paths in {args.dir}/MODE_CORNER.paths")
verdicts.finish()
