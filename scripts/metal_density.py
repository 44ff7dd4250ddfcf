import argparse
import json
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
TOP_LAYERS = ("TopMetal1", "TopMetal2")

# Metal2 to Metal5 share the kit's Mn values, and the window rules are one set for Metal1 to Metal5.
GLOBAL_RULES = {
    "Metal1": (("M1.j", "M1_j"), ("M1.k", "M1_k")),
    "Metal2": (("M2.j", "Mn_j"), ("M2.k", "Mn_k")),
    "Metal3": (("M3.j", "Mn_j"), ("M3.k", "Mn_k")),
    "Metal4": (("M4.j", "Mn_j"), ("M4.k", "Mn_k")),
    "Metal5": (("M5.j", "Mn_j"), ("M5.k", "Mn_k")),
    "TopMetal1": (("TM1.c", "TM1_c"), ("TM1.d", "TM1_d")),
    "TopMetal2": (("TM2.c", "TM2_c"), ("TM2.d", "TM2_d")),
}
WINDOW_RULES = {layer: ((f"M{layer[-1]}Fil.h", "MFil_h"), (f"M{layer[-1]}Fil.k", "MFil_k")) for layer in SIGNAL_LAYERS}
WINDOW_SIZE_KEY = "MFil_h_w"

parser = argparse.ArgumentParser(description="Report the metal density of a GDS over its die and over the PDK's density windows.")
parser.add_argument("--gds", type=Path, required=True)
parser.add_argument("--layers", type=Path, required=True, help="the PDK's KLayout layer properties (sg13g2.lyp)")
parser.add_argument("--rules", type=Path, action="append", required=True,
                    help="DRC rule values in the PDK's JSON form; a later file overrides an earlier one")
parser.add_argument("--report", type=Path, required=True)
arguments = parser.parse_args()
start = time.monotonic()


def fail(message):
    sys.exit(f"METAL DENSITY ERROR: {message}")


def percent(value):
    return f"{100.0 * value:.2f}"


def place(value, low, high):
    if value < low:
        return "below"
    if value > high:
        return "above"
    return "within"


for path in [arguments.gds, arguments.layers] + arguments.rules:
    if not path.is_file():
        fail(f"no file {path}")

# RULE VALUES
values = {}
for path in arguments.rules:
    try:
        values.update(json.loads(path.read_text())["drc_rules"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"cannot read drc_rules from {path}: {error}")


def rule_value(key):
    value = values.get(key)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        fail(f"rule value {key} is missing or not a number in {', '.join(str(path) for path in arguments.rules)}")
    return float(value)


limits = {}
for layer, rules in list(GLOBAL_RULES.items()) + [(layer + " window", rules) for layer, rules in WINDOW_RULES.items()]:
    (low_name, low_key), (high_name, high_key) = rules
    limits[layer] = (low_name, rule_value(low_key), high_name, rule_value(high_key))
window_um = rule_value(WINDOW_SIZE_KEY)

# LAYER NUMBERS
try:
    properties = ElementTree.parse(arguments.layers).getroot()
except ElementTree.ParseError as error:
    fail(f"cannot parse {arguments.layers}: {error}")
numbers = {}
for entry in properties.iter("properties"):
    name = entry.findtext("name")
    source = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
    if name and source:
        numbers[name] = (int(source.group(1)), int(source.group(2)))
needed = [f"{layer}.{purpose}" for layer in SIGNAL_LAYERS + TOP_LAYERS for purpose in ("drawing", "filler", "slit")]
needed += ["prBoundary.drawing", "prBoundary.boundary"]
missing = [name for name in needed if name not in numbers]
if missing:
    fail(f"no layer numbers for {', '.join(missing)} in {arguments.layers}")

# LAYOUT AND DIE
layout = db.Layout()
try:
    layout.read(str(arguments.gds))
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{arguments.gds} has {len(tops)} top cells, expected one")
top = tops[0]

# The outline is taken from the top cell alone, because the standard cells and SRAM macros carry prBoundary
# shapes of their own.
die = None
for name in ("prBoundary.drawing", "prBoundary.boundary"):
    index = layout.find_layer(*numbers[name])
    if index is not None and not top.shapes(index).is_empty():
        die = db.Region(top.shapes(index)).merged()
        die_source = f"{name} {numbers[name][0]}/{numbers[name][1]}"
        break
if die is None:
    fail(f"no prBoundary shape in the top cell {top.name}")
if die.count() != 1 or not next(die.each()).is_box():
    fail(f"the outline of {top.name} is not a single rectangle")
die_box = die.bbox()
die_area = die_box.area()

# WINDOWS
# The PDK density deck steps its windows by half a window from the lower-left corner and adds a row and a column
# that end on the top and right edges, so the same windows are placed here.
window = round(window_um / layout.dbu)
step = window // 2


def window_starts(low, high):
    if high - low <= window:
        return [low]
    starts = list(range(low, high - window + 1, step))
    if starts[-1] + window < high:
        starts.append(high - window)
    return starts


windows = []
for y in window_starts(die_box.bottom, die_box.top):
    for x in window_starts(die_box.left, die_box.right):
        windows.append(db.Box(x, y, min(x + window, die_box.right), min(y + window, die_box.top)))

# DENSITY PER LAYER
figures = {}
fill_counts = {}
for layer in SIGNAL_LAYERS + TOP_LAYERS:
    drawing = layout.find_layer(*numbers[f"{layer}.drawing"])
    if drawing is None:
        fail(f"no {layer} drawing layer {numbers[layer + '.drawing'][0]}/{numbers[layer + '.drawing'][1]} in {arguments.gds}")
    metal = db.Region(top.begin_shapes_rec(drawing))
    if metal.is_empty():
        fail(f"no shape on {layer} in {arguments.gds}")
    fill_counts[layer] = 0
    filler = layout.find_layer(*numbers[f"{layer}.filler"])
    if filler is not None:
        fill = db.Region(top.begin_shapes_rec(filler))
        fill_counts[layer] = fill.count()
        metal += fill
    metal = metal.merged()
    slit = layout.find_layer(*numbers[f"{layer}.slit"])
    if slit is not None:
        metal -= db.Region(top.begin_shapes_rec(slit))
    densities = [metal.area(box) / box.area() for box in windows]
    figures[layer] = (metal.count(), metal.area(die_box) / die_area, densities)
    del metal

# REPORT
dbu = layout.dbu
lines = [
    f"Metal density of {top.name} in {arguments.gds}",
    "",
    f"Die {die_box.width() * dbu:.3f} x {die_box.height() * dbu:.3f} um from {die_source} in the top cell.",
    "Metal is the drawing layer plus filler less slit, flattened through every cell and merged.",
    f"Windows are {window_um:g} x {window_um:g} um, stepped by {step * dbu:g} um from the lower-left corner, with a "
    f"row and a column ending on the top and right edges ({len(windows)} windows).",
    "Rule values are read from " + ", ".join(str(path) for path in arguments.rules) + ".",
    "Fill shapes: " + (", ".join(f"{count} on {layer}" for layer, count in fill_counts.items() if count) or "none") + ".",
    "The figures cover the block alone, before chip fill. The chip's own windows also take in the area around the block.",
    "",
    "RULES",
    f"{'layer':<10} {'die min':<15} {'die max':<15} {'window min':<17} {'window max'}",
]
for layer in SIGNAL_LAYERS + TOP_LAYERS:
    low_name, low, high_name, high = limits[layer]
    row = f"{layer:<10} {low_name + ' ' + percent(low):<15} {high_name + ' ' + percent(high):<15} "
    if layer in WINDOW_RULES:
        window_low_name, window_low, window_high_name, window_high = limits[layer + " window"]
        row += f"{window_low_name + ' ' + percent(window_low):<17} {window_high_name + ' ' + percent(window_high):<17}"
    else:
        row += f"{'none':<17} {'none':<17}"
    lines.append(row.rstrip())

lines += ["", "DENSITY (%)", f"{'layer':<10} {'polygons':>9}  {'die':<13} {'window min':<13} {'window max'}"]
for layer in SIGNAL_LAYERS + TOP_LAYERS:
    count, whole, densities = figures[layer]
    _, low, _, high = limits[layer]
    row = f"{layer:<10} {count:>9}  {percent(whole) + ' ' + place(whole, low, high):<13} "
    if layer in WINDOW_RULES:
        _, window_low, _, window_high = limits[layer + " window"]
        marks = [place(min(densities), window_low, window_high), place(max(densities), window_low, window_high)]
    else:
        marks = ["", ""]
    row += f"{percent(min(densities)) + ' ' + marks[0]:<13} {percent(max(densities)) + ' ' + marks[1]:<13}"
    lines.append(row.rstrip())

lines += ["", "WINDOWS (%)", f"{'x1 um':>8} {'y1 um':>8} {'x2 um':>8} {'y2 um':>8}  "
          + " ".join(f"{layer:>9}" for layer in SIGNAL_LAYERS + TOP_LAYERS)]
for number, box in enumerate(windows):
    lines.append(f"{box.left * dbu:>8.1f} {box.bottom * dbu:>8.1f} {box.right * dbu:>8.1f} {box.top * dbu:>8.1f}  "
                 + " ".join(f"{percent(figures[layer][2][number]):>9}" for layer in SIGNAL_LAYERS + TOP_LAYERS))

text = "\n".join(lines) + "\n"
arguments.report.parent.mkdir(parents=True, exist_ok=True)
arguments.report.write_text(text)
print(text, end="")
print(f"METAL DENSITY DONE: {arguments.report} written in {time.monotonic() - start:.0f} s")
