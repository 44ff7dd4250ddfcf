import argparse
import importlib.util
import re
import sys
from pathlib import Path

import klayout.db as db

# The platform places signal pins on Metal3 at the west and east edges and on Metal2 at the north and south.
EDGE_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": "Metal2"}
# The clock-tree step moves both clock pins to Metal5, the layer of the clock trunks.
CLOCK_LAYERS = {"clk_smp": "Metal5", "clk_host": "Metal5"}
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYERS = ("TopMetal1", "TopMetal2")
TOLERANCE = 0.0005

parser = argparse.ArgumentParser(description="Read the hand-off GDS and LEF back and compare them with each other and the floorplan.")
parser.add_argument("--gds", type=Path, required=True)
parser.add_argument("--lef", type=Path, required=True)
parser.add_argument("--layer-map", type=Path, required=True, help="the flow's GDS layer map")
parser.add_argument("--floorplan", type=Path, required=True, help="flow/floorplan.py, for the pin edges")
arguments = parser.parse_args()

for path in (arguments.gds, arguments.lef, arguments.layer_map, arguments.floorplan):
    if not path.is_file():
        sys.exit(f"READBACK GDS FAIL: no file {path}")
failures = []


def glob_pattern(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")


def covered(region, box):
    return (db.Region(box) - region).is_empty()


# LEF
text = arguments.lef.read_text()
macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
if macro is None:
    sys.exit(f"READBACK GDS FAIL: no MACRO in {arguments.lef}")
name, body = macro.groups()
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
width, height = float(size.group(1)), float(size.group(2))
pins = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
    use = re.search(r"USE (\w+)", pin.group(2))
    shapes = []
    for layer in re.finditer(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", pin.group(2)):
        for rect in re.findall(r"RECT ([^;]+);", layer.group(2)):
            shapes.append((layer.group(1), tuple(float(value) for value in rect.split())))
    pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
blocked = {}
if obstruction:
    for layer in re.finditer(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", obstruction.group(1)):
        blocked[layer.group(1)] = [tuple(float(value) for value in rect.split())
                                   for rect in re.findall(r"RECT ([^;]+);", layer.group(2))]

# PIN EDGES
spec = importlib.util.spec_from_file_location("floorplan", arguments.floorplan)
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)
edges = [([glob_pattern(pattern) for pattern in patterns], edge) for patterns, edge, _ in floorplan.PINS]
signals = {pin: shapes for pin, (use, shapes) in pins.items() if use == "SIGNAL"}
for pin, shapes in sorted(signals.items()):
    edge = next((edge for patterns, edge in edges if any(pattern.match(pin) for pattern in patterns)), None)
    if edge is None:
        failures.append(f"{pin}: no edge in the floorplan")
        continue
    if len(shapes) != 1:
        failures.append(f"{pin}: {len(shapes)} shapes in the LEF, expected one")
        continue
    layer, (x1, y1, x2, y2) = shapes[0]
    on_edge = {"west": abs(x1) < TOLERANCE, "east": abs(x2 - width) < TOLERANCE,
               "south": abs(y1) < TOLERANCE, "north": abs(y2 - height) < TOLERANCE}[edge]
    if not on_edge:
        failures.append(f"{pin}: LEF pin at ({x1}, {y1}) is not on the {edge} edge that the floorplan gives it")
    expected = CLOCK_LAYERS.get(pin, EDGE_LAYERS[edge])
    if layer != expected:
        failures.append(f"{pin}: LEF pin on {layer}, expected {expected} on the {edge} edge")

# SUPPLY PINS AND OBSTRUCTION
supplies = {pin: shapes for pin, (use, shapes) in pins.items() if use in ("POWER", "GROUND")}
if sorted(supplies) != ["VDD", "VSS"]:
    failures.append(f"supply pins are {sorted(supplies)}, expected VDD and VSS")
for pin, shapes in supplies.items():
    layers = sorted({layer for layer, _ in shapes})
    if layers != list(SUPPLY_LAYERS):
        failures.append(f"{pin}: LEF supply pin on {layers}, expected {list(SUPPLY_LAYERS)}")
outline = (0.0, 0.0, width, height)
if sorted(blocked) != list(SIGNAL_LAYERS):
    failures.append(f"LEF obstruction on {sorted(blocked)}, expected {list(SIGNAL_LAYERS)}")
for layer, rects in blocked.items():
    if not any(all(abs(a - b) < TOLERANCE for a, b in zip(rect, outline)) for rect in rects):
        failures.append(f"LEF obstruction on {layer} does not cover the outline")

# GDS LAYERS
layer_map = {}
for line in arguments.layer_map.read_text().splitlines():
    fields = line.split()
    if len(fields) != 4 or not (fields[2].isdigit() and fields[3].isdigit()):
        continue
    layer, purposes, number, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
    if layer == "NAME":
        layer_map[(purposes[0].split("/")[0], "text")] = (number, datatype)
    elif layer == "DIEAREA":
        layer_map[("outline", "outline")] = (number, datatype)
    elif purposes == ["PIN", "LEFPIN"]:
        layer_map[(layer, "pin")] = (number, datatype)
    elif "NET" in purposes:
        layer_map[(layer, "drawing")] = (number, datatype)
    elif purposes == ["FILL"]:
        layer_map[(layer, "fill")] = (number, datatype)

layout = db.Layout()
layout.read(str(arguments.gds))
top = layout.top_cell()
scale = 1.0 / layout.dbu


def region(layer, purpose, recursive=True):
    index = layout.find_layer(*layer_map[(layer, purpose)])
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index)) if recursive else db.Region(top.shapes(index))


def box(rect):
    return db.Box(*(round(value * scale) for value in rect))


# OUTLINE
if top.name != name:
    failures.append(f"GDS top cell is {top.name}, the LEF macro is {name}")
die = region("outline", "outline").bbox()
if die != box(outline):
    failures.append(f"GDS outline is {die.to_dtype(layout.dbu)}, the LEF gives {width} by {height}")

# LABELS
labels = {}
for (layer, purpose), numbers in layer_map.items():
    if purpose != "text":
        continue
    index = layout.find_layer(*numbers)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append((layer, shape.text_pos))
for label in sorted(set(labels) - set(pins)):
    failures.append(f"GDS label {label} is not a LEF pin")

for pin, shapes in sorted(signals.items()):
    layer, rect = shapes[0]
    inside = [where for label_layer, where in labels.get(pin, []) if label_layer == layer and box(rect).contains(where)]
    if not inside:
        failures.append(f"{pin}: no GDS label on {layer} inside the LEF pin {rect}")
    if not covered(region(layer, "pin", recursive=False), box(rect)):
        failures.append(f"{pin}: the LEF pin {rect} is not drawn as a {layer} pin in the GDS")

for pin, shapes in sorted(supplies.items()):
    for layer in SUPPLY_LAYERS:
        rects = [box(rect) for shape_layer, rect in shapes if shape_layer == layer]
        found = [where for label_layer, where in labels.get(pin, []) if label_layer == layer]
        if not any(rect.contains(where) for rect in rects for where in found):
            failures.append(f"{pin}: no GDS label on {layer} inside its LEF pin shapes")
        metal = region(layer, "drawing")
        missing = [rect for rect in rects if not covered(metal, rect)]
        if missing:
            failures.append(f"{pin}: {len(missing)} LEF pin shapes on {layer} have no metal under them in the GDS")

# FILL
# Metal fill is left to the chip, so the block carries none.
fill = {layer: region(layer, "fill").count() for layer in SIGNAL_LAYERS + SUPPLY_LAYERS}
for layer, count in fill.items():
    if count:
        failures.append(f"{count} fill shapes on {layer}, which is left to the chip")

for failure in failures[:30]:
    print(f"READBACK GDS FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"READBACK GDS PASS: {name} {width} x {height} um, {len(signals)} signal pins on their edges and labelled in the GDS, "
      f"VDD and VSS on {' and '.join(SUPPLY_LAYERS)} over drawn metal, no metal fill")
