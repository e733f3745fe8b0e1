"""Holds a placed level and the flow's settings to the floorplan and scan targets.

Run inside OpenROAD from the repository root:
    openroad -no_init -exit -python scripts/check_floorplan.py LEVEL [--stage STAGE] [--flip-memory]
        [--swap-pins] [--chains REPORT]
--stage names the database to hold (place by default, global_place in CI).
--flip-memory turns one macro over before the checks, which must then fail.
--swap-pins swaps two pins of one edge before the checks, which must then fail.
--chains reads the top's chain lengths from another scan report than the scan stage's.
"""

import csv
import re
import sys
import tomllib

import odb

SCAN_READY_FLOPS = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
EDGE_SIDES = {"west": "left", "east": "right", "north": "top", "south": "bottom"}
PIN_ORDER_HEADER = ["order", "pin", "bus", "bit", "layer", "position_um"]


def read_settings(level):
    """The flow's plain 'set NAME VALUE' lines of flow/LEVEL/setup.tcl."""
    settings = {}
    with open(f"flow/{level}/setup.tcl") as setup:
        for line in setup:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2).strip("{}")
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


class Check:
    def __init__(self, level):
        self.level = level
        self.failures = []

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


def area_um2(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def utilization(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = sum(area_um2(block, inst) for inst in block.getInsts())
    return used / core_area


def pin_edge(block, bterm):
    """The die edge that a pin touches, and its box."""
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            edges = []
            if box.yMin() == die.yMin():
                edges.append("bottom")
            if box.yMax() == die.yMax():
                edges.append("top")
            if box.xMin() == die.xMin():
                edges.append("left")
            if box.xMax() == die.xMax():
                edges.append("right")
            return (edges[0] if edges else None), box
    return None, None


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def check_halos(check, block, halo, what):
    """No standard cell may sit within the halo around a macro."""
    intruders = 0
    keep_outs = []
    for inst in macros(block):
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        keep_outs.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    for inst in cells(block):
        if inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        a0, b0, a1, b1 = box_um(block, inst.getBBox())
        for x0, y0, x1, y1 in keep_outs:
            if a0 < x1 and x0 < a1 and b0 < y1 and y0 < b1:
                intruders += 1
                break
    check.expect(intruders == 0, f"no cell within the {halo:g} um halo of the {what} ({intruders} found)")


def check_scan(check, block, chains):
    flops = {}
    for inst in cells(block):
        name = inst.getMaster().getName()
        if re.match(r"sg13g2_(s?df|dl[lh])", name):
            flops[name] = flops.get(name, 0) + 1
    scan_ready = set(SCAN_READY_FLOPS) | set(SCAN_READY_FLOPS.values())
    check.expect(flops and set(flops) <= scan_ready,
                 f"every flop is a scan flop or has a scan twin ({flops})")
    for direction in ("in", "out"):
        ports = [b for b in block.getBTerms() if b.getName().startswith(f"test_scan_{direction}[")]
        check.expect(len(ports) == chains, f"{len(ports)} test_scan_{direction} ports for {chains} chains")


def check_layers(check, block, settings, limits):
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    check.expect(settings["signal_layers"].split("-")[-1] == top,
                 f"signal routing ends on {settings['signal_layers'].split('-')[-1]}, the limit is {top}")
    highest = LAYER_ORDER.index(top)
    too_high = [b.getName() for b in signal_bterms(block)
                if pin_layer(b) is None or LAYER_ORDER.index(pin_layer(b)) > highest]
    check.expect(not too_high, f"every signal pin at or below {top} ({len(too_high)} above)")
    supply_layers = set()
    for net in (block.findNet("VDD"), block.findNet("VSS")):
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
    check.expect(supply in supply_layers and
                 all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(supply) for layer in supply_layers),
                 f"supply grid tops out on {supply} ({sorted(supply_layers)})")


def pin_layer(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer().getName()
    return None


def free_columns(block, width, layer="TopMetal1"):
    """Intervals across the block that no supply shape of the layer covers."""
    die = box_um(block, block.getDieArea())
    taken = []
    for net in ("VDD", "VSS"):
        for swire in block.findNet(net).getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == layer:
                    x0, _, x1, _ = box_um(block, box)
                    taken.append((x0, x1))
    taken.sort()
    gaps = []
    cursor = die[0]
    for x0, x1 in taken:
        if x0 > cursor:
            gaps.append((cursor, x0))
        cursor = max(cursor, x1)
    if die[2] > cursor:
        gaps.append((cursor, die[2]))
    return gaps


def check_partition(check, block, settings, limits, floorplan_block):
    # utilization
    start = utilization(floorplan_block)
    check.expect(abs(start - settings["core_utilization"]) <= 0.015,
                 f"starting utilization {100 * start:.1f}% (target {100 * settings['core_utilization']:.0f}%)")
    print(f"      placed utilization {100 * utilization(block):.1f}%")
    core = block.getCoreArea()
    aspect = core.dy() / core.dx()
    check.expect(abs(aspect - settings["core_aspect"]) <= 0.05, f"core height over width {aspect:.3f}")

    # memories: a 2x2 block at the west end, rows facing the channel
    memories = macros(block)
    check.expect(len(memories) == 4, f"{len(memories)} line memories")
    core_x0, core_y0, core_x1, core_y1 = box_um(block, core)
    middle = (core_y0 + core_y1) / 2
    halo = settings["memory_halo"]
    for inst in memories:
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        upper = (y0 + y1) / 2 > middle
        expected = "R0" if upper else "MX"
        check.expect(inst.getOrient() == expected,
                     f"{inst.getName()} is {inst.getOrient()}, its pins face the channel only as {expected}")
        check.expect(x0 - core_x0 < (core_x1 - core_x0) / 2, f"{inst.getName()} lies in the west half")
    lower = [box_um(block, m.getBBox()) for m in memories if m.getOrient() == "MX"]
    upper = [box_um(block, m.getBBox()) for m in memories if m.getOrient() == "R0"]
    if lower and upper:
        channel = min(b[1] for b in upper) - max(b[3] for b in lower)
        print(f"      read channel {channel:.1f} um")
        check.expect(channel >= 200.0, f"read channel of {channel:.1f} um holds the capture flops and lanes")
    check_halos(check, block, halo, "memories")
    memory_east = max(box_um(block, m.getBBox())[2] for m in memories)

    # pins
    wrong = []
    for bterm in signal_bterms(block):
        edge, box = pin_edge(block, bterm)
        x = microns(block, (box.xMin() + box.xMax()) / 2) if box else None
        if edge != settings["pin_edge"] or x < memory_east + halo or pin_layer(bterm) != settings["pin_layer"]:
            wrong.append(bterm.getName())
    check.expect(not wrong, f"every pin on the {settings['pin_edge']} edge east of the memories on "
                 f"{settings['pin_layer']} ({len(wrong)} not: {wrong[:4]})")

    # TopMetal1 left free for the top level's straps, per net
    width = microns(block, block.getDieArea().dx())
    gaps = free_columns(block, settings["tm1_free_width"])
    need = 2 * settings["tm1_free_width"] + 2 * settings["tm1_strap_spacing"]
    usable = sum(settings["tm1_free_width"] for g0, g1 in gaps if g1 - g0 >= need)
    check.expect(usable >= 0.10 * width,
                 f"TopMetal1 columns free for the top: {usable:.0f} um per net, {100 * usable / width:.1f}% of the width")

    check_scan(check, block, 4)
    check_layers(check, block, settings, limits)


def check_top(check, block, settings, limits, floorplan_block, chain_report):
    start = utilization(floorplan_block)
    print(f"      starting utilization {100 * start:.1f}%, placed {100 * utilization(block):.1f}%")
    die_x0, die_y0, die_x1, die_y1 = box_um(block, block.getDieArea())
    width = die_x1 - die_x0

    # partitions by band: west for 0 and 1, north for even bands, pins to the spine
    partitions = [m for m in macros(block) if m.getMaster().getName() == "tds_band"]
    check.expect(len(partitions) == 4, f"{len(partitions)} partitions")
    spine = None
    for inst in partitions:
        band = int(re.search(r"(\d+)$", inst.getName()).group(1))
        expected = ["R0", "MX", "MY", "R180"][2 * (band >= 2) + band % 2]
        check.expect(inst.getOrient() == expected,
                     f"{inst.getName()} is {inst.getOrient()} (band {band} needs {expected})")
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        west = (x0 + x1) / 2 < (die_x0 + die_x1) / 2
        north = (y0 + y1) / 2 > (die_y0 + die_y1) / 2
        check.expect(west == (band < 2) and north == (band % 2 == 0),
                     f"{inst.getName()} sits {'north' if north else 'south'}-{'west' if west else 'east'}")
    norths = [box_um(block, p.getBBox()) for p in partitions if box_um(block, p.getBBox())[1] > (die_y0 + die_y1) / 2]
    souths = [box_um(block, p.getBBox()) for p in partitions if box_um(block, p.getBBox())[1] < (die_y0 + die_y1) / 2]
    if norths and souths:
        spine = (max(b[3] for b in souths), min(b[1] for b in norths))
        check.expect(abs(spine[1] - spine[0] - settings["spine_height"]) < 4.0,
                     f"spine of {spine[1] - spine[0]:.1f} um")
        wests = sorted(norths)
        channel = wests[1][0] - wests[0][2]
        check.expect(abs(channel - settings["channel_width"]) < 1.0, f"channel of {channel:.1f} um")
        check.expect(abs(wests[0][0] - die_x0 - settings["west_margin"]) < 1.0,
                     f"west margin of {wests[0][0] - die_x0:.1f} um")
    logs = [m for m in macros(block) if m.getMaster().getName() != "tds_band"]
    check.expect(len(logs) == 2, f"{len(logs)} position logs")
    for inst in logs:
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        inside = spine is not None and spine[0] <= y0 and y1 <= spine[1]
        check.expect(inside and x0 < die_x0 + settings["west_margin"] + 1.0,
                     f"{inst.getName()} sits at the spine's west end")
    check_halos(check, block, settings["partition_halo"], "partitions and logs")

    # pins by interface
    channel_x = wests[0][2] if norths else 0.0
    rules = [
        ("sen", "left", lambda x, y, layer: spine[0] <= y <= spine[1] and layer in ("Metal3", "Metal5")),
        ("out_", "right", lambda x, y, layer: spine[0] <= y <= spine[1]),
        ("pos_", "top", lambda x, y, layer: x <= die_x0 + settings["north_pin_span"]),
        ("reg_", "top", lambda x, y, layer: x <= die_x0 + settings["north_pin_span"]),
        ("test_", "bottom", lambda x, y, layer: channel_x <= x <= channel_x + settings["channel_width"]),
        ("clk", "bottom", lambda x, y, layer: channel_x <= x <= channel_x + settings["channel_width"]),
        ("rst_n", "bottom", lambda x, y, layer: channel_x <= x <= channel_x + settings["channel_width"]),
    ]
    for prefix, side, place in rules:
        wrong = []
        ports = [b for b in signal_bterms(block)
                 if b.getName().startswith(prefix) and (prefix not in ("clk", "rst_n") or b.getName() == prefix)]
        for bterm in ports:
            edge, box = pin_edge(block, bterm)
            if box is None:
                wrong.append(bterm.getName())
                continue
            x = microns(block, (box.xMin() + box.xMax()) / 2)
            y = microns(block, (box.yMin() + box.yMax()) / 2)
            if edge != side or spine is None or not place(x, y, pin_layer(bterm)):
                wrong.append(bterm.getName())
        check.expect(ports and not wrong, f"{len(ports)} {prefix}* pins on the {side} edge where planned "
                     f"({len(wrong)} not: {wrong[:4]})")

    # supply taps: TopMetal2 pins, three south and two north per net
    for net in ("VDD", "VSS"):
        taps = {"bottom": [], "top": []}
        for bterm in block.findNet(net).getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    x = microns(block, (box.xMin() + box.xMax()) / 2)
                    layer = box.getTechLayer().getName()
                    if box.yMin() == block.getDieArea().yMin() and layer == "TopMetal2":
                        taps["bottom"].append(x)
                    elif box.yMax() == block.getDieArea().yMax() and layer == "TopMetal2":
                        taps["top"].append(x)
        # A pair may sit up to half a strap pitch from its nominal place, where
        # the grid leaves its TopMetal1 stub clear.
        wanted = {"bottom": [width / 6, width / 2, 5 * width / 6], "top": [width / 4, 3 * width / 4]}
        for side, places in wanted.items():
            reach = settings["tm1_strap_pitch"] / 2 + settings["tap_width"]
            near = all(any(abs(x - place) <= reach for x in taps[side]) for place in places)
            check.expect(len(taps[side]) == len(places) and near,
                         f"{net} taps on the {side} edge at {[round(x) for x in sorted(taps[side])]}")

    check_scan(check, block, 20)
    check_chain_balance(check, chain_report)
    check_layers(check, block, settings, limits)


def read_pin_order(path):
    """Pin, layer and position of each row of a list that scripts/pin_order.py wrote."""
    with open(path, newline="") as listing:
        rows = list(csv.reader(listing))
    if not rows or rows[0] != PIN_ORDER_HEADER:
        raise ValueError(f"header is not {','.join(PIN_ORDER_HEADER)}")
    entries = []
    for order, row in enumerate(rows[1:]):
        if (len(row) != len(PIN_ORDER_HEADER) or row[0] != str(order) or not row[1]
                or row[4] not in LAYER_ORDER):
            raise ValueError(f"row {order + 2} is malformed: {row}")
        position = float(row[5])
        if entries and position < entries[-1][2]:
            raise ValueError(f"row {order + 2} lies before the row above it")
        entries.append((row[1], row[4], position))
    return entries


def edge_pins(block):
    """Signal pins of each edge in order along it (west and east from south), and those on no edge."""
    die = block.getDieArea()
    pins = {edge: [] for edge in EDGE_SIDES}
    off_edge = []
    for bterm in signal_bterms(block):
        side, box = pin_edge(block, bterm)
        if side is None:
            off_edge.append(bterm.getName())
            continue
        edge = next(edge for edge, name in EDGE_SIDES.items() if name == side)
        if side in ("left", "right"):
            along = microns(block, (box.yMin() + box.yMax()) / 2 - die.yMin())
        else:
            along = microns(block, (box.xMin() + box.xMax()) / 2 - die.xMin())
        pins[edge].append((along, bterm.getName(), pin_layer(bterm), bterm))
    for entries in pins.values():
        entries.sort(key=lambda entry: entry[:2])
    return pins, off_edge


def check_pin_order(check, block, level):
    # Positions are reported but not held, because they move with the die
    # size and the spine and the neighbours take them from the LEF. The order
    # and layers are what their wiring follows.
    pins, off_edge = edge_pins(block)
    check.expect(not off_edge, f"every signal pin on a die edge ({len(off_edge)} not: {off_edge[:4]})")
    for edge, side in EDGE_SIDES.items():
        path = f"doc/pin_order/{level}_pins_{edge}.csv"
        what = f"{edge} ({side}) edge pins in the order and on the layers of {path}"
        try:
            listed = read_pin_order(path)
        except (OSError, ValueError) as error:
            check.expect(False, f"{what} (list unreadable: {error})")
            continue
        found = [(name, layer) for _, name, layer, _ in pins[edge]]
        differ = [order for order in range(max(len(found), len(listed)))
                  if order >= len(found) or order >= len(listed) or found[order] != listed[order][:2]]
        positions = {name: along for along, name, _, _ in pins[edge]}
        shifts = [abs(positions[name] - position) for name, _, position in listed if name in positions]
        if not differ:
            check.expect(True, f"{what} ({len(found)} pins, positions within "
                         f"{max(shifts, default=0.0):.3f} um of the list)")
            continue
        first = differ[0]
        seen = " on ".join(found[first]) if first < len(found) else "nothing"
        wanted = " on ".join(listed[first][:2]) if first < len(listed) else "nothing"
        check.expect(False, f"{what} ({len(found)} found, {len(listed)} listed, {len(differ)} differ, "
                     f"first at {first}: {seen} where the list has {wanted})")


def swap_pins(block):
    """Swaps two pins of one layer in the middle of the fullest edge."""
    pins, _ = edge_pins(block)
    edge = max(pins, key=lambda name: len(pins[name]))
    entries = pins[edge]
    first = entries[len(entries) // 2]
    second = next(entry for entry in entries[len(entries) // 2 + 1:]
                  if entry[2] == first[2] and entry[0] != first[0])
    shapes = []
    for entry in (first, second):
        bpin = list(entry[3].getBPins())[0]
        box = list(bpin.getBoxes())[0]
        shapes.append((bpin, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for (bpin, *_), (_, layer, x0, y0, x1, y1) in zip(shapes, reversed(shapes)):
        bterm = bpin.getBTerm()
        status = bpin.getPlacementStatus()
        odb.dbBPin.destroy(bpin)
        moved = odb.dbBPin.create(bterm)
        odb.dbBox.create(moved, layer, x0, y0, x1, y1)
        moved.setPlacementStatus(status)
    print(f"      swapped {first[1]} and {second[1]} on the {edge} edge")


def chain_lengths(path):
    """Flops per chain in a scan stage's report, a partition's flops counted where a chain passes it."""
    partition = {}
    with open("build/tds_band/reports/scan_chains.txt") as report:
        for line in report:
            chain, _ = line.split()
            partition[int(chain)] = partition.get(int(chain), 0) + 1
    lengths = {}
    with open(path) as report:
        for line in report:
            chain, name = line.split()
            through = re.search(r"/test_scan_out\[(\d+)\]$", name)
            count = partition[int(through.group(1))] if through else 1
            lengths[int(chain)] = lengths.get(int(chain), 0) + count
    return lengths


def check_chain_balance(check, path):
    # chains 0 to 18 shift on clk, chain 19 on pos_clk
    try:
        lengths = chain_lengths(path)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        check.expect(False, f"scan chain lengths readable from {path} ({error})")
        return
    core = [lengths.get(chain, 0) for chain in range(19)]
    mean = sum(core) / len(core)
    check.expect(max(core) <= 1.1 * mean and min(core) >= 0.9 * mean,
                 f"clk chains within 10% of their mean of {mean:.0f} flops "
                 f"({min(core)} to {max(core)}; from {path})")


def main():
    level = sys.argv[1]
    flip = "--flip-memory" in sys.argv[2:]
    swap = "--swap-pins" in sys.argv[2:]
    settings = read_settings(level)
    with open(f"signoff/{level}.limits.toml", "rb") as limits_file:
        limits = tomllib.load(limits_file)
    stage = sys.argv[sys.argv.index("--stage") + 1] if "--stage" in sys.argv else "place"
    block = load(f"build/{level}/{stage}.odb")
    floorplan_block = load(f"build/{level}/floorplan.odb")
    if flip:
        victim = sorted(macros(block), key=lambda inst: inst.getName())[0]
        status = victim.getPlacementStatus()
        victim.setPlacementStatus("PLACED")
        victim.setOrient("MY" if victim.getOrient() in ("R0", "MX") else "R0")
        victim.setPlacementStatus(status)
        print(f"      turned {victim.getName()} over to {victim.getOrient()}")
    if swap:
        swap_pins(block)
    check = Check(level)
    if level == "tds_band":
        check_partition(check, block, settings, limits, floorplan_block)
    else:
        chain_report = (sys.argv[sys.argv.index("--chains") + 1] if "--chains" in sys.argv
                        else "build/urbania_tds/reports/scan_chains.txt")
        check_top(check, block, settings, limits, floorplan_block, chain_report)
    check_pin_order(check, block, level)
    print(f"{level}: {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


main()
