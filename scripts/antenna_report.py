"""Read the report of the strict antenna deck and judge it.

The strict deck is the kit's antenna deck with one change: a diode, or a driver's diffusion, protects a gate
only on the layers at and above the one whose etch first joins it to the gate. Every item that the deck writes
is a violation; none is waived. The deck's log must show its last rule, and every item must be read, or the
check fails.

With --odb, each violating gate is named by the cell of the database that holds it.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

# The cumulative ratio that each metal and via rule compares with its limit.
RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
          "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
          "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
LAST_RULE = "Executing rule Ant.i"
CATEGORY = re.compile(r"^Ant\.(a|c|g|h|i|[bedf]_(" + "|".join(RATIOS) + r"))$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
LIMIT = re.compile(r"(?:=|:) *([0-9]+(?:\.[0-9]+)?)\.?$")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lyrdb", type=Path, required=True)
parser.add_argument("--log", type=Path, required=True, help="the deck's log, which must reach its last rule")
parser.add_argument("--top", required=True)
parser.add_argument("--odb", type=Path, help="database whose cells name the violating gates")
parser.add_argument("--report", type=Path, required=True)
arguments = parser.parse_args()

lines = []
errors = []


def error(message):
    errors.append(message)


if not arguments.log.is_file():
    error(f"no deck log {arguments.log}")
elif LAST_RULE not in arguments.log.read_text(errors="replace"):
    error(f"the deck log {arguments.log} does not reach '{LAST_RULE}': the deck did not finish")
if not arguments.lyrdb.is_file():
    error(f"no deck report {arguments.lyrdb}")
    root = None
else:
    try:
        root = ET.parse(arguments.lyrdb).getroot()
    except ET.ParseError as problem:
        error(f"the deck report {arguments.lyrdb} cannot be read: {problem}")
        root = None

categories = {}
violations = []
if root is not None:
    top = (root.findtext("top-cell") or "").strip()
    if top != arguments.top:
        error(f"the deck report's top cell is '{top}', not '{arguments.top}'")
    declared = root.find("categories")
    for category in (declared.findall("category") if declared is not None else []):
        name = (category.findtext("name") or "").strip().strip("'")
        description = (category.findtext("description") or "").strip()
        if not CATEGORY.match(name):
            error(f"unknown category '{name}' in the deck report")
            continue
        limit = LIMIT.search(description)
        categories[name] = float(limit.group(1)) if limit else None
    if not any(name.startswith("Ant.b_") for name in categories):
        error("the deck report lists no Ant.b category: the metal ratios were not checked")
    items = root.find("items")
    for item in (items if items is not None else []):
        name = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        if name not in categories:
            error(f"an item of category '{name}', which the report does not declare")
            continue
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            shape = POLYGON.match(text)
            number = VALUE.match(text)
            if shape:
                points = [tuple(float(c) for c in point.split(",")) for point in shape.group(1).split(";")]
                polygon = points
            elif number:
                values[number.group(1)] = float(number.group(2))
            elif text:
                error(f"an item of {name} has a value that this check does not read: {text[:80]}")
        if polygon is None:
            error(f"an item of {name} has no polygon")
            continue
        layer = name.split("_", 1)[1] if "_" in name else None
        ratio = values.get(RATIOS[layer]) if layer else None
        if layer and ratio is None:
            error(f"an item of {name} has no value {RATIOS[layer]}")
        xs = [point[0] for point in polygon]
        ys = [point[1] for point in polygon]
        violations.append({"category": name, "cell": cell, "x": (min(xs) + max(xs)) / 2, "y": (min(ys) + max(ys)) / 2,
                           "ratio": ratio, "limit": categories[name]})

# NAMES
# A gate is named by the database cell whose outline holds its centre.
if arguments.odb and violations:
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(arguments.odb))
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    for violation in violations:
        if violation["cell"] != arguments.top:
            violation["instance"] = f"(in cell {violation['cell']}, local coordinates)"
            continue
        x = round(violation["x"] * micron)
        y = round(violation["y"] * micron)
        names = []
        for inst in block.getInsts():
            box = inst.getBBox()
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                names.append(f"{inst.getName()} ({inst.getMaster().getName()})")
        violation["instance"] = ", ".join(names) if names else "(no cell)"

# REPORT
gates = {}
for violation in violations:
    gates.setdefault((violation["cell"], round(violation["x"], 3), round(violation["y"], 3)), []).append(violation)
lines.append(f"Strict antenna deck report {arguments.lyrdb}")
lines.append(f"categories read: {len(categories)}; items: {len(violations)}; gates: {len(gates)}")
for (cell, x, y), found in sorted(gates.items(), key=lambda entry: -max(v["ratio"] or 0 for v in entry[1])):
    first = found[0]
    worst = max(found, key=lambda v: (v["ratio"] or 0) / (v["limit"] or 1))
    ratio = "no ratio given" if worst["ratio"] is None else f"ratio {worst['ratio']:.1f}"
    limit = "" if worst["limit"] is None else f" against {worst['limit']:g}"
    rules = ", ".join(v["category"] for v in found)
    lines.append(f"FAIL gate at ({x:.3f}, {y:.3f}) in {cell} {first.get('instance', '')}: {worst['category']} "
                 f"{ratio}{limit} (rules: {rules})")
for message in errors:
    lines.append(f"ANTENNA ERROR: {message}")
if errors:
    lines.append("ANTENNA FAIL: the strict antenna check could not be judged")
elif violations:
    lines.append(f"ANTENNA FAIL: {len(gates)} gates break the antenna rules")
else:
    lines.append(f"ANTENNA PASS: no item in {len(categories)} categories")
arguments.report.parent.mkdir(parents=True, exist_ok=True)
arguments.report.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if errors or violations else 0)
