#!/usr/bin/env python3
"""The seam between two abutted clusters, timed on the top's hand-off views."""
import argparse
import os
import re
import sys
import textwrap

from check_report import Report, ReportError, Verdicts, last_error, session_status

ARC_KINDS = ("in_setup", "in_hold", "out_setup", "out_hold")
ARC_NAMES = {
    "in_setup": "setup of overlap_in",
    "in_hold": "hold of overlap_in",
    "out_setup": "late clk to overlap_out",
    "out_hold": "early clk to overlap_out",
}
AXI_ARC_NAMES = {
    "in_setup": "setup of",
    "in_hold": "hold of",
    "out_setup": "late axi_clk to",
    "out_hold": "early axi_clk to",
}
DIRECTIONS = ("requests", "responses")


def fail(text):
    print(f"FAIL {text}", flush=True)
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is no number")


# AXI bits

def expand(specs):
    """Bit names of 'name' and 'name:width' entries, a bus from bit 0 up."""
    names = []
    for spec in specs:
        name, _, width = spec.partition(":")
        names += [f"{name}[{bit}]" for bit in range(int(width))] if width else [name]
    return names


def axi_bits(args):
    """Suffixes of the request and response bits, as the lists name them."""
    return {"requests": expand(args.requests), "responses": expand(args.responses)}


def axi_sign(direction, check):
    """How a slack moves with the skew (east axi_clk less west). Requests are captured by the east
    cluster, so its later clock gives setup time and takes hold time; responses the other way."""
    return 1 if (direction == "requests") == (check == "setup") else -1


def receiver(direction, suffix):
    return f"east/s_axi_{suffix}" if direction == "requests" else f"west/m_axi_{suffix}"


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


def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def write_lane(args):
    try:
        ports = cluster_ports(args.netlist, args.module)
        for name, direction in (("clk", "input"), ("overlap_in", "input"), ("overlap_out", "output"),
                                ("axi_clk", "input"), ("axi_rst_n", "input"), ("axi_rst_out_n", "output")):
            if name not in ports or ports[name][0] != direction:
                raise ValueError(f"{args.netlist}: {args.module} has no {direction} {name}")
        axi = []
        for specs, master, slave in ((args.requests, "output", "input"), (args.responses, "input", "output")):
            for spec in specs:
                suffix, _, width = spec.partition(":")
                width = int(width or 1)
                for prefix, direction in (("m_axi_", master), ("s_axi_", slave)):
                    found = ports.get(prefix + suffix)
                    if found != (direction, width):
                        raise ValueError(f"{args.netlist}: {args.module} has {' '.join(map(str, found)) if found else 'no'} "
                                         f"{prefix}{suffix}, not {direction} {width}")
                axi.append((suffix, width, slave))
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
            "axi_period": sdc_value(lines, r"create_clock -name axi_clk -period " + number_text + r"\b",
                                    "axi_clk's period"),
            "axi_setup_uncertainty": sdc_value(lines, r"set_clock_uncertainty -setup " + number_text +
                                               r" \[get_clocks axi_clk\]$", "axi_clk's setup uncertainty"),
            "axi_hold_uncertainty": sdc_value(lines, r"set_clock_uncertainty -hold " + number_text +
                                              r" \[get_clocks axi_clk\]$", "axi_clk's hold uncertainty"),
            "load": sdc_value(lines, r"set_load " + number_text + r" \[all_outputs\]$", "the output load"),
            "derate_early": sdc_value(lines, r"set_timing_derate -early -cell_delay " + number_text + "$",
                                      "the early cell-delay derate"),
            "derate_late": sdc_value(lines, r"set_timing_derate -late -cell_delay " + number_text + "$",
                                     "the late cell-delay derate"),
        }
    except (OSError, ValueError) as error:
        fail(f"lane: {error}")

    bits = args.bits
    flipped = {"input": "output", "output": "input"}
    lane_ports = [f"s_axi_{suffix}" for suffix, _, _ in axi] + [f"m_axi_{suffix}" for suffix, _, _ in axi]
    declarations = [f"  {direction} {vector(width)}s_axi_{suffix};" for suffix, width, direction in axi]
    declarations += [f"  {flipped[direction]} {vector(width)}m_axi_{suffix};" for suffix, width, direction in axi]
    declarations += [f"  wire {vector(width)}seam_{suffix};" for suffix, width, _ in axi]
    west_axi = "".join(f",\n    .s_axi_{suffix}(s_axi_{suffix}), .m_axi_{suffix}(seam_{suffix})" for suffix, _, _ in axi)
    east_axi = "".join(f",\n    .s_axi_{suffix}(seam_{suffix}), .m_axi_{suffix}(m_axi_{suffix})" for suffix, _, _ in axi)
    header = textwrap.fill(", ".join(["clk_west", "clk_east", "axi_clk_west", "axi_clk_east", "axi_rst_n", "axi_rst_out_n",
                                      "overlap_in", "overlap_out"] + lane_ports), 100, subsequent_indent="  ")
    os.makedirs(args.dir, exist_ok=True)
    with open(os.path.join(args.dir, "eq_lane.v"), "w") as lane:
        lane.write(f"""// Two clusters abutted at the seam: west overlap_out drives east overlap_in, and the west
// master port meets the east slave port
module eq_lane ({header});
  input clk_west;
  input clk_east;
  input axi_clk_west;
  input axi_clk_east;
  input axi_rst_n;
  output axi_rst_out_n;
  input [{bits - 1}:0] overlap_in;
  output [{bits - 1}:0] overlap_out;
  wire [{bits - 1}:0] seam;
  wire seam_axi_rst_n;
{chr(10).join(declarations)}

  {args.module} west (.clk(clk_west), .axi_clk(axi_clk_west), .axi_rst_n(axi_rst_n), .axi_rst_out_n(seam_axi_rst_n),
    .overlap_in(overlap_in), .overlap_out(seam){west_axi});
  {args.module} east (.clk(clk_east), .axi_clk(axi_clk_east), .axi_rst_n(seam_axi_rst_n), .axi_rst_out_n(axi_rst_out_n),
    .overlap_in(seam), .overlap_out(overlap_out){east_axi});
endmodule
""")
    with open(os.path.join(args.dir, "settings.txt"), "w") as out:
        for key, value in settings.items():
            out.write(f"{key} {value}\n")
    requests, responses = (sum(width for _, width, direction in axi if direction == kind) for kind in ("input", "output"))
    print(f"lane: {bits} overlap bits, {requests} AXI request and {responses} response bits at the seam, " +
          ", ".join(f"{key} {value}" for key, value in settings.items()))


# Session reports

def load_lane(directory, corner, bits, axi):
    """Arcs and seam slacks of one corner's lane session: ({(kind, bit): slack}, {(check, skew): {bit: slack}},
    {(kind, port): slack}, {(direction, check, skew): {pin: slack}})."""
    stem = os.path.join(directory, f"lane_{corner}")
    check_status(stem)
    report = Report(stem + ".txt", stem + ".log")
    if report.one("level") != ["lane"]:
        raise ReportError(f"{stem}.txt is no lane report")
    counts = report.one("pins")
    if len(counts) != 8 or any(int(counts[at]) != bits for at in (1, 3, 5, 7)):
        raise ReportError(f"the lane has {' '.join(counts)} overlap pins, not {bits} each")
    counts = report.one("axi_pins")
    wanted = [len(axi["requests"])] * 2 + [len(axi["responses"])] * 2
    if len(counts) != 8 or [int(counts[at]) for at in (1, 3, 5, 7)] != wanted:
        raise ReportError(f"the lane has {' '.join(counts)} AXI pins, not {' '.join(map(str, wanted))}")
    arcs = {}
    seam = {}
    axi_arcs = {}
    axi_seam = {}
    known = {"level", "pins", "axi_pins", "clocks", "axi_clocks", "derate", "arc", "axi_arc", "skew", "axi_skew", "seam",
             "axi_seam", "complete"}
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
        elif fields[0] == "axi_arc":
            if len(fields) != 5 or fields[1] != "lane" or fields[2] not in ARC_KINDS:
                raise ReportError(f"{where} is unparsed")
            axi_arcs[(fields[2], fields[3])] = slack(fields[4], where)
        elif fields[0] == "axi_seam":
            if len(fields) != 6 or fields[1] not in DIRECTIONS or fields[2] not in ("setup", "hold"):
                raise ReportError(f"{where} is unparsed")
            key = (fields[1], fields[2], number(fields[3], where))
            axi_seam.setdefault(key, {})[fields[4]] = slack(fields[5], where)
    return report, arcs, seam, axi_arcs, axi_seam


def load_top(directory, corner):
    stem = os.path.join(directory, f"top_{corner}")
    check_status(stem)
    report = Report(stem + ".txt", stem + ".log")
    if report.one("level") != ["top"]:
        raise ReportError(f"{stem}.txt is no report of the top")
    dropped = int(report.number("sdc_lines_dropped"))
    if dropped != 13:
        raise ReportError(f"{dropped} lines of the constraints were left out, not 13 (the driving cells, the "
                          "overlap budgets and the AXI budgets)")
    arcs = {}
    for fields in report.lines:
        where = f"{stem}.txt: '{' '.join(fields)}'"
        if fields[0] in ("level", "sdc_lines_dropped", "complete"):
            continue
        if fields[0] not in ("arc", "axi_arc") or len(fields) != 5 or fields[1] not in ("derated", "raw") \
                or fields[2] not in ARC_KINDS:
            raise ReportError(f"{where} is unparsed")
        port = int(fields[3]) if fields[0] == "arc" else fields[3]
        arcs[(fields[1], fields[2], port)] = slack(fields[4], where)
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
    """The view's arc from a port's slack: a setup or hold value at an input, a delay at an output."""
    period, setup_uncertainty, hold_uncertainty = settings
    if kind in ("in_setup", "out_setup"):
        return period - setup_uncertainty - value
    if kind == "in_hold":
        return -(value + hold_uncertainty)
    return value + hold_uncertainty


def compare_arcs(verdicts, item, rows, missing, tolerance, name):
    """The lane's arcs against the top's with and without the derates, (port, lane, derated, raw) a row."""
    if missing or not rows:
        verdicts.judge(item, False, f"no path at {len(missing)} bits, such as {missing[0] if missing else '?'}")
        return
    port, lane, derated, raw = max(rows, key=lambda row: abs(row[1] - row[2]))
    text = (f"{name(port)} {lane:.2f} ps in the lane, {derated:.2f} ps in the top with the derates, {raw:.2f} ps "
            f"without (worst of {len(rows)} bits)")
    good = abs(lane - derated) <= tolerance
    if not good and abs(lane - raw) <= tolerance:
        text += ", so the view carries no derate here"

    # The derates must move every arc by more than twice the tolerance, or the comparison cannot
    # tell whether they were applied.
    least = min(abs(row[2] - row[3]) for row in rows)
    if least <= 2 * tolerance:
        good = False
        text += f", and the derates move some arc by only {least:.2f} ps"
    verdicts.judge(item, good, text)


def axi_ports(axi):
    """AXI ports of a cluster by prefix and kind of arc, as the request and response lists give them."""
    ports = {}
    for prefix, inward, outward in (("s_axi_", "requests", "responses"), ("m_axi_", "responses", "requests")):
        for kinds, direction in ((("in_setup", "in_hold"), inward), (("out_setup", "out_hold"), outward)):
            for kind in kinds:
                ports[(prefix, kind)] = [prefix + suffix for suffix in axi[direction]]
    return ports


def judge(args):
    verdicts = Verdicts("seam timed")
    bits = range(args.bits)
    axi = axi_bits(args)
    cases = [(check, corner, float(skew)) for check, corner, skew in args.case]
    axi_cases = [(direction, check, corner, float(skew)) for direction, check, corner, skew in args.axi_case]
    corners = sorted({corner for _, corner, _ in cases} | {case[2] for case in axi_cases} | set(args.arcs))
    lanes = {}
    for corner in corners:
        try:
            report, arcs, seam, axi_arcs, axi_seam = load_lane(args.dir, corner, args.bits, axi)
            settings = tuple(number(value, "clocks") for value in report.one("clocks"))
            axi_settings = tuple(number(value, "axi_clocks") for value in report.one("axi_clocks"))
            lanes[corner] = (arcs, seam, settings, axi_arcs, axi_seam, axi_settings)
            verdicts.judge(f"lane {corner}", True, f"{args.bits} bits at the seam, {len(axi['requests'])} AXI request "
                           f"and {len(axi['responses'])} response bits, derate on the delay arcs "
                           f"{' '.join(report.one('derate'))}")
        except (ReportError, ValueError) as error:
            verdicts.judge(f"lane {corner}", False, str(error))

    # the lane's own overlap and AXI arcs against the top's, with and without the derates
    for corner in args.arcs:
        if corner not in lanes:
            continue
        try:
            top = load_top(args.dir, corner)
        except (ReportError, ValueError) as error:
            verdicts.judge(f"arcs {corner}", False, f"top: {error}")
            continue
        arcs, _, settings, axi_arcs, _, axi_settings = lanes[corner]
        for kind in ARC_KINDS:
            rows = []
            missing = []
            for bit in bits:
                values = (arcs.get((kind, bit)), top.get(("derated", kind, bit)), top.get(("raw", kind, bit)))
                if None in values:
                    missing.append(f"bit {bit}")
                else:
                    rows.append((bit, *(arc_value(kind, value, settings) for value in values)))
            compare_arcs(verdicts, f"arcs {corner} {kind}", rows, missing, args.tolerance,
                         lambda bit: f"{ARC_NAMES[kind]}[{bit}]")
        for (prefix, kind), ports in axi_ports(axi).items():
            rows = []
            missing = []
            for port in ports:
                values = (axi_arcs.get((kind, port)), top.get(("derated", kind, port)), top.get(("raw", kind, port)))
                if None in values:
                    missing.append(port)
                else:
                    rows.append((port, *(arc_value(kind, value, axi_settings) for value in values)))
            compare_arcs(verdicts, f"arcs {corner} {prefix}* {kind}", rows, missing, args.tolerance,
                         lambda port: f"{AXI_ARC_NAMES[kind]} {port}")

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

    # AXI cases. The skew is the east cluster's axi_clk arrival less the west one's.
    axi_table = {}
    if axi_cases:
        verdicts.note("AXI skew: the east cluster's axi_clk arrival less the west one's; requests run from "
                      "west/m_axi_* to east/s_axi_*, responses and readies from east/s_axi_* to west/m_axi_*")
    for direction, check, corner, skew in axi_cases:
        name = f"{direction} {check} {corner} skew {skew_text(skew)}"
        if corner not in lanes:
            verdicts.judge(name, False, f"the lane at {corner} did not run through")
            continue
        axi_seam = lanes[corner][4]
        found = [key for key in axi_seam if key[:2] == (direction, check) and abs(key[2] - skew) < 1e-6]
        if not found:
            verdicts.judge(name, False, f"the lane at {corner} was not timed at this skew of axi_clk")
            continue
        slacks = axi_seam[found[0]]
        pins = [receiver(direction, suffix) for suffix in axi[direction]]
        missing = [pin for pin in pins if slacks.get(pin) is None]
        extra = sorted(set(slacks) - set(pins))
        if missing:
            verdicts.judge(name, False, f"no path at {len(missing)} of {len(pins)} bits, such as {missing[0]}")
            continue
        if extra:
            verdicts.judge(name, False, f"{len(extra)} pins beyond the bit lists, such as {extra[0]}")
            continue
        axi_table[(direction, check, corner, skew)] = slacks
        worst = min(pins, key=lambda pin: slacks[pin])
        failing = [pin for pin in pins if slacks[pin] < 0]
        side = "early" if skew < 0 else "late"
        where = f"east axi_clk {abs(skew):.1f} ps {side}, " if skew else ""
        verdicts.judge(name, not failing, f"{where}worst {slacks[worst]:.2f} ps at {worst}, "
                       f"{len(failing)} of {len(pins)} bits fail")

        # Each slack must move by the skew exactly, against the same session at zero skew.
        zero = axi_seam.get((direction, check, 0.0))
        if skew and zero and all(zero.get(pin) is not None for pin in pins):
            sign = axi_sign(direction, check)
            moves = {pin: slacks[pin] - zero[pin] for pin in pins}
            off = max(pins, key=lambda pin: abs(moves[pin] - sign * skew))
            verdicts.judge(f"shift {direction} {check} {corner} skew {skew_text(skew)}",
                           abs(moves[off] - sign * skew) < 0.01,
                           f"every slack moves by {sign * skew:+.1f} ps ({off}: {moves[off]:+.3f} ps)")

    if args.table and (table or axi_table):
        keys = list(table)
        axi_keys = list(axi_table)
        with open(args.table, "w") as out:
            out.write("bit\t" + "\t".join([f"{check} {corner} {skew_text(skew)}" for check, corner, skew in keys] +
                                          [f"{direction} {check} {corner} {skew_text(skew)}"
                                           for direction, check, corner, skew in axi_keys]) + "\n")
            for bit in bits:
                out.write(f"{bit}\t" + "\t".join([f"{table[key][bit]:.2f}" for key in keys] + ["-"] * len(axi_keys))
                          + "\n")
            for direction in DIRECTIONS:
                for suffix in axi[direction]:
                    pin = receiver(direction, suffix)
                    cells = [f"{axi_table[key][pin]:.2f}" if key[0] == direction else "-" for key in axi_keys]
                    out.write(f"{pin}\t" + "\t".join(["-"] * len(keys) + cells) + "\n")
    if table:
        keys = list(table)
        verdicts.note("slack (ps) by bit: " + ", ".join(f"{check} {corner} {skew_text(skew)}"
                                                          for check, corner, skew in keys))
        for bit in bits:
            verdicts.note(f"{bit:3d}  " + "  ".join(f"{table[key][bit]:8.2f}" for key in keys))
    for direction in DIRECTIONS:
        keys = [key for key in axi_table if key[0] == direction]
        if not keys:
            continue
        verdicts.note(f"{direction}, slack (ps) by receiving pin: " +
                      ", ".join(f"{check} {corner} {skew_text(skew)}" for _, check, corner, skew in keys))
        for suffix in axi[direction]:
            pin = receiver(direction, suffix)
            verdicts.note(f"{pin:24}" + "  ".join(f"{axi_table[key][pin]:8.2f}" for key in keys))
    verdicts.finish()


def skews(args):
    """Skews just past the zero-skew slacks: the receiver earlier for setup, later for hold."""
    found = []
    for check, corner in (("setup", args.setup_corner), ("hold", args.hold_corner)):
        try:
            _, _, seam, _, _ = load_lane(args.dir, corner, args.bits, axi_bits(args))
        except (ReportError, ValueError) as error:
            fail(f"skews: lane {corner}: {error}")
        slacks = seam.get((check, 0.0), {})
        values = [slacks.get(bit) for bit in range(args.bits)]
        if not slacks or None in values:
            fail(f"skews: the lane at {corner} holds no {check} slack at zero skew for every bit")
        found.append(min(values) + args.margin)
    print(f"{-found[0]:.1f} {found[1]:.1f}")


def axi_skews(args):
    """For each AXI case, the skew of axi_clk that puts its worst zero-skew slack the margin below zero."""
    axi = axi_bits(args)
    found = []
    for direction, check, corner in args.case:
        try:
            _, _, _, _, axi_seam = load_lane(args.dir, corner, args.bits, axi)
        except (ReportError, ValueError) as error:
            fail(f"axi-skews: lane {corner}: {error}")
        slacks = axi_seam.get((direction, check, 0.0), {})
        values = [slacks.get(receiver(direction, suffix)) for suffix in axi[direction]]
        if not slacks or None in values:
            fail(f"axi-skews: the lane at {corner} holds no {direction} {check} slack at zero skew for every bit")
        found.append(-axi_sign(direction, check) * (min(values) + args.margin))
    print(" ".join(f"{skew:.1f}" for skew in found))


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
verdict.add_argument("--axi-case", nargs=4, action="append", default=[], metavar=("DIRECTION", "CHECK", "CORNER", "SKEW"),
                     help="SKEW is the east cluster's axi_clk arrival less the west one's")
verdict.add_argument("--arcs", nargs="*", default=[], help="corners whose arcs are compared with the top's")
verdict.add_argument("--tolerance", type=float, required=True, help="ps between the lane's arcs and the top's")
verdict.add_argument("--table", help="TSV of the slacks by bit and case")
derive = commands.add_parser("skews", help="the self-test's skews from a measured run")
derive.add_argument("--dir", required=True)
derive.add_argument("--bits", type=int, required=True)
derive.add_argument("--setup-corner", required=True)
derive.add_argument("--hold-corner", required=True)
derive.add_argument("--margin", type=float, required=True)
derive_axi = commands.add_parser("axi-skews", help="the self-test's skews of axi_clk from a measured run")
derive_axi.add_argument("--dir", required=True)
derive_axi.add_argument("--bits", type=int, required=True)
derive_axi.add_argument("--case", nargs=3, action="append", required=True, metavar=("DIRECTION", "CHECK", "CORNER"))
derive_axi.add_argument("--margin", type=float, required=True)
for command in (lane, verdict, derive, derive_axi):
    command.add_argument("--requests", nargs="+", required=True, help="request bits, as name or name:width")
    command.add_argument("--responses", nargs="+", required=True, help="response and ready bits, as name or name:width")
args = parser.parse_args()
if args.command == "judge" and any(check not in ("setup", "hold") for check, _, _ in args.case):
    parser.error("a case's check is setup or hold")
axi_cases = args.axi_case if args.command == "judge" else args.case if args.command == "axi-skews" else []
if any(direction not in DIRECTIONS or check not in ("setup", "hold") for direction, check, *_ in axi_cases):
    parser.error("an AXI case's direction is requests or responses, its check setup or hold")
{"lane": write_lane, "judge": judge, "skews": skews, "axi-skews": axi_skews}[args.command](args)
