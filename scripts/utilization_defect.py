"""Copy of a floorplan database with the core cut short at its east end (run in openroad -python)."""

import argparse
import os
import sys

import odb


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="floorplan database to copy")
    parser.add_argument("--output", required=True, help="database to write")
    parser.add_argument("--keep", type=float, default=0.8, help="share of the core width kept")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    if not os.path.isfile(arguments.floorplan) or os.path.getsize(arguments.floorplan) == 0:
        sys.exit(f"FAIL missing floorplan {arguments.floorplan}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.floorplan)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    # cut the core on a site boundary, east of every macro
    rows = list(block.getRows())
    site_width = rows[0].getSite().getWidth()
    sites = int(core.dx() * arguments.keep) // site_width
    east = core.xMin() + sites * site_width
    macro_east = max((inst.getBBox().xMax() for inst in block.getInsts() if inst.getMaster().isBlock()),
                     default=core.xMin())
    if east <= macro_east:
        sys.exit(f"FAIL a core of {arguments.keep:.0%} of its width would cut the memories")
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), east, core.yMax()))

    # rows end at the new edge
    for row in rows:
        x, y = row.getOrigin()
        kept = (east - x) // site_width
        if kept >= row.getSiteCount():
            continue
        name, site, orient, direction, spacing = (row.getName(), row.getSite(), row.getOrient(),
                                                  row.getDirection(), row.getSpacing())
        odb.dbRow_destroy(row)
        if kept > 0:
            odb.dbRow_create(block, name, site, x, y, orient, direction, kept, spacing)

    # expected figure: synthesized cells and macros over the core
    new_core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("sg13g2_fill_", "sg13g2_decap_")):
            continue
        used += master.getWidth() * master.getHeight()
    figure = 100 * used / (new_core.dx() * new_core.dy())

    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    odb.write_db(database, arguments.output)
    print(f"defect core {core.dx() / scale:.2f} um cut to {new_core.dx() / scale:.2f} um wide in {arguments.output}")
    print(f"defect starting utilization {figure:.1f}%")


main()
