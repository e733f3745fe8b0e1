"""Geometry of a level's supply grid against the rules that its shapes broke before.

Run inside OpenROAD from the repository root:
    openroad -no_init -exit -python scripts/check_grid_geometry.py LEVEL [--stage STAGE | --db PATH] [--defect]
--stage names the database (floorplan by default), --db gives a path instead.
--defect adds a cut of the grid's top via 1.0 um beside an existing one in
memory, which the check must then find.

Items: the top via's cuts of the supply nets overlap or stand closer than the
kit's spacing (TopVia2 at the top, TV2.a and TV2.b; TopVia1 in the partition);
a signal pin overlaps a supply shape on its layer (a short); supply shapes of
the two nets on the grid's two upper metals stand closer than the layer's
spacing; a supply shape of the top lies on a partition's supply shape of the
other net on those metals (read from the partition's own database).
"""

import sys

import odb

# the top via of each level's grid, with the kit's cut spacing, and the
# metals whose supply shapes of the two nets stand side by side
GRID = {"urbania_tds": ("TopVia2", 1.06, ("TopMetal1", "TopMetal2")),
        "tds_band": ("TopVia1", 0.42, ("Metal5", "TopMetal1"))}
NETS = ("VDD", "VSS")
BIN_UM = 10.0


def via_cuts(box, layer_name):
    """Cut rectangles of a via box on the named cut layer."""
    cuts = []
    tech_via = box.getTechVia()
    block_via = box.getBlockVia()
    x, y = box.getViaXY()
    if tech_via is not None:
        for shape in tech_via.getBoxes():
            if shape.getTechLayer().getName() == layer_name:
                cuts.append((x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax()))
    elif block_via is not None and block_via.hasParams():
        params = block_via.getViaParams()
        if params.getCutLayer().getName() != layer_name:
            return cuts
        columns, rows = params.getNumCutCols(), params.getNumCutRows()
        width, height = params.getXCutSize(), params.getYCutSize()
        x_step = width + params.getXCutSpacing()
        y_step = height + params.getYCutSpacing()
        x0 = x + params.getXOrigin() + params.getXBottomOffset() - (columns * width + (columns - 1) * params.getXCutSpacing()) // 2
        y0 = y + params.getYOrigin() + params.getYBottomOffset() - (rows * height + (rows - 1) * params.getYCutSpacing()) // 2
        for column in range(columns):
            for row in range(rows):
                a = x0 + column * x_step
                b = y0 + row * y_step
                cuts.append((a, b, a + width, b + height))
    elif block_via is not None:
        for shape in block_via.getBoxes():
            if shape.getTechLayer().getName() == layer_name:
                cuts.append((x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax()))
    return cuts


def via_layers(box):
    via = box.getTechVia() or box.getBlockVia()
    layers = set()
    if via is None:
        return layers
    if box.getBlockVia() is not None and box.getBlockVia().hasParams():
        params = box.getBlockVia().getViaParams()
        return {params.getBottomLayer().getName(), params.getTopLayer().getName()}
    for shape in via.getBoxes():
        if shape.getTechLayer().getType() == "ROUTING":
            layers.add(shape.getTechLayer().getName())
    return layers


def gap(a, b):
    """Edge distance between two rectangles, negative if they overlap."""
    dx = max(a[0] - b[2], b[0] - a[2])
    dy = max(a[1] - b[3], b[1] - a[3])
    if dx < 0 and dy < 0:
        return max(dx, dy)
    return max(dx, 0) if dy < 0 else (max(dy, 0) if dx < 0 else (dx * dx + dy * dy) ** 0.5)


class Bins:
    def __init__(self, size):
        self.size = size
        self.cells = {}

    def keys(self, rect):
        for i in range(int(rect[0] // self.size), int(rect[2] // self.size) + 1):
            for j in range(int(rect[1] // self.size), int(rect[3] // self.size) + 1):
                yield i, j

    def add(self, rect, item):
        for key in self.keys(rect):
            self.cells.setdefault(key, []).append((rect, item))

    def near(self, rect):
        seen = set()
        for key in self.keys(rect):
            for entry in self.cells.get(key, []):
                if id(entry) not in seen:
                    seen.add(id(entry))
                    yield entry


def supply_shapes(block):
    """(net, layer, rect, is_via_box) of every supply shape."""
    shapes = []
    for net_name in NETS:
        for swire in block.findNet(net_name).getSWires():
            for box in swire.getWires():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if box.isVia():
                    for layer in via_layers(box):
                        shapes.append((net_name, layer, rect, box))
                else:
                    shapes.append((net_name, box.getTechLayer().getName(), rect, None))
    return shapes


def main():
    level = sys.argv[1]
    stage = sys.argv[sys.argv.index("--stage") + 1] if "--stage" in sys.argv else "floorplan"
    path = sys.argv[sys.argv.index("--db") + 1] if "--db" in sys.argv else f"build/{level}/{stage}.odb"
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    failures = 0
    cut_layer, cut_spacing_um, top_layers = GRID[level]

    if "--defect" in sys.argv:
        for swire in block.findNet("VSS").getSWires():
            boxes = [box for box in swire.getWires() if box.isVia() and via_cuts(box, cut_layer)]
            if boxes:
                box = boxes[0]
                x, y = box.getViaXY()
                via = box.getTechVia()
                if via is not None:
                    odb.dbSBox_create(swire, via, x + dbu, y, "STRIPE")
                else:
                    odb.dbSBox_create(swire, box.getBlockVia(), x + dbu, y, "STRIPE")
                print(f"      added a {cut_layer} via 1.0 um east of the one at ({x / dbu:.2f}, {y / dbu:.2f}) um")
                break

    # TopVia2 cuts
    cuts = Bins(BIN_UM * dbu)
    count = 0
    close = []
    spacing = cut_spacing_um * dbu
    for net_name in NETS:
        for swire in block.findNet(net_name).getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    continue
                for cut in via_cuts(box, cut_layer):
                    count += 1
                    for other, _ in cuts.near(cut):
                        distance = gap(cut, other)
                        if cut != other and distance < spacing - 1:
                            close.append((cut, other, distance / dbu))
                    cuts.add(cut, net_name)
    ok = count > 0 and not close
    failures += not ok
    print(("ok    " if ok else "FAIL  ") + f"{count} {cut_layer} cuts of the supply nets, {len(close)} pairs overlapping "
          f"or under {cut_spacing_um} um apart")
    for cut, other, distance in close[:5]:
        print(f"        ({cut[0] / dbu:.2f}, {cut[1] / dbu:.2f}) and ({other[0] / dbu:.2f}, {other[1] / dbu:.2f}) um, "
              f"{distance:.2f} um")

    # signal pins against supply shapes
    shapes = supply_shapes(block)
    by_layer = {}
    for net_name, layer, rect, box in shapes:
        by_layer.setdefault(layer, Bins(BIN_UM * dbu)).add(rect, net_name)
    shorts = []
    pins = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins += 1
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                layer = box.getTechLayer().getName()
                for other, net_name in (by_layer[layer].near(rect) if layer in by_layer else []):
                    if gap(rect, other) < 0:
                        shorts.append((bterm.getName(), net_name, layer, rect))
                        break
    ok = pins > 0 and not shorts
    failures += not ok
    print(("ok    " if ok else "FAIL  ") + f"{pins} signal pin shapes, {len(shorts)} overlapping a supply shape")
    for name, net_name, layer, rect in shorts[:5]:
        print(f"        {name} on {layer} at ({rect[0] / dbu:.2f}, {rect[1] / dbu:.2f}) um meets {net_name}")

    # spacing between the nets on the top layers
    for layer_name in top_layers:
        layer = tech.findLayer(layer_name)
        rule = layer.getSpacing()
        bins = Bins(BIN_UM * dbu)
        near = []
        total = 0
        for net_name, shape_layer, rect, box in shapes:
            if shape_layer != layer_name or box is not None:
                continue
            total += 1
            for other, other_net in bins.near((rect[0] - rule, rect[1] - rule, rect[2] + rule, rect[3] + rule)):
                if other_net != net_name and gap(rect, other) < rule:
                    near.append((rect, other, gap(rect, other) / dbu))
            bins.add(rect, net_name)
        ok = total > 0 and not near
        failures += not ok
        print(("ok    " if ok else "FAIL  ") + f"{total} {layer_name} supply shapes, {len(near)} pairs of the two nets "
              f"under {rule / dbu:g} um apart")
        for rect, other, distance in near[:5]:
            print(f"        ({rect[0] / dbu:.2f}, {rect[1] / dbu:.2f}) and ({other[0] / dbu:.2f}, {other[1] / dbu:.2f}) um, "
                  f"{distance:.2f} um")

    # the top's supply shapes against the partitions' own supply shapes of
    # the other net on the same metal, read from each partition's database
    # (its abstract gives them only as obstructions, without their nets)
    partition_shapes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() or master.getName().startswith("RM_IHPSG13"):
            continue
        if master.getName() not in partition_shapes:
            path = f"build/{master.getName()}/eco.odb"
            try:
                partition_db = odb.dbDatabase.create()
                odb.read_db(partition_db, path)
                partition_block = partition_db.getChip().getBlock()
            except Exception as error:
                partition_shapes[master.getName()] = None
                print(f"FAIL  no database {path} of {master.getName()} to check the grid against ({error})")
                failures += 1
                continue
            partition_shapes[master.getName()] = [
                (net_name, layer, rect) for net_name, layer, rect, box in supply_shapes(partition_block)
                if box is None and layer in top_layers]
    inside = {}
    placed = 0
    for inst in block.getInsts():
        entries = partition_shapes.get(inst.getMaster().getName())
        if not entries:
            continue
        transform = inst.getTransform()
        for net_name, layer, rect in entries:
            corners = [odb.Point(rect[0], rect[1]), odb.Point(rect[2], rect[3])]
            for corner in corners:
                transform.apply(corner)
            xs = [corner.x() for corner in corners]
            ys = [corner.y() for corner in corners]
            placed += 1
            inside.setdefault(layer, Bins(BIN_UM * dbu)).add(
                (min(xs), min(ys), max(xs), max(ys)), (net_name, inst.getName()))
    hits = []
    for net_name, layer_name, rect, box in shapes:
        if layer_name not in inside:
            continue
        for other, (other_net, inst_name) in inside[layer_name].near(rect):
            if other_net != net_name and gap(rect, other) < 0:
                hits.append((net_name, layer_name, rect, other_net, inst_name))
                break
    if partition_shapes:
        ok = placed > 0 and not hits
        failures += not ok
        print(("ok    " if ok else "FAIL  ") + f"{placed} supply shapes of the partitions on {', '.join(top_layers)}, "
              f"{len(hits)} of the top's supply shapes on one of the other net")
        for net_name, layer_name, rect, other_net, inst_name in hits[:5]:
            print(f"        {net_name} on {layer_name} at ({rect[0] / dbu:.2f}, {rect[1] / dbu:.2f}) um over {other_net} of {inst_name}")

    print(f"{level} {stage}: {failures} failed")
    sys.exit(1 if failures else 0)


main()
