#!/usr/bin/env python3
"""Windows of the overlap and AXI ports and the west paths, setup from one corner and hold from another."""
import argparse
import os
import re
import statistics

from check_report import Report, ReportError, Verdicts, session_status

WINDOW_FIELDS = (
    "level group key check start end launch_pin capture_pin launch_edge launch external capture_edge capture "
    "check_time uncertainty crpr output credit arrival required residual slack delay limit cells padding "
    "exposure exposure_pin gain gain_pin").split()
REGISTER_FIELDS = "level group key register x y leaf early late middle to_mean to_reference".split()
WINDOW_NUMBERS = ("launch_edge launch external capture_edge capture check_time uncertainty crpr output credit "
                  "arrival required residual slack delay limit padding").split()
REGISTER_NUMBERS = "x y early late middle to_mean to_reference".split()
GROUPS = ("overlap_in", "overlap_out", "west", "s_axi_in", "s_axi_out", "m_axi_in", "m_axi_out")
AXI_GROUPS = GROUPS[3:]
# The overlap and the west paths count from clk, the AXI ports from axi_clk, each clock in a report of
# its own, CORNER.txt and CORNER_axi.txt.
CLOCKS = {"clk": "", "axi_clk": "_axi"}
# Each slave port faces a master port of the other direction, bit for bit.
PARTNERS = {"s_axi_in": "m_axi_out", "s_axi_out": "m_axi_in"}
# The master port's valid and ready outputs fall with its own reset synchronizer, so each is fed by its
# flag and by the synchronizer's second flop. Its response valids end at the ready flag, done, and the
# response registers and their clock gates. Each of these ports runs to exactly its own.
MASTER_SYNCHRONIZER = "u_resets.u_master_sync.sync_rst_n"
HANDSHAKE_REGISTERS = {f"m_axi_{flag}": {f"u_forward.{flag}", MASTER_SYNCHRONIZER}
                       for flag in ("awvalid", "wvalid", "arvalid", "bready", "rready")}
HANDSHAKE_REGISTERS["m_axi_bvalid"] = {"u_forward.bready", "u_forward.done", "u_forward.u_response_gate.u_icg"}
HANDSHAKE_REGISTERS["m_axi_rvalid"] = {"u_forward.rready", "u_forward.done", "u_forward.response[0]",
                                       "u_forward.response[1]", "u_forward.u_response_gate.u_icg",
                                       "u_forward.u_read_data_gate.u_icg"}

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder of CORNER.txt and CORNER_axi.txt, .log and .status")
parser.add_argument("--setup-corner", required=True)
parser.add_argument("--hold-corner", required=True)
parser.add_argument("--levels", nargs="+", required=True, help="abstract (the slices' timing views), flat or both")
parser.add_argument("--bits", type=int, required=True, help="width of overlap_in and of overlap_out")
parser.add_argument("--west-paths", type=int, required=True, help="slice pins that the west registers drive")
parser.add_argument("--axi-inputs", type=int, required=True, help="input ports of the AXI slave, outputs of the master")
parser.add_argument("--axi-outputs", type=int, required=True, help="output ports of the AXI slave, inputs of the master")
parser.add_argument("--slices", type=int, required=True)
parser.add_argument("--hold-cost", type=float, required=True,
                    help="delay at the setup corner that one ps of hold padding at the hold corner costs")
parser.add_argument("--output", required=True, help="stem of the joined table (.txt and .tsv)")
args = parser.parse_args()
corners = [args.setup_corner, args.hold_corner]

verdicts = Verdicts("port windows")


class Unparsed(Exception):
    pass


def fields_of(names, values, numbers, line):
    if len(values) != len(names):
        raise Unparsed(f"'{' '.join(line)}' has {len(values)} fields, not {len(names)}")
    row = dict(zip(names, values))
    for name in numbers:
        try:
            row[name] = float(row[name])
        except ValueError:
            raise Unparsed(f"'{' '.join(line)}' holds no number for {name}")
    return row


def register_name(instance):
    """An instance's name without the suffix that synthesis gives a flop, such as $_DFFE_PP_."""
    return re.sub(r"\$_\w+$", "", instance)


def load(corner, level):
    """Windows and registers of one corner and level, or the faults that keep them out."""
    faults = []
    lines = []
    summary = {}
    for clock, suffix in CLOCKS.items():
        stem = os.path.join(args.dir, corner + suffix)
        report = Report(stem + ".txt", stem + ".log")
        status = session_status(stem + ".status")
        if status != 0:
            faults.append(f"the {clock} session ended with status {status}")
        if report.one("corner")[0] != corner:
            faults.append(f"{stem}.txt is of corner {report.one('corner')[0]}")
        if not [fields for fields in report.all("measured") if fields == [level]]:
            raise ReportError(f"{stem}.txt holds no {level} section")
        design = [fields for fields in report.all("design") if fields[0] == level]
        mean = [fields for fields in report.all("mean") if fields[:2] == [level, clock]]
        reference = [fields for fields in report.all("reference") if fields[:2] == [level, clock]]
        candidates = [fields for fields in report.all("candidates") if fields[:2] == [level, clock]]
        if len(design) != 1 or len(mean) != 1 or len(reference) != 1 or len(candidates) != 1:
            raise ReportError(f"{stem}.txt: the {level} section lacks its design, or its mean, reference or "
                              f"candidates line of {clock}")
        _, slices, hierarchical, untimed = design[0]
        if int(slices) != args.slices:
            faults.append(f"{slices} slices, not {args.slices}")
        if hierarchical != ("1" if level == "flat" else "0"):
            faults.append("the slices are " + ("timing views" if hierarchical == "0" else "netlists"))
        if int(untimed):
            faults.append(f"{untimed} cells without timing")
        _, _, count, own_mean, helper_mean = mean[0]
        if abs(float(own_mean) - float(helper_mean)) > 0.01:
            faults.append(f"the mean {clock} arrival over {count} registers is {own_mean} ps here and {helper_mean} ps "
                          f"in the budgets' helper")
        _, _, own_reference, helper_reference, reference_early, reference_late, gap = reference[0]
        if own_reference != helper_reference:
            faults.append(f"the nearest {clock} register to the mean is {own_reference} here and {helper_reference} "
                          f"in the budgets' helper")
        summary[clock] = {"clock": clock, "mean": float(own_mean), "registers": int(count),
                          "reference": own_reference, "reference_early": float(reference_early),
                          "reference_late": float(reference_late), "gap": float(gap),
                          "candidates": int(candidates[0][2]), "reach": candidates[0][3]}
        for fields in report.all("missing") + report.all("unparsed"):
            if fields[0] == level:
                faults.append(f"no {fields[3]} path for {fields[2]}")
        lines += report.lines

    windows = {}
    registers = {}
    ends = {}
    for line in lines:
        if line[0] == "window" and line[1] == level:
            row = fields_of(WINDOW_FIELDS, line[1:], WINDOW_NUMBERS, line)
            if abs(row["residual"]) > 0.01:
                faults.append(f"{row['key']} {row['check']}: the required time is {row['residual']:+.3f} ps off the "
                              f"sum of its terms")
            if row["group"] != "west":
                if abs(abs(row["crpr"]) - row["credit"]) > 0.5 and abs(row["crpr"]) > 0.001:
                    faults.append(f"{row['key']} {row['check']}: reconvergence credit {row['crpr']:.3f} ps is "
                                  f"neither the common clock path's {row['credit']:.3f} ps nor none")
                try:
                    row["exposure"] = float(row["exposure"])
                    row["gain"] = float(row["gain"])
                except ValueError:
                    faults.append(f"{row['key']} {row['check']}: no slack lost to a moved reference")
            windows[(row["group"], row["key"], row["check"])] = row
        elif line[0] == "register" and line[1] == level:
            row = fields_of(REGISTER_FIELDS, line[1:], (), line)
            try:
                for name in REGISTER_NUMBERS:
                    row[name] = float(row[name])
            except ValueError:
                faults.append(f"{row['key']}: register {row['register']} has no place or clock arrival")
            registers[(row["group"], row["key"])] = row
        elif line[0] == "ends" and line[1] == level:
            if len(line) < 5 or not line[4].isdigit() or int(line[4]) != len(line) - 5:
                raise Unparsed(f"'{' '.join(line)}' does not hold its count of registers")
            ends[(line[2], line[3])] = set(line[5:])

    # every AXI port's row names one of the registers at the far end of its paths, and the master's
    # handshake ports run to exactly their own
    for (group, key), row in registers.items():
        if group not in AXI_GROUPS:
            continue
        if (group, key) not in ends:
            faults.append(f"{key} has no list of the registers at the far end of its paths")
            continue
        row["ends"] = ends[(group, key)]
        if row["register"] not in row["ends"]:
            faults.append(f"{key}: register {row['register']} is none of the {len(row['ends'])} at the far end "
                          f"of its paths")
        names = {register_name(name) for name in row["ends"]}
        if key in HANDSHAKE_REGISTERS and names != HANDSHAKE_REGISTERS[key]:
            faults.append(f"{key} runs to {', '.join(sorted(names)) or 'no register'}, not to "
                          f"{', '.join(sorted(HANDSHAKE_REGISTERS[key]))}")

    expected = {group: [f"{group}[{bit}]" for bit in range(args.bits)] for group in ("overlap_in", "overlap_out")}
    counts = {"west": args.west_paths, "s_axi_in": args.axi_inputs, "m_axi_out": args.axi_inputs,
              "s_axi_out": args.axi_outputs, "m_axi_in": args.axi_outputs}
    for group in GROUPS:
        keys = sorted({key for (kind, key) in registers if kind == group})
        if group in PARTNERS:
            partner = PARTNERS[group]
            other = {key for (kind, key) in registers if kind == partner}
            alone = [key for key in keys if "m" + key[1:] not in other] + \
                [key for key in sorted(other) if "s" + key[1:] not in keys]
            if alone:
                faults.append(f"{len(alone)} AXI ports without a partner of the other port, such as {alone[0]}")
        if group in expected:
            missing = [name for name in expected[group] if name not in keys]
            if missing:
                bits = [re.sub(r".*\[(\d+)\]$", r"\1", name) for name in missing]
                faults.append(f"{group} misses bit{'s' if len(bits) > 1 else ''} {', '.join(bits)}")
            extra = [key for key in keys if key not in expected[group]]
            if extra:
                faults.append(f"{group} has unexpected paths {', '.join(extra[:3])}")
        elif len(keys) != counts[group]:
            faults.append(f"{len(keys)} {'west paths' if group == 'west' else f'{group} ports'}, not {counts[group]}")
        for key in keys:
            for check in ("setup", "hold"):
                if (group, key, check) not in windows:
                    faults.append(f"{key} has no {check} window")
    return faults, windows, registers, summary


data = {}
for level in args.levels:
    for corner in corners:
        item = f"{corner} {level}"
        try:
            faults, windows, registers, summary = load(corner, level)
        except (ReportError, Unparsed) as error:
            verdicts.judge(f"ports {item}", False, str(error))
            continue
        verdicts.judge(f"ports {item}", not faults, "; ".join(faults) if faults else
                       f"{args.bits} overlap_in, {args.bits} overlap_out and {args.west_paths} west paths, "
                       f"{args.axi_inputs} inputs and {args.axi_outputs} outputs of the AXI slave and the master "
                       f"mirrored; budgets from " + " and ".join(
                           f"{value['reference']} at {value['mean']:+.1f} ps mean over {value['registers']} "
                           f"{clock} registers" for clock, value in summary.items()))
        if not faults:
            data[(corner, level)] = (windows, registers, summary)

# Both corners must see the same register on each path, but for an AXI port whose paths end at
# several registers, which may see any two of its own: the slave's arvalid reaches the grant of
# both kinds, and its valid outputs a flag and the reset synchronizer, as the master's do.
def several_own(group, key, first, second):
    rows = [registers[(group, key)] for registers in (first, second)]
    return all(len(row.get("ends", ())) > 1 and row["register"] in row["ends"] for row in rows)


for level in args.levels:
    if all((corner, level) in data for corner in corners):
        first, second = (data[(corner, level)][1] for corner in corners)
        differ = [(group, key) for (group, key), row in first.items()
                  if (group, key) not in second or second[(group, key)]["register"] != row["register"]]
        handshakes = [(group, key) for group, key in differ
                      if (group, key) in second and several_own(group, key, first, second)]
        refused = [key for group, key in differ if (group, key) not in handshakes]
        moved = [f"{key} (" + ", ".join(f"{register_name(registers[(group, key)]['register'])} at {corner}"
                                        for registers, corner in zip((first, second), corners)) + ")"
                 for group, key in handshakes]
        verdicts.judge(f"registers {level}", not refused and len(first) == len(second),
                       f"{len(refused)} paths end at other registers in {' and '.join(corners)}, such as "
                       f"{', '.join(refused[:3])}" if refused or len(first) != len(second) else
                       f"the same register on every path in {' and '.join(corners)}"
                       + (f" but {len(moved)} ports, each at two of the registers that its paths reach: "
                          + " and ".join(moved) if moved else ""))

levels = [level for level in args.levels if all((corner, level) in data for corner in corners)]


def short(name):
    name = re.sub(r"^g_slice\[(\d+)\]\.u_slice/", r"slice\1/", name)
    return name.replace("$_DFF_P_", "")


def rows_of(level):
    setup_windows, setup_registers, _ = data[(args.setup_corner, level)]
    hold_windows, hold_registers, _ = data[(args.hold_corner, level)]
    rows = []
    for (group, key), register in sorted(setup_registers.items(),
                                         key=lambda item: (GROUPS.index(item[0][0]), natural(item[0][1]))):
        setup = setup_windows[(group, key, "setup")]
        hold = hold_windows[(group, key, "hold")]
        rows.append({
            "group": group, "key": key, "register": register["register"], "x": register["x"], "y": register["y"],
            "leaf": register["leaf"], "setup_register": register, "hold_register": hold_registers[(group, key)],
            "setup": setup, "hold": hold,
            "delay_setup_corner": setup["delay"], "delay_hold_corner": hold["delay"],
        })
    return rows


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def move(window):
    """Slack that another reference register within reach takes away and gives."""
    if window["group"] == "west":
        return "-"
    return f"-{window['exposure']:.1f}/+{window['gain']:.1f}"


def composition(window):
    """The limit of a window as the sum of its terms."""
    terms = ((window["capture_edge"] - window["launch_edge"], "edge"),
             (window["output"] - window["external"], "external"),
             (window["capture"] - window["launch"], f"clocks (capture {window['capture']:.1f}, launch "
                                                    f"{window['launch']:.1f} at {short(window['launch_pin'])})"),
             (window["check_time"], window["check"]), (window["uncertainty"], "uncertainty"),
             (window["crpr"], "reconvergence"))
    limit = "max" if window["check"] == "setup" else "min"
    return (f"{limit} {window['limit']:.1f} = " + " ".join(f"{value:+.1f} {name}" for value, name in terms)
            + f"; built {window['delay']:.1f} ({window['padding']:.1f} in padding), margin {window['slack']:+.1f}")


if levels:
    tsv_columns = ("level group path register x_um y_um leaf "
                   + " ".join(f"{corner}_{name}" for corner in corners for name in
                              ("clock_early clock_late to_mean to_reference delay".split()))
                   + " setup_launch setup_capture setup_external setup_time setup_uncertainty setup_crpr "
                   "setup_output max_delay setup_margin setup_reference_loss setup_reference_gain hold_launch "
                   "hold_capture hold_external hold_time hold_uncertainty hold_crpr hold_output min_delay "
                   "hold_margin hold_reference_loss hold_reference_gain padding_setup padding_hold "
                   "hold_bought").split()
    text = []
    tsv = ["\t".join(tsv_columns)]
    for level in levels:
        rows = rows_of(level)
        text.append(f"== {level}: setup at {args.setup_corner}, hold at {args.hold_corner} "
                    f"({'slices on their timing views' if level == 'abstract' else 'both levels flat'})")
        for corner in corners:
            for summary in data[(corner, level)][2].values():
                text.append(f"{corner}: mean {summary['clock']} arrival {summary['mean']:.3f} ps over "
                            f"{summary['registers']} registers; reference {short(summary['reference'])} "
                            f"(early {summary['reference_early']:.1f}, late {summary['reference_late']:.1f}, "
                            f"{summary['gap']:.3f} ps off the mean); {summary['candidates']} other registers "
                            f"within {summary['reach']} ps of the mean")
        header = ("path", "register", "x um", "y um", "leaf",
                  f"{args.setup_corner} -mean", f"{args.setup_corner} -ref", f"{args.hold_corner} -mean",
                  f"{args.hold_corner} -ref", f"clocks {args.setup_corner}", f"clocks {args.hold_corner}",
                  f"delay {args.setup_corner}", f"delay {args.hold_corner}",
                  f"min {args.hold_corner}", f"max {args.setup_corner}", f"setup {args.setup_corner}",
                  f"hold {args.hold_corner}", f"move {args.setup_corner}", f"move {args.hold_corner}", "hold bought")
        table = [header]
        for row in rows:
            setup, hold = row["setup"], row["hold"]
            moves = [move(window) for window in (setup, hold)]
            bought = setup["slack"] / args.hold_cost
            table.append((short(row["key"]), short(row["register"]), f"{row['x']:.2f}", f"{row['y']:.2f}",
                          row["leaf"], f"{row['setup_register']['to_mean']:+.1f}",
                          f"{row['setup_register']['to_reference']:+.1f}", f"{row['hold_register']['to_mean']:+.1f}",
                          f"{row['hold_register']['to_reference']:+.1f}", f"{setup['capture'] - setup['launch']:+.1f}",
                          f"{hold['capture'] - hold['launch']:+.1f}", f"{row['delay_setup_corner']:.1f}",
                          f"{row['delay_hold_corner']:.1f}", f"{hold['limit']:.1f}", f"{setup['limit']:.1f}",
                          f"{setup['slack']:+.1f}", f"{hold['slack']:+.1f}", *moves, f"{bought:.1f}"))
            registers = (row["setup_register"], row["hold_register"])
            tsv.append("\t".join(str(value) for value in (
                level, row["group"], row["key"], row["register"], row["x"], row["y"], row["leaf"],
                *[f"{value:.3f}" for register, window in zip(registers, (setup, hold)) for value in (
                    register["early"], register["late"], register["to_mean"], register["to_reference"],
                    row["delay_setup_corner"] if window is setup else row["delay_hold_corner"])],
                *[f"{setup[name]:.3f}" for name in ("launch", "capture", "external", "check_time", "uncertainty",
                                                     "crpr", "output", "limit", "slack")],
                *(["-", "-"] if row["group"] == "west" else [f"{setup['exposure']:.3f}", f"{setup['gain']:.3f}"]),
                *[f"{hold[name]:.3f}" for name in ("launch", "capture", "external", "check_time", "uncertainty",
                                                    "crpr", "output", "limit", "slack")],
                *(["-", "-"] if row["group"] == "west" else [f"{hold['exposure']:.3f}", f"{hold['gain']:.3f}"]),
                f"{setup['padding']:.3f}", f"{hold['padding']:.3f}", f"{bought:.3f}")))
        widths = [max(len(line[index]) for line in table) for index in range(len(header))]
        for index, line in enumerate(table):
            text.append("  ".join(value.rjust(width) if column > 4 else value.ljust(width)
                                  for column, (value, width) in enumerate(zip(line, widths))))
            if index == 0:
                text.append("  ".join("-" * width for width in widths))
        text.append("")
        for row in rows:
            text.append(f"{short(row['key'])} setup at {args.setup_corner}: {composition(row['setup'])}")
            text.append(f"{short(row['key'])} hold at {args.hold_corner}: {composition(row['hold'])}")
        text.append("")
    with open(args.output + ".txt", "w") as target:
        target.write("\n".join(text))
    with open(args.output + ".tsv", "w") as target:
        target.write("\n".join(tsv) + "\n")

    # Summary by group: worst path on each side and the spread over the group
    print(f"\nWindows by group (setup at {args.setup_corner}, hold at {args.hold_corner}; margins in ps; a move is "
          f"the most slack that another reference register within reach takes away and gives)")
    header = ("level", "group", "paths", "worst setup", "margin", "delay/max", "spread",
              "worst hold", "margin", "delay/min", "spread", f"move {args.setup_corner}", f"move {args.hold_corner}",
              f"clock-ref {args.setup_corner}", f"clock-ref {args.hold_corner}")
    table = [header]
    notes = []
    for level in levels:
        rows = rows_of(level)
        for group in GROUPS:
            members = [row for row in rows if row["group"] == group]
            if not members:
                continue
            setup_worst = min(members, key=lambda row: row["setup"]["slack"])
            hold_worst = min(members, key=lambda row: row["hold"]["slack"])
            setups = [row["setup"]["slack"] for row in members]
            holds = [row["hold"]["slack"] for row in members]
            offsets = {corner: [row[f"{side}_register"]["to_reference"] for row in members]
                       for corner, side in zip(corners, ("setup", "hold"))}
            moves = ["-", "-"]
            if group != "west":
                moves = [f"-{max(row[side]['exposure'] for row in members):.1f}/"
                         f"+{max(row[side]['gain'] for row in members):.1f}" for side in ("setup", "hold")]
            for side, corner in zip(("setup", "hold"), corners):
                short_now = [row for row in members if row[side]["slack"] < 0]
                short_moved = [row for row in members if group != "west"
                               and row[side]["slack"] - row[side]["exposure"] < 0]
                if short_now or short_moved:
                    worst = min(members, key=lambda row: row[side]["slack"] - (row[side]["exposure"]
                                                                             if group != "west" else 0))
                    notes.append(f"{level} {group}: {len(short_now)} of {len(members)} paths short of {side} at "
                                 f"{corner}, {len(short_moved)} once the reference moves (worst "
                                 f"{short(worst['key'])} {worst[side]['slack']:+.1f} ps"
                                 + (f", {worst[side]['slack'] - worst[side]['exposure']:+.1f} ps with the reference "
                                    f"at {short(worst[side]['exposure_pin'])})" if group != "west" else ")"))
            table.append((level, group, str(len(members)), short(setup_worst["key"]),
                          f"{setup_worst['setup']['slack']:+.1f}",
                          f"{setup_worst['delay_setup_corner']:.1f}/{setup_worst['setup']['limit']:.1f}",
                          f"{max(setups) - min(setups):.1f}", short(hold_worst["key"]),
                          f"{hold_worst['hold']['slack']:+.1f}",
                          f"{hold_worst['delay_hold_corner']:.1f}/{hold_worst['hold']['limit']:.1f}",
                          f"{max(holds) - min(holds):.1f}", *moves,
                          *[f"{min(values):+.1f}..{max(values):+.1f}" for values in offsets.values()]))
            for row, side, corner in ((setup_worst, "setup", args.setup_corner), (hold_worst, "hold", args.hold_corner)):
                notes.append(f"{level} {short(row['key'])} {side} at {corner}: {composition(row[side])}")
            leaves = sorted({row["leaf"] for row in members})
            ratios = [row["delay_setup_corner"] / row["delay_hold_corner"] for row in members if row["delay_hold_corner"]]
            notes.append(f"{level} {group}: {len(leaves)} leaves ({', '.join(leaves[:6])}), delay "
                         f"{args.setup_corner}/{args.hold_corner} {statistics.median(ratios):.2f} at the median; the "
                         f"worst setup margin buys {setup_worst['setup']['slack'] / args.hold_cost:.1f} ps of hold at "
                         f"{args.hold_corner}")
    widths = [max(len(line[index]) for line in table) for index in range(len(header))]
    for index, line in enumerate(table):
        print("  ".join(value.ljust(width) for value, width in zip(line, widths)))
        if index == 0:
            print("  ".join("-" * width for width in widths))
    print()
    for note in notes:
        verdicts.note(note)
    verdicts.note(f"every path in {args.output}.txt and .tsv")

verdicts.finish()
