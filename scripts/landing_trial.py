#!/usr/bin/env python3
"""Candidate SRAM supply landings through the kit's DRC deck, alone and on the SRAM's pin."""
import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

import klayout.db as db
import klayout.rdb as rdb

M4 = (40, 0)
V4 = (45, 0)
M5 = (50, 0)
PITCH = 10000  # nm between candidates
PIN = (-48, 48)  # the SRAM's M4 pin, 0.096 um tall, centred on y = 0
STRAP = 108  # half the M5 strap, 0.216 um
TWO_CUTS = [(-41, -17), (17, 41)]  # the grid's via: two 24 nm cuts 34 nm apart
CENTRED_CUT = [(-12, 12)]

# name, landing (bottom, top) in nm, cuts
CANDIDATES = [
    ("release 2.0: 0.096, two cuts", (-48, 48), TWO_CUTS),
    ("0.094 centred, two cuts", (-47, 47), TWO_CUTS),
    ("0.090 centred, two cuts", (-45, 45), TWO_CUTS),
    ("0.120 centred, two cuts", (-60, 60), TWO_CUTS),
    ("0.120 from the pin's lower edge, two cuts", (-48, 72), TWO_CUTS),
    ("0.072 from the pin's lower edge, lower cut only", (-48, 24), [(-41, -17)]),
    ("0.072 from the pin's lower edge, one centred cut", (-48, 24), CENTRED_CUT),
    ("0.072 centred, one centred cut", (-36, 36), CENTRED_CUT),
]
CONTROL = "release 2.0: 0.096, two cuts"


def write_layout(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TRIAL")
    m4, v4, m5 = (layout.layer(*spec) for spec in (M4, V4, M5))
    places = {}
    for index, (name, (bottom, top_edge), cuts) in enumerate(CANDIDATES):
        for on_pin in (False, True):
            x = (2 * index + on_pin) * PITCH
            places[(index, on_pin)] = x
            if on_pin:
                top.shapes(m4).insert(db.Box(x - 2500, PIN[0], x + 2500, PIN[1]))
            top.shapes(m4).insert(db.Box(x - STRAP, bottom, x + STRAP, top_edge))
            for low, high in cuts:
                top.shapes(v4).insert(db.Box(x - STRAP, low, x + STRAP, high))
            top.shapes(m5).insert(db.Box(x - STRAP, -1000, x + STRAP, 1000))
    layout.write(path)
    return places


def markers(report_path):
    report = rdb.ReportDatabase()
    report.load(report_path)
    found = defaultdict(set)
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        for value in item.each_value():
            numbers = re.findall(r"(-?\d+(?:\.\d+)?),", str(value))
            if not numbers:
                sys.exit(f"landing_trial: unread marker of {rule}: {value}")
            found[round(float(numbers[0]) * 1000 / PITCH)].add(rule)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                       "platforms/asap7/drc/asap7.lydrc"))
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.deck):
        sys.exit(f"landing_trial: no deck at {arguments.deck}")

    with tempfile.TemporaryDirectory() as folder:
        gds = os.path.join(folder, "trial.gds")
        report = os.path.join(folder, "trial.lyrdb")
        write_layout(gds)
        run = subprocess.run(["klayout", "-b", "-r", arguments.deck, "-rd", f"in_gds={gds}",
                              "-rd", f"report_file={report}"], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.isfile(report):
            sys.exit(f"landing_trial: the deck did not run\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        found = markers(report)

    print(f"{'candidate':50} {'alone':24} on the pin")
    for index, (name, _, _) in enumerate(CANDIDATES):
        alone = ", ".join(sorted(found.get(2 * index, []))) or "clean"
        on_pin = ", ".join(sorted(found.get(2 * index + 1, []))) or "clean"
        print(f"{name:50} {alone:24} {on_pin}")

    control = [name for name, _, _ in CANDIDATES].index(CONTROL)
    if "M4.W.3" not in found.get(2 * control, set()):
        sys.exit("landing_trial: the deck passed release 2.0's landing alone, so it did not judge")


if __name__ == "__main__":
    main()
