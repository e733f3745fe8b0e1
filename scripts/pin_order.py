#!/usr/bin/env python3
"""Pin order files of a level from its LEF abstract, one per die edge.

    python3 scripts/pin_order.py LEF OUTDIR

Each file lists the edge's signal pins in order along the edge (west and
east from south to north, north and south from west to east) with the bus,
bit, layer and the pin's centre along the edge in um.
"""

import csv
import os
import re
import sys


def read_lef(path):
    size = None
    pins = []
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "rects": [], "use": "SIGNAL"}
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                pins.append(pin)
                pin = None
    if size is None:
        raise SystemExit(f"FAIL no SIZE in {path}")
    return size, pins


def edge_of(rect, size):
    _, x0, y0, x1, y1 = rect
    width, height = size
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        return None, None
    along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
    return edge, along


def main():
    lef_path, out_dir = sys.argv[1], sys.argv[2]
    size, pins = read_lef(lef_path)
    rows = {edge: [] for edge in ("west", "east", "north", "south")}
    inside = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        edge, along = edge_of(pin["rects"][0], size)
        if edge is None:
            inside.append(pin["name"])
            continue
        match = re.match(r"^(.*)\[(\d+)\]$", pin["name"])
        bus, bit = (match.group(1), match.group(2)) if match else (pin["name"], "")
        rows[edge].append((along, pin["name"], bus, bit, pin["rects"][0][0]))
    if inside:
        raise SystemExit(f"FAIL {len(inside)} pins are not on a die edge, e.g. {inside[:3]}")
    os.makedirs(out_dir, exist_ok=True)
    design = os.path.splitext(os.path.basename(lef_path))[0]
    for edge, entries in rows.items():
        path = os.path.join(out_dir, f"{design}_pins_{edge}.csv")
        with open(path, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["order", "pin", "bus", "bit", "layer", "position_um"])
            for order, (along, name, bus, bit, layer) in enumerate(sorted(entries)):
                writer.writerow([order, name, bus, bit, layer, f"{along:.3f}"])
        print(f"{path}: {len(entries)} pins")


main()
