"""Nets over the antenna allowance in a report of the kit's stricter antenna deck, named from the level's DEF."""

import argparse
import math
import re
import sys
import xml.etree.ElementTree as ElementTree

# Layers of the cumulative ratios, bottom up, as the deck names its properties
METALS = [("Metal1", "m1_ratio"), ("Metal2", "m2_ratio"), ("Metal3", "m3_ratio"), ("Metal4", "m4_ratio"),
          ("Metal5", "m5_ratio"), ("TopMetal1", "tm1_ratio"), ("TopMetal2", "tm2_ratio")]
VIAS = [("Via1", "v1_ratio"), ("Via2", "v2_ratio"), ("Via3", "v3_ratio"), ("Via4", "v4_ratio"),
        ("TopVia1", "tv1_ratio"), ("TopVia2", "tv2_ratio")]
ORIENTATIONS = ("N", "S", "FN", "FS")

# Signal wire widths in um, to weigh a net's routed length on each layer
WIDTHS = {"Metal1": 0.16, "Metal2": 0.2, "Metal3": 0.2, "Metal4": 0.2, "Metal5": 0.2,
          "TopMetal1": 1.64, "TopMetal2": 2.0}


class Unreadable(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("lyrdb", help="report of the stricter antenna deck")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level the GDS was made from")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros (repeat)")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="DEF of a hardened block that the level carries by reference")
    parser.add_argument("--allowance", type=float, default=220.0,
                        help="largest cumulative metal ratio that may stand")
    return parser.parse_args()


def read_lefs(paths):
    """Size and pins of every macro: direction, shapes, and the gate and metal areas behind each pin."""
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}") from error
        macro = pin = layer = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "boxes": [], "gate": 0.0, "metal": {}}
                macro["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "ANTENNAGATEAREA":
                pin["gate"] = max(pin["gate"], float(words[1]))
            elif pin is not None and words[0] == "ANTENNAPARTIALMETALAREA" and len(words) > 3:
                pin["metal"][words[3]] = pin["metal"].get(words[3], 0.0) + float(words[1])
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["boxes"].append((layer, *(float(word) for word in words[1:5])))
    return macros


def read_def(path):
    """Components with their placement, each component pin's net, and each net's pins and routed area."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}") from error
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "components": {}, "nets": {}}

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: unparsed component {statement.strip()[:80]}")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            design["components"][words[1]] = (words[2], int(place.group(1)) / scale,
                                              int(place.group(2)) / scale, place.group(3))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path} has no NETS")
    design["wires"] = {}
    design["members"] = {}
    for statement in re.split(r";\s*\n", section.group(1)):
        head = statement.split("+", 1)[0]
        words = head.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: unparsed net {statement.strip()[:80]}")
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["members"][words[1]] = members
        for component, pin in members:
            design["nets"][(component, pin)] = words[1]
        areas = design["wires"].setdefault(words[1], {})
        segments = re.findall(r"(\w+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)", statement)
        for layer, x0, y0, x1, y1 in segments:
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            length = (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / scale
            areas[layer] = areas.get(layer, 0.0) + length * WIDTHS.get(layer, 0.2)
    return design


def to_local(placement, size, x, y):
    _, origin_x, origin_y, orientation = placement
    width, height = size
    if orientation not in ORIENTATIONS:
        raise Unreadable(f"orientation {orientation} is not handled")
    local_x = x - origin_x if orientation in ("N", "FS") else origin_x + width - x
    local_y = y - origin_y if orientation in ("N", "FN") else origin_y + height - y
    return local_x, local_y


def to_global(placement, size, x, y):
    _, origin_x, origin_y, orientation = placement
    width, height = size
    global_x = origin_x + x if orientation in ("N", "FS") else origin_x + width - x
    global_y = origin_y + y if orientation in ("N", "FN") else origin_y + height - y
    return global_x, global_y


class Level:
    """A DEF with a grid of its component boxes, for finding the cell under a point."""

    def __init__(self, design, macros, blocks):
        self.design = design
        self.macros = macros
        self.blocks = blocks
        self.grid = {}
        for name, placement in design["components"].items():
            master = placement[0]
            size = self.size(master)
            x0, y0 = placement[1], placement[2]
            for column in range(int(x0 // 20), int((x0 + size[0]) // 20) + 1):
                for row in range(int(y0 // 20), int((y0 + size[1]) // 20) + 1):
                    self.grid.setdefault((column, row), []).append(name)

    def size(self, master):
        if master in self.blocks:
            die = self.blocks[master].design["die"]
            return die[2] - die[0], die[3] - die[1]
        if master not in self.macros or self.macros[master]["size"] is None:
            raise Unreadable(f"no LEF size for {master}")
        return self.macros[master]["size"]

    def find(self, x, y, profile):
        """Hierarchical name, master, pin and net of the gate at a point."""
        for name in self.grid.get((int(x // 20), int(y // 20)), []):
            placement = self.design["components"][name]
            master = placement[0]
            size = self.size(master)
            if not (placement[1] <= x <= placement[1] + size[0] and placement[2] <= y <= placement[2] + size[1]):
                continue
            local_x, local_y = to_local(placement, size, x, y)
            if master in self.blocks:
                die = self.blocks[master].design["die"]
                inner = self.blocks[master].find(local_x + die[0], local_y + die[1], profile)
                if inner is None:
                    return None
                candidates = {f"{name}/{net}": pick for net, pick in inner.get("candidates", {}).items()}
                return {**inner, "instance": f"{name}/{inner['instance']}", "net": f"{name}/{inner['net']}",
                        "block": name, "inner_net": inner["net"], "candidates": candidates}
            gate = self.pin_of(name, placement, size, x, profile)
            return {"instance": name, "master": master, "block": None, "inner_net": gate["net"], **gate}
        return None

    def pin_of(self, name, placement, size, x, profile):
        """The input pin nearest the gate across the cell, by its Metal1 (poly runs upright here).

        A memory's input stages stand above their pins, but several pins share a column. Its
        candidates are the pins within 5 um. We estimate each candidate net's ratio on the marker's
        highest layer from the net's wires and pins there, and keep those within 2% of the best
        match. Gates that share a routed layer's ratio settle what is left, in main().
        """
        pins = self.macros[placement[0]]["pins"]
        cell = any(box[0] == "Metal1" for pin in pins.values() for box in pin["boxes"]
                   if pin["use"] == "SIGNAL")
        distances = []
        for pin_name, pin in pins.items():
            if pin["direction"] != "INPUT" or pin["use"] not in ("SIGNAL", "CLOCK") or not pin["boxes"]:
                continue
            if (name, pin_name) not in self.design["nets"]:
                continue
            distance = math.inf
            for layer, x0, y0, x1, y1 in pin["boxes"]:
                if cell and layer != "Metal1":
                    continue
                left, _ = to_global(placement, size, x0, y0)
                right, _ = to_global(placement, size, x1, y1)
                left, right = min(left, right), max(left, right)
                distance = min(distance, max(left - x, x - right, 0.0))
            distances.append((distance, pin_name))
        if not distances:
            return {"pin": "?", "net": "?", "ambiguous": True}
        distances.sort()
        if cell:
            pin_name = distances[0][1]
            return {"pin": pin_name, "net": self.design["nets"][(name, pin_name)], "ambiguous": False}

        candidates = [pin_name for distance, pin_name in distances if distance <= 5.0] or [distances[0][1]]
        # highest layer with a ratio
        top = max((index for index, (_, key) in enumerate(METALS) if profile.get(key, 0.0) > 0), default=None)
        if top is None:
            return {"pin": " or ".join(sorted(candidates)), "net": " or ".join(
                sorted(self.design["nets"][(name, pin)] for pin in candidates)), "ambiguous": len(candidates) > 1}
        layer, key = METALS[top]
        errors = {}
        for pin_name in candidates:
            estimate = self.estimate(self.design["nets"][(name, pin_name)], layer)
            errors[pin_name] = abs(estimate - profile[key]) / profile[key]
        best = min(errors.values())
        kept = sorted(pin_name for pin_name, error in errors.items() if error <= best + 0.02)
        return {"pin": " or ".join(kept), "net": " or ".join(self.design["nets"][(name, pin)] for pin in kept),
                "ambiguous": len(kept) > 1,
                "candidates": {self.design["nets"][(name, pin)]: (pin, error) for pin, error in errors.items()}}

    def estimate(self, net, layer):
        """A net's metal area on one layer over its gate area: the routed wires, and the metal and
        gates that the LEFs give behind each of its pins."""
        metal = self.design["wires"].get(net, {}).get(layer, 0.0)
        gate = 0.0
        for component, pin_name in self.design["members"].get(net, []):
            placement = self.design["components"].get(component)
            pin = self.macros.get(placement[0], {}).get("pins", {}).get(pin_name) if placement else None
            if pin:
                metal += pin["metal"].get(layer, 0.0)
                gate += pin["gate"]
        return metal / gate if gate else 0.0


def read_lyrdb(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read {path}: {error}") from error
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        limit = re.search(r"[=:] *([\d.]+)\.?$", category.findtext("description") or "")
        if name and limit:
            limits[name] = float(limit.group(1).rstrip("."))
    items = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            found = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if found:
                values[found.group(1)] = float(found.group(2))
            elif text.startswith("polygon: "):
                points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)
                polygon = [(float(x), float(y)) for x, y in points]
            elif text.startswith("box: "):
                x0, y0, x1, y1 = (float(word) for word in re.findall(r"-?[\d.]+", text))
                polygon = [(x0, y0), (x1, y1)]
        if polygon is None:
            raise Unreadable(f"{path}: marker of {rule} without a polygon")
        items.append({"rule": rule, "values": values, "polygon": polygon})
    return limits, items


def cumulative(values, layers, upto):
    total = 0.0
    for layer, key in layers:
        total += values.get(key, 0.0)
        if layer == upto:
            break
    return total


def main():
    arguments = parse_arguments()
    try:
        macros = read_lefs(arguments.lef)
        blocks = {}
        for pair in arguments.block:
            master, _, path = pair.partition("=")
            blocks[master] = Level(read_def(path), macros, {})
        level = Level(read_def(arguments.def_file), macros, blocks)
        limits, items = read_lyrdb(arguments.lyrdb)
    except Unreadable as error:
        print(f"FAIL {error}")
        sys.exit(2)

    print(f"# generated by scripts/antenna_strict.py from {arguments.lyrdb}")
    print("\nmarkers by rule")
    counts = {}
    for item in items:
        counts[item["rule"]] = counts.get(item["rule"], 0) + 1
    for rule in list(limits) + sorted(set(counts) - set(limits)):
        if rule in counts:
            limit = f"limit {limits[rule]:g}" if rule in limits else "no limit read"
            print(f"  {rule:<20} {counts[rule]:>6}   {limit}")
    print(f"  {'all':<20} {len(items):>6}")

    # Each marker is a gate: the cell and input pin under it name its net.
    gates = []
    failures = 0
    for item in items:
        values = item["values"]
        xs = [x for x, _ in item["polygon"]]
        ys = [y for _, y in item["polygon"]]
        x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        gate = level.find(x, y, values)
        if gate is None or gate["pin"] == "?":
            print(f"FAIL no cell or input pin under the gate at ({x:.2f}, {y:.2f})")
            failures += 1
            continue
        gates.append((x, y, values, gate))

    # Gates that share a routed layer's ratio were on one net from that layer on.
    # A memory's gates in such a set take the one candidate net that fits them
    # all best. Ratios under 10 come from the cells' and memories' own metal,
    # which repeats.
    shared = {}
    for index, (_, _, values, _) in enumerate(gates):
        for layer, key in METALS:
            if values.get(key, 0.0) >= 10:
                shared.setdefault((layer, round(values[key], 6)), set()).add(index)
    for (layer, value), members in sorted(shared.items()):
        names = {gates[index][3]["net"] for index in members}
        if len(names) == 1:
            continue
        pools = [gates[index][3].get("candidates") for index in members]
        common = set.intersection(*(set(pool) for pool in pools)) if all(pools) else set()
        if not common:
            print(f"note: gates of {' and '.join(sorted(names))} share the {layer} ratio {value:g}, "
                  "and no one net fits them all")
            continue
        chosen = min(common, key=lambda net: sum(pool[net][1] for pool in pools))
        print(f"note: gates of {' and '.join(sorted(names))} share the {layer} ratio {value:g}; "
              f"{chosen} fits them all")
        for index in members:
            gate = gates[index][3]
            pin = gate["candidates"][chosen][0]
            inner = chosen.split("/", 1)[1] if gate["block"] else chosen
            gates[index] = (*gates[index][:3], {**gate, "net": chosen, "inner_net": inner, "pin": pin,
                                                "ambiguous": False})

    # A net's worst gate gives its ratio.
    nets = {}
    for x, y, values, gate in gates:
        net = nets.setdefault(gate["net"], {"values": values, "gates": {}, "name": gate["net"]})
        if cumulative(values, METALS, "TopMetal2") > cumulative(net["values"], METALS, "TopMetal2"):
            net["values"] = values
        net["gates"][(round(x, 2), round(y, 2))] = (gate, cumulative(values, METALS, "TopMetal2"))

    rows = []
    for net in nets.values():
        values = net["values"]
        metal = cumulative(values, METALS, "TopMetal2")
        via = cumulative(values, VIAS, "TopVia2")
        first = next((layer for layer, _ in METALS if cumulative(values, METALS, layer) > arguments.allowance), None)
        worst = max(METALS, key=lambda pair: values.get(pair[1], 0.0))[0]
        found = [(x, y, gate, ratio) for (x, y), (gate, ratio) in sorted(net["gates"].items())]
        rows.append((metal, via, first, worst, [net["name"]], found, any(g["ambiguous"] for _, _, g, _ in found)))

    rows.sort(key=lambda row: -row[0])
    if rows:
        metal, _, _, worst, names, found, _ = rows[0]
        print(f"\nlargest cumulative metal ratio {metal:.1f} (net {', '.join(names) or '?'}, most of it on {worst})")
    else:
        print("\nno marker")
    print(f"nets with markers: {len(rows)}, over {arguments.allowance:g}: "
          f"{sum(1 for row in rows if row[0] > arguments.allowance)}")

    for metal, _, _, worst, names, found, _ in rows:
        if metal <= arguments.allowance:
            x, y, gate, _ = found[0]
            print(f"  within the allowance: {metal:6.1f} on {', '.join(names)}, gate at ({x:.2f}, {y:.2f}) "
                  f"in {gate['instance']} pin {gate['pin']}, most of it on {worst}")

    over = [row for row in rows if row[0] > arguments.allowance]
    for metal, via, first, worst, names, found, mixed in over:
        print(f"\nnet {', '.join(names) or '?'}  ratio {metal:.1f} (over {arguments.allowance:g} from {first} on, "
              f"most of it on {worst}), via ratio {via:.1f}")
        for x, y, gate, ratio in found:
            print(f"  gate at ({x:.2f}, {y:.2f}) in {gate['instance']} ({gate['master']}) pin {gate['pin']}, "
                  f"ratio {ratio:.1f}")
        if mixed:
            print("  the gate lies inside a memory, behind one of these pins; the marker does not tell which")
    if failures:
        sys.exit(2)
    if over:
        print(f"\nFAIL {len(over)} nets over the antenna allowance of {arguments.allowance:g}")
        sys.exit(1)
    print(f"\nPASS no net over the antenna allowance of {arguments.allowance:g}")


main()
