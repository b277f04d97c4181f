#!/usr/bin/env python3
"""Cases for gds_xor.py on small GDS files written at run time."""
import os
import subprocess
import sys
import tempfile

import klayout.db as db

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gds_xor.py")
SRAM = "fakeram7_128x64"
NM = 4

LEF = f"""VERSION 5.7 ;
MACRO {SRAM}
  FOREIGN {SRAM} 0 0 ;
  SIZE 16.720 BY 21.600 ;
  CLASS BLOCK ;
END {SRAM}
END LIBRARY
"""


def write_gds(path, trim_via_m4=False, trim_via_m5=False, trim_stripe=False, straddle=False,
              label_shift=0, sram_shift=0, abstract=False, extra_top=False, blank=False):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("eq_slice")
    if blank:
        layout.write(path)
        return
    m4 = layout.layer(40, 0)
    v4 = layout.layer(45, 0)
    m5 = layout.layer(50, 0)
    m4_label = layout.layer(40, 251)

    # SRAM stand-in, 16.72 x 21.6 um, placed mirrored like the slice's own
    sram = layout.create_cell(SRAM)
    if not abstract:
        sram.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 66880, 86400))
    origin = db.Vector(71200 + sram_shift, 8000)
    top.insert(db.CellInstArray(sram.cell_index(), db.Trans(db.Trans.M90, origin)))
    outline_left = origin.x - 66880

    # supply vias on the SRAM, one of them on its left edge
    via = layout.create_cell("VIA_via4_5_216_96_2_1_250_58")
    via.shapes(m4).insert(db.Box(-432 + (NM if trim_via_m4 else 0), -192, 432, 192))
    via.shapes(v4).insert(db.Box(-432, -164, 432, -68))
    via.shapes(v4).insert(db.Box(-432, 68, 432, 164))
    via.shapes(m5).insert(db.Box(-432, -164, 432 - (NM if trim_via_m5 else 0), 164))
    for x, y in ((20000, 30000), (40000, 30000), (20000, 60000), (outline_left + 432, 60000)):
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(x, y))))

    # standard cells as an array beside the SRAM
    inverter = layout.create_cell("INVx1_ASAP7_75t_R")
    inverter.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 864, 1080))
    inverter.shapes(layout.layer(19, 0)).insert(db.Box(100, 100, 200, 900))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Vector(90000, 0)),
                                db.Vector(864, 0), db.Vector(0, 1080), 10, 20))

    # routing outside the SRAM
    top_of_stripe = 100000 - (NM if trim_stripe else 0)
    top.shapes(m4).insert(db.Box(80000, 0, 80384, top_of_stripe))
    top.shapes(m5).insert(db.Box(0, 100000, 120000, 100384))
    top.shapes(m4_label).insert(db.Text("VDD", db.Trans(db.Vector(80192, 50000 + label_shift))))
    if straddle:
        top.shapes(m4).insert(db.Box(outline_left - 400, 40000, outline_left + 400, 40096))

    if extra_top:
        spare = layout.create_cell("spare")
        spare.shapes(m4).insert(db.Box(0, 0, 400, 400))
    layout.write(path)


def run(arguments, flat):
    command = [sys.executable, SCRIPT] + arguments + (["--flat"] if flat else [])
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


folder = tempfile.TemporaryDirectory(prefix="gds_xor_")
files = {
    "base": {},
    "trim": {"trim_via_m4": True},
    "m5": {"trim_via_m5": True},
    "stripe": {"trim_stripe": True},
    "straddle": {"straddle": True},
    "label": {"label_shift": NM},
    "abstract": {"abstract": True},
    "abstract_trim": {"abstract": True, "trim_via_m4": True},
    "abstract_moved": {"abstract": True, "sram_shift": 4000},
    "two_tops": {"extra_top": True},
    "blank": {"blank": True},
}
paths = {}
for name, options in files.items():
    paths[name] = os.path.join(folder.name, name + ".gds")
    write_gds(paths[name], **options)
lef = os.path.join(folder.name, SRAM + ".lef")
with open(lef, "w") as stream:
    stream.write(LEF)
not_gds = os.path.join(folder.name, "not.gds")
with open(not_gds, "w") as stream:
    stream.write("this is not a GDS file\n")

allow = ["--allow", "40/0", "--inside", SRAM]
cases = [
    ("identical files", [paths["base"], paths["base"]], 0, None),
    ("1 nm M4 trim inside the SRAM, M4 allowed", [paths["base"], paths["trim"]] + allow, 0,
     "XOR polygons inside: 40/0 4"),
    ("1 nm M4 trim inside the SRAM, nothing allowed", [paths["base"], paths["trim"]], 1, None),
    ("1 nm M5 trim inside the SRAM", [paths["base"], paths["m5"]] + allow, 1, None),
    ("1 nm M4 trim outside the SRAM", [paths["base"], paths["stripe"]] + allow, 1, None),
    ("M4 box across the SRAM edge", [paths["base"], paths["straddle"]] + allow, 1, None),
    ("M4 label moved by 1 nm", [paths["base"], paths["label"]], 1, None),
    ("M4 label moved outside the SRAM, labels allowed", [paths["base"], paths["label"], "--allow", "40/251",
                                                         "--inside", SRAM], 1, None),
    ("missing reference", [os.path.join(folder.name, "none.gds"), paths["base"]], 2, None),
    ("missing new file", [paths["base"], os.path.join(folder.name, "none.gds")], 2, None),
    ("unreadable file", [paths["base"], not_gds], 2, None),
    ("inside cell not in the layout", [paths["base"], paths["trim"], "--allow", "40/0",
                                       "--inside", "fakeram7_256x32"], 2, None),
    ("abstract SRAM, trim with LEF outline", [paths["abstract"], paths["abstract_trim"]] + allow
     + ["--lef", lef], 0, "XOR polygons inside: 40/0 4"),
    ("abstract SRAM, trim without outline", [paths["abstract"], paths["abstract_trim"]] + allow, 2, None),
    ("abstract SRAM moved by 1 um", [paths["abstract"], paths["abstract_moved"]], 1, None),
    ("two top cells", [paths["base"], paths["two_tops"]], 2, None),
    ("two top cells, top named", [paths["base"], paths["two_tops"], "--top", "eq_slice"], 0, None),
    ("nothing to compare", [paths["blank"], paths["blank"]], 2, None),
]

bad = 0
for title, arguments, expected, needle in cases:
    problems = []
    for flat in (False, True):
        code, output = run(arguments, flat)
        mode = "flat" if flat else "hierarchical"
        if code != expected:
            problems.append(f"{mode} exit {code}")
        elif needle and needle not in output:
            problems.append(f"{mode} output lacks '{needle}'")
    if problems:
        bad += 1
        print(f"FAIL {title}: expected exit {expected}, got {', '.join(problems)}")
    else:
        print(f"ok   {title} (exit {expected})")

folder.cleanup()
print(f"{len(cases) - bad} of {len(cases)} cases behave")
sys.exit(1 if bad else 0)
