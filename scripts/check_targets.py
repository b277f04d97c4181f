#!/usr/bin/env python3
"""Verdicts of the targets that the sign-off does not measure."""
import argparse
import json
import os
import re

from check_report import Report, ReportError, Verdicts

SLVT_SHARE = 28.0            # % of cells, at each level and over the cluster
UTILIZATION = 52.0           # % starting utilization of the slice
UTILIZATION_TOLERANCE = 2.0  # points, as the outline rounds the height to whole rows
CHANNEL = 12.0               # um between neighbouring slices
# The die is held near 2.5 to 1, so that a smaller top comes from narrower strips and not from
# a change of ratio.
OUTLINE = (2.45, 2.55)       # width to height
IR_DROP = 2.0                # % per rail, the top's drop and the slice's added
IR_SHARES = {"eq_cluster": 1.7, "eq_slice": 0.3}
# The mean clock arrival at each slice's flops may differ from that at the top's flops by at most
# 5% of the 900 ps period. Each level's port budgets count from its own mean, so this offset comes
# out of the slack of every path between the levels.
LEVEL_OFFSET = 45.0          # ps

parser = argparse.ArgumentParser()
parser.add_argument("--slice-layout", required=True)
parser.add_argument("--top-layout", required=True)
parser.add_argument("--floorplan", required=True, help="the slice at its floorplan")
parser.add_argument("--signoff", nargs=2, action="append", default=[], metavar=("LEVEL", "REPORT"),
                    help="a level's sign-off report.json, whose ir_drop_pct comes first")
parser.add_argument("--ir", nargs=2, action="append", default=[], metavar=("LEVEL", "REPORT"),
                    help="a level's own drop analysis, for a sign-off report without the figure")
parser.add_argument("--flat", nargs="+", required=True, help="flat reports of the functional mode, a corner each")
parser.add_argument("--sdc", nargs="+", required=True, help="every SDC file of both levels")
parser.add_argument("--slices", type=int, required=True)
args = parser.parse_args()

verdicts = Verdicts("targets")


def layout(path, item):
    try:
        return Report(path, os.path.splitext(path)[0] + ".log")
    except ReportError as error:
        verdicts.judge(item, False, str(error))
        return None


# threshold shares
counts = {}
for level, path in (("eq_slice", args.slice_layout), ("eq_cluster", args.top_layout)):
    report = layout(path, f"SLVT share {level}")
    if report is None:
        continue
    try:
        fields = report.one("threshold")
        flavors = dict(zip(fields[0::2], (int(value) for value in fields[1::2])))
        cells = int(report.number("cells"))
        slices = len(report.all("slice"))
    except (ReportError, ValueError) as error:
        verdicts.judge(f"SLVT share {level}", False, str(error))
        continue
    counts[level] = (flavors["SLVT"], cells, slices)
    share = 100.0 * flavors["SLVT"] / cells if cells else 100.0
    text = f"{share:.1f}% ({flavors['SLVT']} of {cells} cells; LVT {flavors['LVT']}, RVT {flavors['RVT']})"
    if flavors["other"]:
        text += f"; {flavors['other']} cells of no known threshold"
    verdicts.judge(f"SLVT share {level}", cells > 0 and share <= SLVT_SHARE and not flavors["other"],
                   f"{text}, limit {SLVT_SHARE:.0f}%")
if len(counts) == 2:
    slvt_slice, cells_slice, _ = counts["eq_slice"]
    slvt_top, cells_top, copies = counts["eq_cluster"]
    slvt = slvt_top + copies * slvt_slice
    cells = cells_top + copies * cells_slice
    share = 100.0 * slvt / cells
    verdicts.judge("SLVT share combined", copies == args.slices and share <= SLVT_SHARE,
                   f"{share:.1f}% ({slvt} of {cells} cells, the top and {copies} slices), limit {SLVT_SHARE:.0f}%")
else:
    verdicts.judge("SLVT share combined", False, "a level's cell counts are missing")

# starting utilization of the slice: cells and macros over the core, taps and fill left out
report = layout(args.floorplan, "slice starting utilization")
if report is not None:
    try:
        fields = report.one("area")
        area = dict(zip(fields[0::2], (float(value) for value in fields[1::2])))
        utilization = 100.0 * (area["cells"] + area["macros"]) / area["core"]
        verdicts.judge("slice starting utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                       f"{utilization:.1f}% (cells {area['cells']:.0f} um2, macros {area['macros']:.0f} um2, core "
                       f"{area['core']:.0f} um2), target {UTILIZATION:.0f}% within {UTILIZATION_TOLERANCE:.0f} points")
    except (ReportError, KeyError, ValueError, ZeroDivisionError) as error:
        verdicts.judge("slice starting utilization", False, f"{args.floorplan}: {error}")

# channels and outline of the top
report = layout(args.top_layout, "channels")
if report is not None:
    try:
        row = [[float(value) for value in fields[:4]] + fields[4:] for fields in report.all("slice")]
        gaps = [(right[0] - left[2], left[5], right[5]) for left, right in zip(row, row[1:])]
        faults = []
        if len(row) != args.slices:
            faults.append(f"{len(row)} slices, not {args.slices}")
        faults += [f"{gap:.2f} um between {left} and {right}" for gap, left, right in gaps
                   if gap <= 0 or gap > CHANNEL]
        if any(abs(entry[1] - row[0][1]) > 1e-3 for entry in row):
            faults.append("the slices stand in more than one row")
        widest = max((gap for gap, _, _ in gaps), default=0.0)
        narrowest = min((gap for gap, _, _ in gaps), default=0.0)
        verdicts.judge("channels", not faults, "; ".join(faults) if faults else
                       f"{len(gaps)} channels of {narrowest:.2f} to {widest:.2f} um, limit {CHANNEL:.0f} um")
        width, height = report.number("die", 0), report.number("die", 1)
        ratio = width / height
        verdicts.judge("outline ratio", OUTLINE[0] <= ratio <= OUTLINE[1],
                       f"die {width:.2f} x {height:.2f} um, {ratio:.3f} to 1, "
                       f"target about 2.5 to 1 ({OUTLINE[0]} to {OUTLINE[1]})")
    except (ReportError, ValueError, IndexError, ZeroDivisionError) as error:
        verdicts.judge("channels", False, f"{args.top_layout}: {error}")

# static drop: each level's sign-off figure, else its own analysis by rail
drops = {}
own_reports = dict(args.ir)
for level, path in args.signoff:
    if not os.path.isfile(path):
        continue
    # each rail's drop from the items of the sign-off's ir check, "drop/VDD: 1.2437 % (at most ...)"
    try:
        with open(path) as source:
            items = json.load(source).get("checks", {}).get("ir", {}).get("items", [])
        rails = {}
        for item in items:
            found = re.match(r"drop/(VDD|VSS)$", item.get("name", ""))
            value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
            if found and value:
                rails[found.group(1)] = float(value.group(1))
    except (ValueError, AttributeError):
        rails = {}
    if sorted(rails) == ["VDD", "VSS"]:
        drops[level] = (rails, f"sign-off {path}")
for level, path in own_reports.items():
    if level in drops:
        continue
    try:
        report = Report(path, os.path.splitext(path)[0] + ".log")
        rails = {fields[0]: float(fields[1]) for fields in report.all("drop")}
        unpowered = {fields[0]: int(fields[1]) for fields in report.all("unpowered")}
        unjoined = report.one("unjoined")
        if sorted(rails) != ["VDD", "VSS"]:
            raise ReportError(f"{path} holds drops of {', '.join(sorted(rails)) or 'no rail'}")
        if any(unpowered.values()) or int(unjoined[0]):
            found = ", ".join(f"{rail} {value:.2f}%" for rail, value in sorted(rails.items()))
            raise ReportError(f"{max(list(unpowered.values()) + [int(unjoined[0])])} cells of {level} draw no current "
                              f"(supply pins joined to no net: {' '.join(unjoined[1:]) or 'none'}); "
                              f"its drop without them {found}")
        drops[level] = (rails, "own analysis")
    except (ReportError, ValueError, IndexError) as error:
        drops[level] = (None, str(error))
for rail in ("VDD", "VSS"):
    parts = []
    faults = []
    total = 0.0
    for level in ("eq_cluster", "eq_slice"):
        rails, source = drops.get(level, (None, f"no sign-off figure and no own analysis of {level}"))
        if rails is None:
            faults.append(source)
            continue
        total += rails[rail]
        parts.append(f"{level} {rails[rail]:.2f}% ({source}, share {IR_SHARES[level]}%)")
    if faults:
        verdicts.judge(f"IR drop {rail}", False, "; ".join(faults))
    else:
        verdicts.judge(f"IR drop {rail}", total <= IR_DROP,
                       f"{total:.2f}% = {' + '.join(parts)}, limit {IR_DROP:.0f}%")

# clocks across the levels, flat
flat = []
for path in args.flat:
    corner = os.path.splitext(os.path.basename(path))[0].split("_")[-1]
    try:
        flat.append((corner, Report(path, os.path.splitext(path)[0] + ".log")))
    except ReportError as error:
        verdicts.judge(f"clock across levels {corner}", False, str(error))
for corner, report in flat:
    try:
        if report.one("clocks")[0] != "propagated":
            raise ReportError("the clocks are ideal: the inputs have no clock tree to measure")
        arrivals = {}
        for clock, group, count, low, mean, high in report.all("arrival"):
            arrivals[(clock, group)] = (int(count), float(low), float(mean), float(high))
        if ("clk", "top") not in arrivals:
            raise ReportError("no arrivals at the top's clk flops")
        top = arrivals[("clk", "top")]
        slices = {group: values for (clock, group), values in arrivals.items() if clock == "clk" and group != "top"}
        if len(slices) != args.slices:
            raise ReportError(f"arrivals at the flops of {len(slices)} slices, not {args.slices}")
        offsets = {group: values[2] - top[2] for group, values in slices.items()}
        worst = max(offsets, key=lambda group: abs(offsets[group]))
        low = min(values[1] for values in list(slices.values()) + [top])
        high = max(values[3] for values in list(slices.values()) + [top])
        text = (f"top's flops at {top[2]:.1f} ps on average, slices' {min(v[2] for v in slices.values()):.1f} to "
                f"{max(v[2] for v in slices.values()):.1f} ps; largest offset {offsets[worst]:+.1f} ps at {worst}, "
                f"limit {LEVEL_OFFSET:.0f} ps; clk insertion {low:.1f} to {high:.1f} ps, skew {high - low:.1f} ps")
        if ("axi_clk", "top") in arrivals:
            axi = arrivals[("axi_clk", "top")]
            text += f"; axi_clk insertion {axi[1]:.1f} to {axi[3]:.1f} ps"
        verdicts.judge(f"clock across levels {corner}", abs(offsets[worst]) <= LEVEL_OFFSET, text)
    except (ReportError, ValueError) as error:
        verdicts.judge(f"clock across levels {corner}", False, str(error))

# clock-path slew, where an SDC limits it
limits = []
for path in args.sdc:
    with open(path) as source:
        for number, line in enumerate(source, 1):
            code = line.split("#")[0]
            if re.search(r"\bset_max_transition\b", code) and "-clock_path" in code:
                value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)", code)
                limits.append((path, number, float(value.group(1)) if value else None))
if not limits:
    verdicts.note(f"clock-path slew not judged: no SDC sets set_max_transition -clock_path in its "
                  f"{len(args.sdc)} files, and the sign-off's clocks check holds the clock slew to its limit")
else:
    faults = [f"{path}:{number} gives no value" for path, number, value in limits if value is None]
    limit = min((value for _, _, value in limits if value is not None), default=None)
    measured = []
    for corner, report in flat:
        try:
            if report.one("clocks")[0] != "propagated":
                raise ReportError(f"{corner}: the clocks are ideal, so no clock slew can be measured")
            fields = report.one("clock_slew_max_ps")
            measured.append((float(fields[0]), corner, fields[1] if len(fields) > 1 else ""))
        except (ReportError, ValueError) as error:
            faults.append(str(error))
    if len(measured) != len(args.flat):
        faults.append("a corner's clock slew is missing")
    worst = max(measured, default=None)
    if worst and limit is not None and worst[0] > limit:
        faults.append(f"{worst[0]:.1f} ps at {worst[2]} ({worst[1]}), limit {limit:.1f} ps")
    where = ", ".join(f"{os.path.basename(path)}:{number}" for path, number, _ in limits)
    verdicts.judge("clock-path slew", not faults, "; ".join(faults) if faults else
                   f"worst {worst[0]:.1f} ps ({worst[1]}), limit {limit:.1f} ps from {where}")

verdicts.finish()
