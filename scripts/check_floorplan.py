import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

import odb

MACRO_ORIENTATIONS = {"R0", "MX"}
SCAN_CHAINS = {"clk_smp": range(0, 7), "clk_host": range(7, 8)}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
FIRST_STAGE = re.compile(r"sync_q1|sync_chain\\?\[0\\?\]")
FLOW_SETTINGS = {"MIN_ROUTING_LAYER": "Metal2", "MAX_ROUTING_LAYER": "Metal5", "CORNERS": "slow fast"}

failures = []
notes = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def settings(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            found[match.group(1)] = match.group(2).strip()
    return found


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net):
    """The port that a clock net comes from, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        clock_inputs = [iterm for iterm in inputs if iterm.getMTerm().getName() in ("A", "CLK")]
        if len(clock_inputs) != 1:
            return None
        net = clock_inputs[0].getNet()
    return None


def check_outline(block, layout):
    core = box_um(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    check(abs(width - layout["core"][0]) < 0.01 and abs(height - layout["core"][1]) < 0.01,
          f"outline: core is {width:.2f} x {height:.2f} um, the floorplan has {layout['core'][0]} x {layout['core'][1]}")
    check(abs(width / height - layout["aspect"]) < 0.01, f"outline: aspect {width / height:.3f}, target {layout['aspect']}")
    start = (layout["cell_area_um2"] + layout["macro_area_um2"]) / (width * height)
    if layout.get("frozen"):
        notes.append(f"utilization: {start:.1%} at the start, on a frozen outline")
    else:
        check(abs(start - layout["utilization"]) < 0.005, f"utilization: {start:.1%} at the start, target {layout['utilization']:.0%}")
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if not inst.getMaster().isBlock()) / block.getDbUnitsPerMicron() ** 2
    notes.append(f"utilization: {start:.1%} at the start, {(cells + layout['macro_area_um2']) / (width * height):.1%} now")
    return core


def check_macros(block, layout, core, legalized):
    halo = layout["halo"]
    placed = {}
    for role, macro in layout["macros"].items():
        pattern = re.compile(rf"^{macro['instance']}[./]u_macro$")
        found = [inst for inst in block.getInsts()
                 if inst.getMaster().getName() == macro["master"] and pattern.match(inst.getName())]
        if not check(len(found) == 1, f"macros: {len(found)} instances of {macro['master']} in {macro['instance']}"):
            continue
        inst = found[0]
        box = box_um(block, inst.getBBox())
        placed[role] = (inst, box)
        orientation = inst.getOrient()
        check(orientation in MACRO_ORIENTATIONS, f"macros: {inst.getName()} is {orientation}, only R0 and MX are allowed")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"macros: {inst.getName()} is {inst.getPlacementStatus()}")
        expected = [macro["box"][0] + core[0], macro["box"][1] + core[1]]
        check(abs(box[0] - expected[0]) < 0.01 and abs(box[1] - expected[1]) < 0.01,
              f"macros: {inst.getName()} at {box[0]:.2f}, {box[1]:.2f}, the floorplan has {expected[0]:.2f}, {expected[1]:.2f}")
        pins = [box_um(block, iterm.getBBox()) for iterm in inst.getITerms()
                if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getName().startswith("A_D")]
        low = sum(1 for pin in pins if pin[1] - box[1] < 1.0)
        high = sum(1 for pin in pins if box[3] - pin[3] < 1.0)
        facing = "south" if low == len(pins) else "north" if high == len(pins) else "mixed"
        check(facing == macro["facing"], f"macros: {inst.getName()} has its pins facing {facing}, not {macro['facing']}")

    # KEEP-OUTS
    # Global placement does not honour placement blockages exactly, so cells are held to the halos only once
    # they are legalized. Before that the hard blockages themselves are checked.
    hard = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    cells = [(inst, box_um(block, inst.getBBox())) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getPlacementStatus() != "NONE"]
    for role, (inst, box) in placed.items():
        zone = [max(box[0] - halo, core[0]), max(box[1] - halo, core[1]), min(box[2] + halo, core[2]), min(box[3] + halo, core[3])]
        check(any(area[0] <= zone[0] + 0.01 and area[1] <= zone[1] + 0.01 and area[2] >= zone[2] - 0.01 and area[3] >= zone[3] - 0.01 for area in hard),
              f"keep-outs: no hard blockage covers {inst.getName()} and its {halo:g} um halo")
        inside = [cell for cell, area in cells if overlaps(zone, area)]
        if legalized:
            check(not inside, f"keep-outs: {len(inside)} cells within {halo:g} um of {inst.getName()}, such as {inside[0].getName() if inside else ''}")
        elif inside:
            notes.append(f"keep-outs: {len(inside)} cells of the global placement lie within {halo:g} um of {inst.getName()}, judged after legalization")
    soft = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    for left, right in (("plan", "counts"), ("counts", "history"), ("corr2", "corr3"), ("corr1", "corr0")):
        if left not in placed or right not in placed:
            continue
        a, b = placed[left][1], placed[right][1]
        gap = [a[2], max(a[1], b[1]), b[0], min(a[3], b[3])]
        check(gap[2] - gap[0] >= layout["pinless_channel"] - 0.01, f"keep-outs: the channel beside {left} is {gap[2] - gap[0]:.1f} um")
        check(any(area[0] <= gap[0] + 0.01 and area[2] >= gap[2] - 0.01 and area[1] <= gap[1] + 0.01 and area[3] >= gap[3] - 0.01 for area in soft),
              f"keep-outs: no soft blockage covers the channel beside {left}")
    if "corr2" in placed and "corr1" in placed:
        channel = placed["corr2"][1][1] - placed["corr1"][1][3]
        check(channel >= layout["pin_channel"], f"keep-outs: the correction buffers' shared channel is {channel:.1f} um")
    # ROWS
    # A row across a macro gets a Metal1 rail that touches the macro's own Metal1.
    for row in block.getRows():
        area = box_um(block, row.getBBox())
        for role, (inst, box) in placed.items():
            check(not overlaps(area, box), f"rows: {row.getName()} crosses {inst.getName()}")
    names = list(placed.values())
    for index, (first, a) in enumerate(names):
        for second, b in names[index + 1:]:
            check(not overlaps(a, b), f"macros: {first.getName()} overlaps {second.getName()}")


def lo_registers(block):
    """The flops that drive the LO outputs or sample the LO inputs, through any buffers."""
    found = []
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("lo_") or bterm.getNet() is None:
            continue
        if bterm.getIoType() == "OUTPUT":
            source = driver(bterm.getNet())
            while source is not None and re.match(r"sg13g2_(buf|dlygate)", source.getInst().getMaster().getName()):
                source = driver(source.getInst().findITerm("A").getNet())
            found += [source.getInst()] if source is not None else []
        else:
            found += [iterm.getInst() for iterm in fanout(bterm.getNet()) if isinstance(iterm, odb.dbITerm)]
    return found


def check_lo_registers(block, layout, core):
    corner = [layout["lo_registers"][0] + core[0], layout["lo_registers"][1] + core[1],
              layout["lo_registers"][2] + core[0], layout["lo_registers"][3] + core[1]]
    registers = lo_registers(block)
    ports = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("lo_"))
    flops = [inst for inst in registers if inst.getMaster().getName().startswith("sg13g2_sdf")]
    check(len(flops) == len(registers) >= ports, f"LO registers: {len(flops)} flops and {len(registers) - len(flops)} other cells at {ports} LO ports")
    inside = lambda box: corner[0] - 0.01 <= box[0] and corner[1] - 0.01 <= box[1] and box[2] <= corner[2] + 0.01 and box[3] <= corner[3] + 0.01
    strays = [inst.getName() for inst in registers if not inside(box_um(block, inst.getBBox()))]
    check(not strays, f"LO registers: {len(strays)} lie outside the north-east corner, such as {strays[:3]}")


def check_pins(block, layout):
    die = box_um(block, block.getDieArea())
    unplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = next((edge for patterns, edge, _ in layout["pins"] if any(fnmatch.fnmatchcase(name, p.replace("[", "[[]")) for p in patterns)), None)
        if not check(side is not None, f"pins: {name} belongs to no edge"):
            continue
        shapes = [(box_um(block, pin_box), pin_box.getTechLayer().getName()) for pin in bterm.getBPins() for pin_box in pin.getBoxes()]
        if not shapes:
            unplaced.append(name)
            continue
        for area, layer in shapes:
            found = {"west": area[0] <= die[0] + 0.01, "east": area[2] >= die[2] - 0.01,
                     "south": area[1] <= die[1] + 0.01, "north": area[3] >= die[3] - 0.01}
            check(found[side], f"pins: {name} is not on the {side} edge")
            check(layer in SIGNAL_LAYERS, f"routing layers: {name} is on {layer}")
    check(not unplaced, f"pins: {len(unplaced)} ports are not placed, such as {unplaced[:3]}")


def fanout(net):
    """The input pins that a net reaches, through the buffers and hold delay cells that placement and repair insert."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
            output = inst.findITerm("X").getNet()
            if output is not None:
                found += fanout(output)
        else:
            found.append(iterm)
    if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
        found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


def check_scan(block):
    masters = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}
    plain = [name for name, master in masters.items() if re.match(r"sg13g2_(df|dlh|dll)", master)]
    check(not plain, f"scan: {len(plain)} flops or latches are not scan flops, such as {plain[:3]}")
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    enabled = {iterm.getInst().getName() for iterm in fanout(block.findNet("scan_en")) if isinstance(iterm, odb.dbITerm)}
    off = [inst.getName() for inst in scan_flops if inst.getName() not in enabled]
    check(not off, f"scan: {len(off)} scan flops are not enabled by scan_en, such as {off[:3]}")

    # CHAINS
    chained = set()
    lengths = {}
    for clock, indices in SCAN_CHAINS.items():
        for index in indices:
            net = block.findBTerm(f"scan_in[{index}]").getNet()
            members = []
            end = None
            while net is not None:
                loads = fanout(net)
                shifts = [iterm.getInst() for iterm in loads if isinstance(iterm, odb.dbITerm) and iterm.getMTerm().getName() == "SCD"]
                ports = [bterm.getName() for bterm in loads if isinstance(bterm, odb.dbBTerm) and bterm.getName().startswith("scan_out")]
                if ports:
                    end = ports
                if len(shifts) != 1 or shifts[0].getName() in chained:
                    check(not shifts or ports, f"chains: chain {index} forks or loops after {len(members)} flops")
                    break
                members.append(shifts[0])
                chained.add(shifts[0].getName())
                net = shifts[0].findITerm("Q").getNet()
            if not check(members, f"chains: scan_in[{index}] reaches no scan flop"):
                continue
            lengths[index] = len(members)
            check(end == [f"scan_out[{index}]"], f"chains: chain {index} ends at {end}, not at scan_out[{index}]")
            check(not FIRST_STAGE.search(members[-1].getName()), f"chains: chain {index} ends on the synchronizer stage {members[-1].getName()}")
            roots = {clock_root(inst.findITerm("CLK").getNet()) for inst in members}
            check(roots == {clock}, f"chains: chain {index} holds flops of {sorted(map(str, roots))}, not only {clock}")
    missing = len(scan_flops) - len(chained)
    check(missing == 0, f"chains: {missing} scan flops are on no chain")
    smp = [lengths[i] for i in SCAN_CHAINS["clk_smp"] if i in lengths]
    if smp:
        check(max(smp) - min(smp) <= len(smp), f"chains: clk_smp chains are {min(smp)} to {max(smp)} flops long")
    notes.append(f"scan: {len(scan_flops)} scan flops, chains of " + ", ".join(f"{lengths.get(i, 0)}" for i in range(8)))


def check_flow_settings(config):
    found = settings(config)
    for key, wanted in FLOW_SETTINGS.items():
        check(found.get(key) == wanted, f"flow settings: {key} is {found.get(key)}, not {wanted}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed mrx_core and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--floorplan", type=Path, required=True, help="floorplan.json from flow/floorplan.py")
    parser.add_argument("--config", type=Path, required=True, help="the flow's config.mk")
    parser.add_argument("--legalized", action="store_true", help="hold every cell to the macro halos")
    arguments = parser.parse_args()

    for path in (arguments.odb, arguments.floorplan, arguments.config):
        if not path.is_file():
            print(f"FAIL {path}: missing")
            sys.exit(1)
    layout = json.loads(arguments.floorplan.read_text())
    database = odb.dbDatabase.create()
    odb.read_db(database, str(arguments.odb))
    block = database.getChip().getBlock()

    core = check_outline(block, layout)
    check_macros(block, layout, core, arguments.legalized)
    check_lo_registers(block, layout, core)
    check_pins(block, layout)
    check_scan(block)
    check_flow_settings(arguments.config)

    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} floorplan and scan of {arguments.odb.name}: {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
