import argparse
import json
import sys

import odb

TRUNK_RULE = "clock_trunk"
RECT_OPCODE = 14
OPCODE_MASK = 0x1F

parser = argparse.ArgumentParser(description="Hold the routed clock trunks as fixed metal through the signal route, "
                                             "and release them afterwards.")
parser.add_argument("mode", choices=("hold", "release"))
parser.add_argument("--input", required=True, help="database to read")
parser.add_argument("--output", required=True, help="database to write")
parser.add_argument("--map", required=True, help="record of the hold, written by hold and read by release")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.input)
block = database.getChip().getBlock()
tech = database.getTech()


# TRUNK SHAPES
# The path iterator gives segments and vias but hides the router's patches (RECT entries). Patches sit in every
# via stack and on the trunk layers, so they are read from the raw wire in the same order as the decoder meets
# them. A rectangle is kept as (layer, x0, y0, x1, y1) and a via as (via, x, y).
def wire_shapes(wire):
    segments = []
    vias = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                vias.append((via, *shape.getViaXY()))
            else:
                segments.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            offsets.append([wire.getData(index + step) for step in range(4)])
    patches = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            left, bottom, right, top = offsets[len(patches)]
            patches.append((decoder.getLayer(), x + min(left, right), y + min(bottom, top),
                            x + max(left, right), y + max(bottom, top)))
    if len(patches) != len(offsets):
        sys.exit(f"{wire.getNet().getName()}: {len(offsets)} patches in the wire, {len(patches)} decoded")
    return segments, vias, patches


# HOLD
# Each trunk becomes a special net whose special wires copy its routed shapes, so that the detailed router
# takes them as fixed metal. Its routed wire is detached, or the router deletes it, and its pins are
# disconnected, or the router crashes writing their access points (updateDbAccessPoints). Special shapes only
# get the default spacing, so every trunk shape on a layer where the rule spaces wider is covered by an
# obstruction grown by the difference, and signal wires keep the rule's spacing from the trunk.
# A detailed route must never run on released trunks. The router reads a routed wire back from the database
# at the layer's default width, finds spacing errors inside every jog and via stack of a 0.40 um trunk, and
# rips the trunk up to repair them. Special wires keep their drawn width.
# A clock port net that the trunk route left to the signal route has no wire yet and is skipped. Once it is
# routed, as in the ECO, it is held with the trunks for the same reason.
def hold():
    rule = block.findNonDefaultRule(TRUNK_RULE)
    if rule is None:
        sys.exit(f"{arguments.input} has no {TRUNK_RULE} rule")
    growth = {}
    for layer in tech.getLayers():
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None and layer_rule.getSpacing() > layer.getSpacing():
            growth[layer.getName()] = layer_rule.getSpacing() - layer.getSpacing()

    record = {"database": arguments.input, "nets": [], "obstructions": []}
    counts = {"segments": 0, "vias": 0, "patches": 0}
    ports_left = []

    def obstruct(layer, left, bottom, right, top):
        margin = growth.get(layer.getName())
        if margin is None:
            return
        obstruction = odb.dbObstruction_create(block, layer, left - margin, bottom - margin,
                                               right + margin, top + margin)
        box = obstruction.getBBox()
        record["obstructions"].append([obstruction.getId(), layer.getName(),
                                       box.xMin(), box.yMin(), box.xMax(), box.yMax()])

    for net in block.getNets():
        net_rule = net.getNonDefaultRule()
        if net_rule is None or net_rule.getName() != TRUNK_RULE:
            continue
        wire = net.getWire()
        if wire is None and net.getBTerms():
            ports_left.append(net.getName())
            continue
        if wire is None:
            sys.exit(f"trunk net {net.getName()} has no routed wire in {arguments.input}")
        segments, vias, patches = wire_shapes(wire)

        # The router extends a special wire of shape NONE by half its width at both ends, so another shape
        # type is given to keep the copy exact.
        swire = odb.dbSWire_create(net, "FIXED")
        for layer, left, bottom, right, top in segments + patches:
            odb.dbSBox_create(swire, layer, left, bottom, right, top, "COREWIRE")
            obstruct(layer, left, bottom, right, top)
        for via, x, y in vias:
            odb.dbSBox_create(swire, via, x, y, "COREWIRE")
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None:
                    obstruct(layer, x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
        counts["segments"] += len(segments)
        counts["vias"] += len(vias)
        counts["patches"] += len(patches)

        guides = []
        for guide in net.getGuides():
            box = guide.getBox()
            guides.append([guide.getLayer().getName(), guide.getViaLayer().getName(), box.xMin(), box.yMin(),
                           box.xMax(), box.yMax(), guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper()])
        iterms = [[iterm.getInst().getName(), iterm.getMTerm().getName()] for iterm in net.getITerms()]
        bterms = [bterm.getName() for bterm in net.getBTerms()]
        record["nets"].append({"name": net.getName(), "wire": wire.getId(), "swire": swire.getId(),
                               "iterms": iterms, "bterms": bterms, "guides": guides})

        wire.detach()
        net.clearGuides()
        for iterm in list(net.getITerms()):
            iterm.disconnect()
        # A port cannot be left without a net, or the router crashes reading it (processBTermsAboveTopLayer).
        # It is joined to a net of its own without guides, which the router leaves alone.
        for bterm in list(net.getBTerms()):
            bterm.disconnect()
            bterm.connect(odb.dbNet_create(block, f"{bterm.getName()}_held"))
        net.setSpecial()

    if not record["nets"]:
        sys.exit(f"no {TRUNK_RULE} net to hold in {arguments.input}")
    with open(arguments.map, "w") as stream:
        json.dump(record, stream)
    odb.write_db(database, arguments.output)
    layers = ", ".join(f"{name} {sum(1 for entry in record['obstructions'] if entry[1] == name)}"
                       for name in sorted(growth))
    print(f"Hold: {len(record['nets'])} trunk nets, {counts['segments']} segments, {counts['vias']} vias and "
          f"{counts['patches']} patches as special wires, obstructions {layers}")
    print(f"Hold: port nets left to the signal route: {' '.join(ports_left) or 'none'}")


# RELEASE
# Every object is found by the identifier that the hold recorded and checked before it is changed.
def release():
    with open(arguments.map) as stream:
        record = json.load(stream)

    for identifier, layer, left, bottom, right, top in record["obstructions"]:
        obstruction = odb.dbObstruction.getObstruction(block, identifier)
        box = obstruction.getBBox() if obstruction is not None else None
        if box is None or [box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()] \
                != [layer, left, bottom, right, top]:
            sys.exit(f"obstruction {identifier} on {layer} is not the one that the hold made")
        odb.dbObstruction.destroy(obstruction)

    for entry in record["nets"]:
        net = block.findNet(entry["name"])
        if net is None or not net.isSpecial() or net.getWire() is not None:
            sys.exit(f"{entry['name']} is not a held trunk net")
        swires = list(net.getSWires())
        if [swire.getId() for swire in swires] != [entry["swire"]]:
            sys.exit(f"{entry['name']}: special wires changed during the hold")
        odb.dbSWire.destroy(swires[0])
        net.clearSpecial()

        wire = odb.dbWire.getWire(block, entry["wire"])
        if wire is None or wire.getNet() is not None:
            sys.exit(f"{entry['name']}: detached wire {entry['wire']} is missing")
        wire.attach(net)
        for inst_name, mterm_name in entry["iterms"]:
            iterm = block.findInst(inst_name).findITerm(mterm_name)
            if iterm.getNet() is not None:
                sys.exit(f"{inst_name}/{mterm_name} was connected to {iterm.getNet().getName()} during the hold")
            iterm.connect(net)
        for bterm_name in entry["bterms"]:
            bterm = block.findBTerm(bterm_name)
            placeholder = bterm.getNet()
            if placeholder is None or placeholder.getName() != f"{bterm_name}_held":
                sys.exit(f"port {bterm_name} is not on its hold net")
            bterm.disconnect()
            odb.dbNet_destroy(placeholder)
            bterm.connect(net)
        for layer, via_layer, left, bottom, right, top, congested, connected, jumper in entry["guides"]:
            guide = odb.dbGuide_create(net, tech.findLayer(layer), tech.findLayer(via_layer),
                                       odb.Rect(left, bottom, right, top), congested)
            guide.setIsConnectedToTerm(connected)
            guide.setIsJumper(jumper)

    odb.write_db(database, arguments.output)
    print(f"Release: {len(record['nets'])} trunk nets, {len(record['obstructions'])} obstructions removed")


if arguments.mode == "hold":
    hold()
else:
    release()
