"""Utilization of each level from its final database (run in openroad -python)."""

import argparse
import os
import sys

import odb

LEVELS = ("tds_band", "urbania_tds")

# Starting utilization of a level with a target, in percent, and the
# distance in points that the floorplan check also allows
START_TARGETS = {"tds_band": 52.0}
START_TOLERANCE = 1.5


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", default=list(LEVELS))
    parser.add_argument("--database", action="append", default=[], metavar="LEVEL=PATH",
                        help="final database of a level, build/LEVEL/eco.odb (the ECO stage's result) by default")
    parser.add_argument("--floorplan", action="append", default=[], metavar="LEVEL=PATH",
                        help="floorplan database for the starting figure, build/LEVEL/floorplan.odb by default")
    parser.add_argument("--output", default="build/own_checks/utilization/summary.txt")
    return parser.parse_args()


def paths(pairs, default):
    chosen = {level: default.format(level=level) for level in LEVELS}
    for pair in pairs:
        level, _, path = pair.partition("=")
        chosen[level] = path
    return chosen


def load(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise RuntimeError(f"missing database {path}")
    # OpenROAD aborts on a damaged file rather than raise, so the path is
    # named first and the exit status carries the failure.
    print(f"reading {path}", flush=True)
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        raise RuntimeError(f"cannot read {path}: {error}") from error
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None or not block.getInsts():
        raise RuntimeError(f"cannot read {path}: no block or no instances")
    return block


def kind(master):
    name = master.getName()
    kind_of_master = master.getType()
    if master.isBlock():
        return "macro"
    if name.startswith("sg13g2_fill_"):
        return "fill"
    if name.startswith("sg13g2_decap_"):
        return "decap"
    if kind_of_master == "CORE_ANTENNACELL":
        return "antenna"
    if kind_of_master in ("CORE_TIEHIGH", "CORE_TIELOW") or name.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie"
    if kind_of_master == "CORE_WELLTAP" or kind_of_master.startswith("ENDCAP"):
        return "tap"
    return "logic"


def areas(block):
    """Core area and the area of each kind of instance, in um2."""
    scale = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    found = {"core": core.dx() * core.dy() / scale}
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        group = kind(master)
        if group == "macro":
            # only the part of a macro that lies on the core takes from it
            box = inst.getBBox()
            width = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
            height = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
            area = max(width, 0) * max(height, 0) / scale
        else:
            area = master.getWidth() * master.getHeight() / scale
        found[group] = found.get(group, 0.0) + area
        counts[group] = counts.get(group, 0) + 1
    return found, counts


def table(level, path, found, counts, start):
    cells = sum(found.get(group, 0.0) for group in ("logic", "tie", "antenna", "tap"))
    free = found["core"] - found.get("macro", 0.0)
    rows = [
        ("core area", found["core"], ""),
        ("macro area", found.get("macro", 0.0), counts.get("macro", 0)),
        ("core area less macros", free, ""),
        ("logic cells", found.get("logic", 0.0), counts.get("logic", 0)),
        ("tie cells", found.get("tie", 0.0), counts.get("tie", 0)),
        ("antenna diodes", found.get("antenna", 0.0), counts.get("antenna", 0)),
        ("tap cells", found.get("tap", 0.0), counts.get("tap", 0)),
        ("standard cells counted", cells, ""),
        ("decap cells, not counted", found.get("decap", 0.0), counts.get("decap", 0)),
        ("fill cells, not counted", found.get("fill", 0.0), counts.get("fill", 0)),
    ]
    lines = [f"{level}: {path}", f"  {'item':<28} {'area (um2)':>14} {'instances':>10}"]
    lines += [f"  {name:<28} {area:>14,.1f} {count:>10}" for name, area, count in rows]
    if free <= 0:
        raise RuntimeError(f"{level}: the macros cover the whole core")
    lines.append(f"  {'utilization':<28} {100 * cells / free:>13.1f}%   standard cells over core less macros")
    lines.append(f"  {'cells and macros over core':<28} {100 * (cells + found.get('macro', 0.0)) / found['core']:>13.1f}%"
                 "   the plan's definition, on this database")
    lines.append(f"  {'starting utilization':<28} {start}")
    return "\n".join(lines)


def starting(path):
    """The plan's starting figure: synthesized cells and macros over the core, before scan, tree and repair."""
    try:
        found, _ = areas(load(path))
    except RuntimeError as error:
        return None, f"not computed ({error})"
    used = sum(area for group, area in found.items() if group not in ("core", "fill", "decap"))
    figure = 100 * used / found["core"]
    return figure, f"{figure:.1f}% from {path}"


def main():
    arguments = parse_arguments()
    databases = paths(arguments.database, "build/{level}/eco.odb")
    floorplans = paths(arguments.floorplan, "build/{level}/floorplan.odb")
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    tables = []
    failures = []
    for level in arguments.levels:
        if level not in LEVELS:
            failures.append(f"unknown level {level}")
            continue
        try:
            found, counts = areas(load(databases[level]))
            start, start_text = starting(floorplans[level])
            tables.append(table(level, databases[level], found, counts, start_text))
        except RuntimeError as error:
            failures.append(f"{level}: {error}")
            continue
        target = START_TARGETS.get(level)
        if target is None:
            continue
        if start is None:
            failures.append(f"{level}: starting utilization {start_text}")
        elif abs(start - target) > START_TOLERANCE:
            failures.append(f"{level}: starting utilization {start_text}, "
                            f"target {target:.0f}% within {START_TOLERANCE} points")
    report = "\n\n".join(tables + [f"FAIL {failure}" for failure in failures])
    print(report)
    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as output:
        output.write("# Generated by scripts/utilization.py\n" + report + "\n")
    if failures:
        sys.exit(1)
    print(f"PASS utilization of {', '.join(arguments.levels)} read from the final databases")


main()
