#!/usr/bin/env python3
"""The seam between two abutted clusters, timed on the top's hand-off views."""
import argparse
import os
import re
import sys

from check_report import Report, ReportError, Verdicts, last_error, session_status

ARC_KINDS = ("in_setup", "in_hold", "out_setup", "out_hold")
ARC_NAMES = {
    "in_setup": "setup of overlap_in",
    "in_hold": "hold of overlap_in",
    "out_setup": "late clk to overlap_out",
    "out_hold": "early clk to overlap_out",
}


def fail(text):
    print(f"FAIL {text}", flush=True)
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is no number")


# Lane netlist and settings

def cluster_ports(netlist, module):
    """Name and width of each port of the module's header in a gate-level netlist."""
    with open(netlist) as source:
        text = source.read()
    found = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise ValueError(f"{netlist} holds no module {module}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", found.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def sdc_value(lines, pattern, what):
    values = [match.group(1) for match in (re.match(pattern, line) for line in lines) if match]
    if len(values) != 1:
        raise ValueError(f"the constraints hold {len(values)} lines of {what}, not one")
    return values[0]


def write_lane(args):
    try:
        ports = cluster_ports(args.netlist, args.module)
        for name, direction in (("clk", "input"), ("overlap_in", "input"), ("overlap_out", "output")):
            if name not in ports or ports[name][0] != direction:
                raise ValueError(f"{args.netlist}: {args.module} has no {direction} {name}")
        widths = {name: ports[name][1] for name in ("overlap_in", "overlap_out")}
        if set(widths.values()) != {args.bits}:
            raise ValueError(f"{args.netlist}: overlap_in has {widths['overlap_in']} bits and overlap_out "
                             f"{widths['overlap_out']}, not {args.bits}")
        with open(args.sdc) as source:
            lines = [line.split("#")[0].strip() for line in source]
        number_text = r"(-?[0-9.]+)"
        settings = {
            "period": sdc_value(lines, r"create_clock -name clk -period " + number_text + r"\b", "clk's period"),
            "setup_uncertainty": sdc_value(lines, r"set_clock_uncertainty -setup " + number_text +
                                           r" \[get_clocks clk\]$", "clk's setup uncertainty"),
            "hold_uncertainty": sdc_value(lines, r"set_clock_uncertainty -hold " + number_text +
                                          r" \[get_clocks clk\]$", "clk's hold uncertainty"),
            "load": sdc_value(lines, r"set_load " + number_text + r" \[all_outputs\]$", "the output load"),
            "derate_early": sdc_value(lines, r"set_timing_derate -early -cell_delay " + number_text + "$",
                                      "the early cell-delay derate"),
            "derate_late": sdc_value(lines, r"set_timing_derate -late -cell_delay " + number_text + "$",
                                     "the late cell-delay derate"),
        }
    except (OSError, ValueError) as error:
        fail(f"lane: {error}")

    bits = args.bits
    os.makedirs(args.dir, exist_ok=True)
    with open(os.path.join(args.dir, "eq_lane.v"), "w") as lane:
        lane.write(f"""// Two clusters abutted at the seam: west overlap_out drives east overlap_in
module eq_lane (clk_west, clk_east, overlap_in, overlap_out);
  input clk_west;
  input clk_east;
  input [{bits - 1}:0] overlap_in;
  output [{bits - 1}:0] overlap_out;
  wire [{bits - 1}:0] seam;

  {args.module} west (.clk(clk_west), .overlap_in(overlap_in), .overlap_out(seam));
  {args.module} east (.clk(clk_east), .overlap_in(seam), .overlap_out(overlap_out));
endmodule
""")
    with open(os.path.join(args.dir, "settings.txt"), "w") as out:
        for key, value in settings.items():
            out.write(f"{key} {value}\n")
    print(f"lane: {bits} bits at the seam, " + ", ".join(f"{key} {value}" for key, value in settings.items()))


# Session reports

def load_lane(directory, corner, bits):
    """Arcs and seam slacks of one corner's lane session: ({(kind, bit): slack}, {(check, skew): {bit: slack}})."""
    stem = os.path.join(directory, f"lane_{corner}")
    check_status(stem)
    report = Report(stem + ".txt", stem + ".log")
    if report.one("level") != ["lane"]:
        raise ReportError(f"{stem}.txt is no lane report")
    counts = report.one("pins")
    if len(counts) != 8 or any(int(counts[at]) != bits for at in (1, 3, 5, 7)):
        raise ReportError(f"the lane has {' '.join(counts)} overlap pins, not {bits} each")
    arcs = {}
    seam = {}
    known = {"level", "pins", "clocks", "derate", "arc", "skew", "seam", "complete"}
    for fields in report.lines:
        where = f"{stem}.txt: '{' '.join(fields)}'"
        if fields[0] not in known:
            raise ReportError(f"{where} is no line of a lane report")
        if fields[0] == "arc":
            if len(fields) != 5 or fields[1] != "lane" or fields[2] not in ARC_KINDS:
                raise ReportError(f"{where} is unparsed")
            arcs[(fields[2], int(fields[3]))] = slack(fields[4], where)
        elif fields[0] == "seam":
            if len(fields) != 5 or fields[1] not in ("setup", "hold"):
                raise ReportError(f"{where} is unparsed")
            seam.setdefault((fields[1], number(fields[2], where)), {})[int(fields[3])] = slack(fields[4], where)
    return report, arcs, seam


def load_top(directory, corner):
    stem = os.path.join(directory, f"top_{corner}")
    check_status(stem)
    report = Report(stem + ".txt", stem + ".log")
    if report.one("level") != ["top"]:
        raise ReportError(f"{stem}.txt is no report of the top")
    dropped = int(report.number("sdc_lines_dropped"))
    if dropped != 5:
        raise ReportError(f"{dropped} lines of the constraints were left out, not 5 (the driving cells and the "
                          "overlap budgets)")
    arcs = {}
    for fields in report.lines:
        where = f"{stem}.txt: '{' '.join(fields)}'"
        if fields[0] in ("level", "sdc_lines_dropped", "complete"):
            continue
        if fields[0] != "arc" or len(fields) != 5 or fields[1] not in ("derated", "raw") or fields[2] not in ARC_KINDS:
            raise ReportError(f"{where} is unparsed")
        arcs[(fields[1], fields[2], int(fields[3]))] = slack(fields[4], where)
    return arcs


def check_status(stem):
    status = session_status(stem + ".status")
    if status != 0:
        ended = " (timeout)" if status == 124 else last_error(stem + ".log")
        raise ReportError(f"the session ended with status {status}{ended}")


def slack(text, where):
    if text == "none":
        return None
    return number(text, where)


def skew_text(skew):
    return f"{skew:.1f}" if skew else "0"


def arc_value(kind, value, settings):
    """The view's arc from a port's slack: a setup or hold value at overlap_in, a delay at overlap_out."""
    period, setup_uncertainty, hold_uncertainty = settings
    if kind in ("in_setup", "out_setup"):
        return period - setup_uncertainty - value
    if kind == "in_hold":
        return -(value + hold_uncertainty)
    return value + hold_uncertainty


def judge(args):
    verdicts = Verdicts("seam timed")
    bits = range(args.bits)
    cases = [(check, corner, float(skew)) for check, corner, skew in args.case]
    corners = sorted({corner for _, corner, _ in cases} | set(args.arcs))
    lanes = {}
    for corner in corners:
        try:
            report, arcs, seam = load_lane(args.dir, corner, args.bits)
            settings = tuple(number(value, "clocks") for value in report.one("clocks"))
            lanes[corner] = (arcs, seam, settings)
            verdicts.judge(f"lane {corner}", True, f"{args.bits} bits at the seam, derate on the delay arcs "
                           f"{' '.join(report.one('derate'))}")
        except (ReportError, ValueError) as error:
            verdicts.judge(f"lane {corner}", False, str(error))

    # the lane's own overlap arcs against the top's, with and without the derates
    for corner in args.arcs:
        if corner not in lanes:
            continue
        try:
            top = load_top(args.dir, corner)
        except (ReportError, ValueError) as error:
            verdicts.judge(f"arcs {corner}", False, f"top: {error}")
            continue
        arcs, _, settings = lanes[corner]
        for kind in ARC_KINDS:
            rows = []
            missing = []
            for bit in bits:
                values = (arcs.get((kind, bit)), top.get(("derated", kind, bit)), top.get(("raw", kind, bit)))
                if None in values:
                    missing.append(bit)
                else:
                    rows.append((bit, *(arc_value(kind, value, settings) for value in values)))
            if missing or not rows:
                verdicts.judge(f"arcs {corner} {kind}", False,
                               f"no path at {len(missing)} bits, such as bit {missing[0] if missing else '?'}")
                continue
            bit, lane, derated, raw = max(rows, key=lambda row: abs(row[1] - row[2]))
            text = (f"{ARC_NAMES[kind]}[{bit}] {lane:.2f} ps in the lane, {derated:.2f} ps in the top with the "
                    f"derates, {raw:.2f} ps without (worst of {len(rows)} bits)")
            good = abs(lane - derated) <= args.tolerance
            if not good and abs(lane - raw) <= args.tolerance:
                text += ", so the view carries no derate here"

            # The derates must move every arc by more than twice the tolerance, or the comparison
            # cannot tell whether they were applied.
            least = min(abs(row[2] - row[3]) for row in rows)
            if least <= 2 * args.tolerance:
                good = False
                text += f", and the derates move some arc by only {least:.2f} ps"
            verdicts.judge(f"arcs {corner} {kind}", good, text)

    # cases
    table = {}
    for check, corner, skew in cases:
        name = f"{check} {corner} skew {skew_text(skew)}"
        if corner not in lanes:
            verdicts.judge(name, False, f"the lane at {corner} did not run through")
            continue
        seam = lanes[corner][1]
        found = [key for key in seam if key[0] == check and abs(key[1] - skew) < 1e-6]
        if not found:
            verdicts.judge(name, False, f"the lane at {corner} was not timed at this skew")
            continue
        slacks = seam[found[0]]
        missing = [bit for bit in bits if slacks.get(bit) is None]
        if missing:
            verdicts.judge(name, False, f"no path at {len(missing)} of {args.bits} bits, such as bit {missing[0]}")
            continue
        table[(check, corner, skew)] = slacks
        worst = min(bits, key=lambda bit: slacks[bit])
        failing = [bit for bit in bits if slacks[bit] < 0]
        side = "earlier" if skew < 0 else "later"
        where = f"receiver {abs(skew):.1f} ps {side}, " if skew else ""
        verdicts.judge(name, not failing, f"{where}worst {slacks[worst]:.2f} ps at bit {worst}, "
                       f"{len(failing)} of {args.bits} bits fail")

        # Each slack must move by the skew exactly, against the same session at zero skew.
        zero = seam.get((check, 0.0))
        if skew and zero and all(zero.get(bit) is not None for bit in bits):
            sign = 1 if check == "setup" else -1
            moves = [slacks[bit] - zero[bit] for bit in bits]
            off = max(bits, key=lambda bit: abs(moves[bit] - sign * skew))
            verdicts.judge(f"shift {check} {corner} skew {skew_text(skew)}", abs(moves[off] - sign * skew) < 0.01,
                           f"every slack moves by {sign * skew:+.1f} ps (bit {off}: {moves[off]:+.3f} ps)")

    if table and args.table:
        keys = list(table)
        with open(args.table, "w") as out:
            out.write("bit\t" + "\t".join(f"{check} {corner} {skew_text(skew)}" for check, corner, skew in keys) + "\n")
            for bit in bits:
                out.write(f"{bit}\t" + "\t".join(f"{table[key][bit]:.2f}" for key in keys) + "\n")
        verdicts.note("slack (ps) by bit: " + ", ".join(f"{check} {corner} {skew_text(skew)}"
                                                          for check, corner, skew in keys))
        for bit in bits:
            verdicts.note(f"{bit:3d}  " + "  ".join(f"{table[key][bit]:8.2f}" for key in keys))
    verdicts.finish()


def skews(args):
    """Skews just past the zero-skew slacks: the receiver earlier for setup, later for hold."""
    found = []
    for check, corner in (("setup", args.setup_corner), ("hold", args.hold_corner)):
        try:
            _, _, seam = load_lane(args.dir, corner, args.bits)
        except (ReportError, ValueError) as error:
            fail(f"skews: lane {corner}: {error}")
        slacks = seam.get((check, 0.0), {})
        values = [slacks.get(bit) for bit in range(args.bits)]
        if not slacks or None in values:
            fail(f"skews: the lane at {corner} holds no {check} slack at zero skew for every bit")
        found.append(min(values) + args.margin)
    print(f"{-found[0]:.1f} {found[1]:.1f}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
lane = commands.add_parser("lane", help="write the lane netlist and its settings")
lane.add_argument("--netlist", required=True, help="the cluster's hand-off netlist")
lane.add_argument("--module", default="eq_cluster")
lane.add_argument("--sdc", required=True, help="the cluster's functional constraints")
lane.add_argument("--bits", type=int, required=True)
lane.add_argument("--dir", required=True)
verdict = commands.add_parser("judge", help="verdict on the sessions' reports")
verdict.add_argument("--dir", required=True, help="folder of lane_CORNER and top_CORNER reports")
verdict.add_argument("--bits", type=int, required=True)
verdict.add_argument("--case", nargs=3, action="append", default=[], metavar=("CHECK", "CORNER", "SKEW"))
verdict.add_argument("--arcs", nargs="*", default=[], help="corners whose arcs are compared with the top's")
verdict.add_argument("--tolerance", type=float, required=True, help="ps between the lane's arcs and the top's")
verdict.add_argument("--table", help="TSV of the slacks by bit and case")
derive = commands.add_parser("skews", help="the self-test's skews from a measured run")
derive.add_argument("--dir", required=True)
derive.add_argument("--bits", type=int, required=True)
derive.add_argument("--setup-corner", required=True)
derive.add_argument("--hold-corner", required=True)
derive.add_argument("--margin", type=float, required=True)
args = parser.parse_args()
if args.command == "judge" and any(check not in ("setup", "hold") for check, _, _ in args.case):
    parser.error("a case's check is setup or hold")
{"lane": write_lane, "judge": judge, "skews": skews}[args.command](args)
