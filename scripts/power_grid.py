#!/usr/bin/env python3
"""Merged static IR drop and current density of the top and partition supply grids."""

import argparse
import csv
import os
import shutil
import subprocess
import sys
import time

# NumPy's thread pools are capped before NumPy loads, to keep within three threads.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "3"

import numpy  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_grid"))
import drop_map  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
NETS = ("VDD", "VSS")
ORIENTATIONS = ("R0", "MX", "MY", "R180")


class CannotRun(Exception):
    pass


def parse_arguments():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-odb", default="build/urbania_tds/eco.odb")
    parser.add_argument("--partition-odb", default="build/tds_band/eco.odb")
    parser.add_argument("--top-power", default="build/signoff/urbania_tds/power/instances.tsv")
    parser.add_argument("--partition-power", default="build/signoff/tds_band/power/instances.tsv")
    parser.add_argument("--estimate-top-power", action="store_true",
                        help="development input: the top's own cells and logs at the partition's "
                             "average power per placed area, instead of --top-power")
    parser.add_argument("--tech-lef", default=os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the workload power")
    parser.add_argument("--drop-limit", type=float, default=0.02, help="fraction of the supply, per rail")
    parser.add_argument("--density-fraction", type=float, default=0.7, help="fraction of DCCURRENTDENSITY")
    parser.add_argument("--tap-share", type=float, default=0.5,
                        help="least current of a tap, as a fraction of its rail's mean tap current")
    parser.add_argument("--level-reports", default="build/signoff",
                        help="folder of the levels' own sign-off runs, for comparison only")
    parser.add_argument("--out", default="build/power_grid")
    parser.add_argument("--work", default="build/power_grid/work", help="database copies and their dumps")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--defect", choices=["tap-vias", "heavy-load", "lift-band"],
                        help="spoil the input in memory: tap-vias leaves one TopVia2 cut under the "
                             "south VDD tap nearest the die centre, heavy-load multiplies every "
                             "current by ten, lift-band drops the TopVia2 cuts onto the first "
                             "partition's TopMetal1 pins")
    return parser.parse_args()


# inputs

def fresh_copy(database, folder):
    """Copies a database into our own folder, refusing one that is older than its stage key."""
    if not os.path.isfile(database):
        raise CannotRun(f"no database {database}")
    stage_keys = {"eco.odb": "eco.key", "final.odb": "route.key", "place.odb": "place.key"}
    key = os.path.join(os.path.dirname(database), stage_keys.get(os.path.basename(database), ""))
    if os.path.isfile(key) and os.path.getmtime(key) > os.path.getmtime(database):
        raise CannotRun(f"{database} is older than {key}, so its stage is due to run again")
    level = os.path.basename(os.path.dirname(os.path.abspath(database)))
    copy = os.path.join(folder, f"{level}.{os.path.basename(database)}")
    if not (os.path.isfile(copy) and os.path.getmtime(copy) == os.path.getmtime(database)
            and os.path.getsize(copy) == os.path.getsize(database)):
        shutil.copy2(database, copy + ".part")
        os.replace(copy + ".part", copy)
    return copy


def extract(database, folder, threads):
    dump = database + ".npz"
    if not (os.path.isfile(dump) and os.path.getmtime(dump) >= os.path.getmtime(database)):
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", "-python",
                   os.path.join(HERE, "power_grid", "extract.py"), database, dump + ".part.npz"]
        result = subprocess.run(command, capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0 or not os.path.isfile(dump + ".part.npz"):
            raise CannotRun(f"extraction of {database} failed:\n{result.stdout}{result.stderr}")
        os.replace(dump + ".part.npz", dump)
    return dict(numpy.load(dump))


def read_tech(path):
    """Layer order, sheet or cut resistance, DC current limit and cut width from the technology LEF."""
    if not os.path.isfile(path):
        raise CannotRun(f"no technology LEF {path}")
    layers = {}
    order = []
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = {"name": words[1]}
            elif current is not None and words[0] == "END" and words[1:] == [current["name"]]:
                if current.get("type") in ("ROUTING", "CUT"):
                    layers[current["name"]] = current
                    order.append(current["name"])
                current = None
            elif current is not None:
                if words[0] == "TYPE":
                    current["type"] = words[1]
                elif words[0] == "RESISTANCE" and words[1] == "RPERSQ":
                    current["resistance"] = float(words[2])
                elif words[0] == "RESISTANCE":
                    current["resistance"] = float(words[1])
                elif words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                    current["limit"] = float(words[2])
                elif words[0] == "WIDTH" and len(words) == 2:
                    current["width"] = float(words[1])
    for name in order:
        if "resistance" not in layers[name] and name != "Cont":
            raise CannotRun(f"{name} has no RESISTANCE in {path}")
    return order, layers


def read_power(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no power report {path}")
    power = {}
    with open(path, newline="") as table:
        rows = csv.reader(table, delimiter="\t")
        header = next(rows, None)
        if not header or "instance" not in header or "total_w" not in header:
            raise CannotRun(f"{path} lacks the instance and total_w columns")
        name_column = header.index("instance")
        power_column = header.index("total_w")
        for number, row in enumerate(rows, start=2):
            try:
                power[row[name_column]] = float(row[power_column])
            except (IndexError, ValueError):
                raise CannotRun(f"{path}:{number}: cannot read {row!r}")
    if not power:
        raise CannotRun(f"{path} lists no instances")
    return power


def level_drops(folder, name):
    """Worst drop of a level's own sign-off run, where one exists (comparison only)."""
    found = {}
    for net in NETS:
        log = os.path.join(folder, name, "ir", f"{net}.log")
        if os.path.isfile(log):
            for line in open(log):
                if line.startswith("Worstcase IR drop"):
                    value, unit = line.split(":")[1].split()
                    if unit != "V":
                        raise CannotRun(f"{log}: drop in {unit!r}, not V")
                    found[net] = float(value)
    return found


# geometry

class Placement:
    """Maps a partition's own coordinates to die coordinates for one instance."""

    def __init__(self, orientation, box, width, height):
        if orientation not in ORIENTATIONS:
            raise CannotRun(f"partition orientation {orientation} is not handled")
        if box[2] - box[0] != width or box[3] - box[1] != height:
            raise CannotRun("partition instance and partition database differ in size")
        self.mirror_x = orientation in ("MY", "R180")
        self.mirror_y = orientation in ("MX", "R180")
        self.x0, self.y0 = box[0], box[1]
        self.width, self.height = width, height

    def points(self, x, y):
        x = self.width - x if self.mirror_x else x
        y = self.height - y if self.mirror_y else y
        return self.x0 + x, self.y0 + y

    def boxes(self, box):
        ax, ay = self.points(box[:, 0], box[:, 1])
        bx, by = self.points(box[:, 2], box[:, 3])
        return numpy.stack([numpy.minimum(ax, bx), numpy.minimum(ay, by),
                            numpy.maximum(ax, bx), numpy.maximum(ay, by)], axis=1)


def merge_levels(top, partition, power_top, power_partition, estimate_top):
    """Wires, vias, pins and loads of every level in die coordinates."""
    levels = []
    is_partition = top["inst_master"] == str(partition["block"])
    regions = []
    for index in numpy.flatnonzero(is_partition):
        box = top["inst_box"][index]
        placement = Placement(str(top["inst_orient"][index]), box,
                              int(partition["die"][2] - partition["die"][0]),
                              int(partition["die"][3] - partition["die"][1]))
        name = str(top["inst_name"][index])
        levels.append((name, partition, placement, power_partition))
        regions.append((name, box))
    if len(levels) == 0:
        raise CannotRun(f"no instance of {partition['block']} in {top['block']}")
    levels.append(("top", top, None, power_top))

    wires, vias, cells, macros = [], [], [], []
    for owner, data, placement, power in levels:
        wire_box = data["wire_box"] if placement is None else placement.boxes(data["wire_box"])
        via_xy = data["via_xy"]
        if placement is not None:
            via_x, via_y = placement.points(via_xy[:, 0], via_xy[:, 1])
            via_xy = numpy.stack([via_x, via_y], axis=1)
        wires.append((owner, data["wire_net"], data["wire_layer"], wire_box))
        vias.append((owner, data["via_net"], data["via_cut"], data["via_bottom"], data["via_top"],
                     via_xy, data["via_cuts"]))

        inst_box = data["inst_box"] if placement is None else placement.boxes(data["inst_box"])
        names = set(data["inst_name"].tolist())
        missing = [name for name in power if name not in names] if power else []
        if missing:
            raise CannotRun(f"{len(missing)} instances of the power report are not in {data['block']}, "
                            f"for example {missing[0]}")
        for index, name in enumerate(data["inst_name"].tolist()):
            master = str(data["inst_master"][index])
            if placement is None and master == str(partition["block"]):
                continue
            watts = power.get(name, 0.0) if power else estimate_top[index]
            if watts <= 0.0:
                continue
            label = name if placement is None else f"{owner}/{name}"
            if data["inst_block"][index]:
                macros.append((label, inst_box[index], watts))
            else:
                cells.append((label, inst_box[index], watts))
    return wires, vias, cells, macros, regions


def estimate_top_power(top, partition, power_partition):
    """Development input: the partition's average power per placed area, logic and memories apart."""
    areas = ((partition["inst_box"][:, 2] - partition["inst_box"][:, 0]).astype(float)
             * (partition["inst_box"][:, 3] - partition["inst_box"][:, 1]))
    watts = numpy.array([power_partition.get(name, 0.0) for name in partition["inst_name"].tolist()])
    active = watts > 0
    memory = partition["inst_block"] == 1
    logic_density = watts[active & ~memory].sum() / areas[active & ~memory].sum()
    memory_density = watts[memory].sum() / areas[memory].sum()
    # Physical-only cells draw nothing, as in the partition's own report.
    physical = numpy.array([master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna"))
                            for master in top["inst_master"].tolist()])
    top_areas = ((top["inst_box"][:, 2] - top["inst_box"][:, 0]).astype(float)
                 * (top["inst_box"][:, 3] - top["inst_box"][:, 1]))
    estimate = numpy.where(top["inst_block"] == 1, memory_density, logic_density) * top_areas
    estimate[physical] = 0.0
    estimate[top["inst_master"] == str(partition["block"])] = 0.0
    return estimate, logic_density, memory_density


def inside(points, boxes, chunk=2048):
    """Pairs (point, box) with the point inside or on the edge of the box."""
    found_points, found_boxes = [], []
    for start in range(0, len(points), chunk):
        part = points[start:start + chunk]
        hit = ((part[:, 0:1] >= boxes[None, :, 0]) & (part[:, 0:1] <= boxes[None, :, 2])
               & (part[:, 1:2] >= boxes[None, :, 1]) & (part[:, 1:2] <= boxes[None, :, 3]))
        point, box = numpy.nonzero(hit)
        found_points.append(point + start)
        found_boxes.append(box)
    if not found_points:
        return numpy.zeros(0, int), numpy.zeros(0, int)
    return numpy.concatenate(found_points), numpy.concatenate(found_boxes)


def overlapping(boxes, chunk=1024):
    """Pairs of boxes that overlap or touch, each pair once."""
    first, second = [], []
    for start in range(0, len(boxes), chunk):
        part = boxes[start:start + chunk]
        hit = ((part[:, 0:1] <= boxes[None, :, 2]) & (boxes[None, :, 0] <= part[:, 2:3])
               & (part[:, 1:2] <= boxes[None, :, 3]) & (boxes[None, :, 1] <= part[:, 3:4]))
        a, b = numpy.nonzero(hit)
        a = a + start
        keep = a < b
        first.append(a[keep])
        second.append(b[keep])
    if not first:
        return numpy.zeros(0, int), numpy.zeros(0, int)
    return numpy.concatenate(first), numpy.concatenate(second)


# network

class Network:
    """Resistive network of one supply net with the taps held at zero drop."""

    def __init__(self, net, dbu, tech):
        self.net = net
        self.dbu = dbu
        self.tech = tech
        self.x, self.y, self.layer, self.owner = [], [], [], []
        self.parent = []
        self.edges = []  # (a, b, conductance, kind, layer, width in um or cuts, x, y)
        self.taps = []  # node and label

    def node(self, x, y, layer, owner=""):
        self.x.append(x)
        self.y.append(y)
        self.layer.append(layer)
        self.owner.append(owner)
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        parent = self.parent
        root = node
        while parent[root] != root:
            root = parent[root]
        while parent[node] != root:
            parent[node], node = root, parent[node]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[max(a, b)] = min(a, b)


def build_network(net_index, net, wires, vias, pins, cells, macros, regions, tech, dbu, defect):
    network = Network(net, dbu, tech)

    # shapes of this net
    wire_owner, wire_layer, wire_box = [], [], []
    for owner, nets, layers, boxes in wires:
        keep = nets == net_index
        wire_owner += [owner] * int(keep.sum())
        wire_layer += layers[keep].tolist()
        wire_box.append(boxes[keep])
    wire_box = numpy.concatenate(wire_box).astype(numpy.int64)
    wire_layer = numpy.array(wire_layer)
    via_cut, via_bottom, via_top, via_xy, via_cuts = [], [], [], [], []
    for owner, nets, cut, bottom, top, xy, cuts in vias:
        keep = nets == net_index
        via_cut += cut[keep].tolist()
        via_bottom += bottom[keep].tolist()
        via_top += top[keep].tolist()
        via_xy.append(xy[keep])
        via_cuts.append(cuts[keep])
    via_xy = numpy.concatenate(via_xy).astype(numpy.int64)
    via_cuts = numpy.concatenate(via_cuts)
    via_cut = numpy.array(via_cut)
    pin_box = pins["box"][pins["net"] == net_index]
    pin_layer = pins["layer"][pins["net"] == net_index]
    if len(pin_box) == 0:
        raise CannotRun(f"{net} has no supply pins (taps) in the top database")

    if defect == "tap-vias" and net == "VDD":
        via_cuts = via_cuts.copy()
        centre = 0.5 * (pins["die"][0] + pins["die"][2])
        south = pin_box[pin_box[:, 1] == pins["die"][1]]
        target = south[numpy.argmin(numpy.abs(0.5 * (south[:, 0] + south[:, 2]) - centre))]
        # The tap's TopMetal2 may run on along the edge beside the pin, with
        # cuts of its own, so every cut of the tap's depth nearby goes.
        reach = 64 * dbu
        under = ((via_cut == "TopVia2") & (via_xy[:, 0] >= target[0] - reach) & (via_xy[:, 0] <= target[2] + reach)
                 & (via_xy[:, 1] >= target[1]) & (via_xy[:, 1] <= target[3]))
        keep = numpy.flatnonzero(under)
        if len(keep) < 2:
            raise CannotRun("defect tap-vias: no TopVia2 array under the tap")
        remove = numpy.zeros(len(via_cut), bool)
        remove[keep[1:]] = True
        via_cut, via_bottom = via_cut[~remove], numpy.array(via_bottom)[~remove].tolist()
        via_top, via_xy, via_cuts = numpy.array(via_top)[~remove].tolist(), via_xy[~remove], via_cuts[~remove]
        print(f"defect: {len(keep) - 1} of {len(keep)} TopVia2 cuts removed under the VDD tap at "
              f"{0.5 * (target[0] + target[2]) / dbu:.1f} um")

    # requests for nodes on shapes: (shape, x, y)
    request_shape, request_x, request_y = [], [], []

    def request(shape, x, y):
        request_shape.append(shape)
        request_x.append(x)
        request_y.append(y)
        return len(request_shape) - 1

    # via ends on the shapes that contain them, else on a pad shared with the next via of the stack
    via_ends = []
    for layers in (via_bottom, via_top):
        layers = numpy.array(layers)
        found = [[] for _ in range(len(layers))]
        for layer in numpy.unique(layers):
            points = numpy.flatnonzero(layers == layer)
            shapes = numpy.flatnonzero(wire_layer == layer)
            if len(shapes) == 0:
                continue
            point, shape = inside(via_xy[points], wire_box[shapes])
            for p, s in zip(point.tolist(), shape.tolist()):
                via = points[p]
                found[via].append(request(shapes[s], via_xy[via, 0], via_xy[via, 1]))
        via_ends.append((layers, found))

    # same-layer shapes that overlap are joined over the overlap
    pairs = []
    for layer in numpy.unique(wire_layer):
        shapes = numpy.flatnonzero(wire_layer == layer)
        first, second = overlapping(wire_box[shapes])
        for a, b in zip(shapes[first].tolist(), shapes[second].tolist()):
            x0 = max(wire_box[a, 0], wire_box[b, 0])
            y0 = max(wire_box[a, 1], wire_box[b, 1])
            x1 = min(wire_box[a, 2], wire_box[b, 2])
            y1 = min(wire_box[a, 3], wire_box[b, 3])
            for x, y in sample_overlap(wire_box[a], wire_box[b], (x0, y0, x1, y1)):
                pairs.append((request(a, x, y), request(b, x, y)))

    # taps
    tap_requests = []
    for box, layer in zip(pin_box, pin_layer):
        shapes = numpy.flatnonzero((wire_layer == layer)
                                   & (wire_box[:, 0] <= box[2]) & (box[0] <= wire_box[:, 2])
                                   & (wire_box[:, 1] <= box[3]) & (box[1] <= wire_box[:, 3]))
        if len(shapes) == 0:
            raise CannotRun(f"{net} tap at {box / dbu} um touches no supply shape")
        items = []
        for shape in shapes.tolist():
            x = (max(box[0], wire_box[shape, 0]) + min(box[2], wire_box[shape, 2])) // 2
            y = (max(box[1], wire_box[shape, 1]) + min(box[3], wire_box[shape, 3])) // 2
            items.append((shape, request(shape, x, y)))
        tap_requests.append((box, items))

    # rails under the cells
    rail_of_cell = assign_rails(cells, wire_box, wire_layer, dbu)
    request_shape = numpy.array(request_shape, dtype=numpy.int64)
    request_x = numpy.array(request_x, dtype=numpy.int64)
    request_y = numpy.array(request_y, dtype=numpy.int64)

    # nodes and wire edges shape by shape
    request_node = numpy.full(len(request_shape), -1, dtype=numpy.int64)
    order = numpy.argsort(request_shape, kind="stable")
    bounds = numpy.searchsorted(request_shape[order], numpy.arange(len(wire_box) + 1))
    shape_data = {}
    for shape in range(len(wire_box)):
        members = order[bounds[shape]:bounds[shape + 1]]
        layer = str(wire_layer[shape])
        build_shape(network, shape, wire_box[shape], layer, wire_owner[shape], members, request_x, request_y,
                    request_node, shape_data)

    for a, b in pairs:
        network.join(request_node[a], request_node[b])

    for box, items in tap_requests:
        tap = network.node(int((box[0] + box[2]) // 2), int((box[1] + box[3]) // 2), str(pin_layer[0]))
        edge = "south" if box[1] == pins["die"][1] else "north" if box[3] == pins["die"][3] else "side"
        network.taps.append((tap, f"{edge} x={(box[0] + box[2]) / 2 / dbu:.1f}"))
        for shape, item in items:
            network.join(tap, request_node[item])
            for node in shape_data.get(("nodes", shape), []):
                if box[0] <= network.x[node] <= box[2] and box[1] <= network.y[node] <= box[3]:
                    network.join(tap, node)

    # vias
    pads = {}
    via_nodes = []
    for layers, found in via_ends:
        nodes = numpy.empty(len(layers), dtype=numpy.int64)
        for via in range(len(layers)):
            if found[via]:
                node = request_node[found[via][0]]
                for other in found[via][1:]:
                    network.join(node, request_node[other])
            else:
                key = (str(layers[via]), int(via_xy[via, 0]), int(via_xy[via, 1]))
                if key not in pads:
                    pads[key] = network.node(key[1], key[2], key[0])
                node = pads[key]
            nodes[via] = node
        via_nodes.append(nodes)
    pad_uses = {}
    for end in range(2):
        for node in via_nodes[end].tolist():
            pad_uses[node] = pad_uses.get(node, 0) + 1
    lifted = 0
    for via in range(len(via_cut)):
        if defect == "lift-band" and via_cut[via] == "TopVia2" and any(
                wire_owner[request_shape[item]] == regions[0][0] for item in via_ends[0][1][via]):
            lifted += 1
            continue
        resistance = tech[via_cut[via]]["resistance"] / via_cuts[via]
        network.edges.append((int(via_nodes[0][via]), int(via_nodes[1][via]), 1.0 / resistance, 1,
                              str(via_cut[via]), int(via_cuts[via]), int(via_xy[via, 0]), int(via_xy[via, 1])))

    if defect == "lift-band":
        print(f"defect: {lifted} TopVia2 arrays onto the pins of {regions[0][0]} removed from {net}")

    # Macro pins are not in the supply wiring, so a via that lands on nothing inside
    # a macro marks one of its pins, and the macro's current is shared among them.
    pin_pads = [node for key, node in pads.items() if pad_uses.get(node, 0) == 1]
    network.macro_vias = len(pin_pads)
    pin_xy = numpy.array([(network.x[node], network.y[node]) for node in pin_pads], dtype=numpy.int64).reshape(-1, 2)
    loads = []
    for label, box, amps in macros:
        hit = numpy.flatnonzero((pin_xy[:, 0] >= box[0]) & (pin_xy[:, 0] <= box[2])
                                & (pin_xy[:, 1] >= box[1]) & (pin_xy[:, 1] <= box[3]))
        if len(hit) == 0:
            raise CannotRun(f"{net}: macro {label} has no via to the grid")
        for index in hit.tolist():
            loads.append((pin_pads[index], amps / len(hit)))

    # cell currents split between the rail nodes on either side, exactly as the
    # rail between two via stacks would share them
    network.rail_loads = reduce_rails(network, cells, rail_of_cell, wire_box, shape_data, loads)
    network.loads = loads
    return network


def sample_overlap(a, b, overlap):
    x0, y0, x1, y1 = overlap
    wide = [box for box in (a, b) if is_sheet(box)]
    if not wide:
        return [((x0 + x1) // 2, (y0 + y1) // 2)]
    nx, ny, cell_x, cell_y = sheet_cells(wide[0])
    xs = wide[0][0] + (numpy.arange(nx) + 0.5) * cell_x
    ys = wide[0][1] + (numpy.arange(ny) + 0.5) * cell_y
    xs = xs[(xs >= x0) & (xs <= x1)]
    ys = ys[(ys >= y0) & (ys <= y1)]
    if len(xs) == 0 or len(ys) == 0:
        return [((x0 + x1) // 2, (y0 + y1) // 2)]
    return [(int(x), int(y)) for x in xs for y in ys]


def is_sheet(box):
    width = box[2] - box[0]
    height = box[3] - box[1]
    return max(width, height) < 4 * min(width, height)


def sheet_cells(box):
    width = box[2] - box[0]
    height = box[3] - box[1]
    cell = max(min(width, height) / 6.0, max(width, height) / 60.0)
    nx = max(1, int(round(width / cell)))
    ny = max(1, int(round(height / cell)))
    return nx, ny, width / nx, height / ny


def build_shape(network, shape, box, layer, owner, members, request_x, request_y, request_node, shape_data):
    """Nodes of one shape, with its requests mapped onto them and its wire edges added."""
    sheet_resistance = network.tech[layer]["resistance"]
    if is_sheet(box):
        # A square-ish shape (tap, tap stub, short strap end) is a sheet of small cells.
        nx, ny, cell_x, cell_y = sheet_cells(box)
        grid = numpy.empty((nx, ny), dtype=numpy.int64)
        for i in range(nx):
            for j in range(ny):
                grid[i, j] = network.node(int(box[0] + (i + 0.5) * cell_x), int(box[1] + (j + 0.5) * cell_y),
                                          layer, owner)
        for i in range(nx):
            for j in range(ny):
                if i + 1 < nx:
                    network.edges.append((int(grid[i, j]), int(grid[i + 1, j]), cell_y / (sheet_resistance * cell_x),
                                          0, layer, cell_y / network.dbu,
                                          int(box[0] + (i + 1) * cell_x), int(box[1] + (j + 0.5) * cell_y)))
                if j + 1 < ny:
                    network.edges.append((int(grid[i, j]), int(grid[i, j + 1]), cell_x / (sheet_resistance * cell_y),
                                          0, layer, cell_x / network.dbu,
                                          int(box[0] + (i + 0.5) * cell_x), int(box[1] + (j + 1) * cell_y)))
        if len(members):
            i = numpy.clip(((request_x[members] - box[0]) / cell_x).astype(int), 0, nx - 1)
            j = numpy.clip(((request_y[members] - box[1]) / cell_y).astype(int), 0, ny - 1)
            request_node[members] = grid[i, j]
        shape_data[("nodes", shape)] = grid.ravel().tolist()
        return

    horizontal = box[2] - box[0] >= box[3] - box[1]
    width = (box[3] - box[1]) if horizontal else (box[2] - box[0])
    if len(members) == 0:
        shape_data[("line", shape)] = (horizontal, numpy.zeros(0, numpy.int64), numpy.zeros(0, numpy.int64), width)
        return
    along = request_x[members] if horizontal else request_y[members]
    positions, which = numpy.unique(along, return_inverse=True)
    nodes = numpy.empty(len(positions), dtype=numpy.int64)
    centre = (box[1] + box[3]) // 2 if horizontal else (box[0] + box[2]) // 2
    for k, position in enumerate(positions.tolist()):
        x, y = (position, centre) if horizontal else (centre, position)
        nodes[k] = network.node(int(x), int(y), layer, owner)
    request_node[members] = nodes[which]
    for k in range(len(positions) - 1):
        length = positions[k + 1] - positions[k]
        middle = (positions[k] + positions[k + 1]) // 2
        x, y = (middle, centre) if horizontal else (centre, middle)
        network.edges.append((int(nodes[k]), int(nodes[k + 1]), width / (sheet_resistance * length), 0, layer,
                              width / network.dbu, int(x), int(y)))
    shape_data[("line", shape)] = (horizontal, positions, nodes, width)
    shape_data[("nodes", shape)] = nodes.tolist()


def assign_rails(cells, wire_box, wire_layer, dbu):
    """The Metal1 rail of this net along the top or bottom edge of every cell."""
    rails = numpy.flatnonzero(wire_layer == "Metal1")
    by_row = {}
    for shape in rails.tolist():
        box = wire_box[shape]
        by_row.setdefault(int((box[1] + box[3]) // 2), []).append(shape)
    assigned = numpy.full(len(cells), -1, dtype=numpy.int64)
    missing = []
    for index, (label, box, amps) in enumerate(cells):
        centre = (box[0] + box[2]) // 2
        for edge in (int(box[1]), int(box[3])):
            for shape in by_row.get(edge, ()):
                if wire_box[shape, 0] <= centre <= wire_box[shape, 2]:
                    assigned[index] = shape
                    break
            if assigned[index] >= 0:
                break
        if assigned[index] < 0:
            missing.append(label)
    if missing:
        raise CannotRun(f"{len(missing)} powered cells sit on no Metal1 rail of the net, "
                        f"for example {missing[0]}")
    return assigned


def reduce_rails(network, cells, rail_of_cell, wire_box, shape_data, loads):
    """Cell currents moved onto the rail nodes, with what is needed to rebuild the rail afterwards."""
    amps = numpy.array([cell[2] for cell in cells])
    centre_x = numpy.array([(cell[1][0] + cell[1][2]) // 2 for cell in cells], dtype=numpy.int64)
    groups = []
    order = numpy.argsort(rail_of_cell, kind="stable")
    shapes, starts = numpy.unique(rail_of_cell[order], return_index=True)
    ends = numpy.append(starts[1:], len(order))
    for shape, start, end in zip(shapes.tolist(), starts.tolist(), ends.tolist()):
        members = order[start:end]
        if ("line", shape) not in shape_data:
            raise CannotRun(f"{network.net}: powered cells on a Metal1 shape too short to be a rail")
        horizontal, positions, nodes, width = shape_data[("line", shape)]
        if len(positions) == 0:
            raise CannotRun(f"{network.net}: a Metal1 rail at y={wire_box[shape, 1] / network.dbu:.2f} um with "
                            f"{len(members)} powered cells reaches no via")
        position = centre_x[members]
        segment = numpy.searchsorted(positions, position)
        ohms_per_dbu = network.tech["Metal1"]["resistance"] / width
        for k in numpy.unique(segment).tolist():
            chosen = members[segment == k]
            at = centre_x[chosen]
            current = amps[chosen]
            if k == 0 or k == len(positions):
                node = nodes[0] if k == 0 else nodes[-1]
                anchor = positions[0] if k == 0 else positions[-1]
                loads.append((int(node), float(current.sum())))
                distance = numpy.abs(at - anchor)
                groups.append(("stub", shape, int(node), None, distance, current, chosen, ohms_per_dbu,
                               int(anchor), float(width)))
            else:
                a, b = positions[k - 1], positions[k]
                length = float(b - a)
                loads.append((int(nodes[k - 1]), float((current * (b - at)).sum() / length)))
                loads.append((int(nodes[k]), float((current * (at - a)).sum() / length)))
                groups.append(("span", shape, int(nodes[k - 1]), int(nodes[k]), at - a, current, chosen,
                               ohms_per_dbu, int(a), float(width), length))
    return groups


def solve(network, tolerance=1e-10, limit=200000):
    """Conjugate gradient with a diagonal preconditioner on the nodes joined to a tap."""
    count = len(network.parent)
    root = numpy.array([network.find(node) for node in range(count)], dtype=numpy.int64)
    edges = network.edges
    a = root[numpy.array([edge[0] for edge in edges], dtype=numpy.int64)]
    b = root[numpy.array([edge[1] for edge in edges], dtype=numpy.int64)]
    conductance = numpy.array([edge[2] for edge in edges])
    loads = numpy.zeros(count)
    for node, amps in network.loads:
        loads[root[node]] += amps

    taps = [root[tap] for tap, label in network.taps]
    if len(set(taps)) != len(taps):
        raise CannotRun(f"{network.net}: two taps are joined by zero-resistance shapes")

    # parts of the net that no tap reaches
    component = numpy.arange(count)
    real = a != b
    while True:
        low = numpy.minimum(component[a[real]], component[b[real]])
        changed = False
        for side in (a[real], b[real]):
            before = component[side].copy()
            numpy.minimum.at(component, side, low)
            changed |= bool((component[side] != before).any())
        component = component[component]
        if not changed:
            break
    reached = numpy.isin(component, component[taps])
    stranded = loads[~reached].sum()
    if stranded > 0:
        where = numpy.flatnonzero(~reached & (loads > 0))[0]
        raise CannotRun(f"{network.net}: {stranded * 1e3:.3f} mA of load reaches no tap, for example at "
                        f"({network.x[where] / network.dbu:.1f}, {network.y[where] / network.dbu:.1f}) um")
    used = numpy.unique(root)
    network.unreached_nodes = int((~reached[used]).sum())

    fixed = numpy.zeros(count, bool)
    fixed[taps] = True
    free = reached & ~fixed
    index = numpy.full(count, -1, dtype=numpy.int64)
    index[free] = numpy.arange(int(free.sum()))
    size = int(free.sum())

    keep = real & (free[a] | free[b])
    ia, ib, g = index[a[keep]], index[b[keep]], conductance[keep]
    diagonal = numpy.zeros(size)
    numpy.add.at(diagonal, ia[ia >= 0], g[ia >= 0])
    numpy.add.at(diagonal, ib[ib >= 0], g[ib >= 0])
    both = (ia >= 0) & (ib >= 0)
    pa, pb, pg = ia[both], ib[both], g[both]

    def multiply(vector):
        result = diagonal * vector
        result -= numpy.bincount(pa, pg * vector[pb], minlength=size)
        result -= numpy.bincount(pb, pg * vector[pa], minlength=size)
        return result

    rhs = loads[free]
    drop = numpy.zeros(size)
    residual = rhs.copy()
    inverse = 1.0 / diagonal
    z = residual * inverse
    direction = z.copy()
    rz = residual @ z
    norm = numpy.linalg.norm(rhs)
    iterations = 0
    while numpy.linalg.norm(residual) > tolerance * norm:
        if iterations >= limit:
            raise CannotRun(f"{network.net}: no convergence after {limit} iterations "
                            f"(residual {numpy.linalg.norm(residual) / norm:.2e})")
        product = multiply(direction)
        step = rz / (direction @ product)
        drop += step * direction
        residual -= step * product
        z = residual * inverse
        rz_next = residual @ z
        direction = z + (rz_next / rz) * direction
        rz = rz_next
        iterations += 1

    node_drop = numpy.zeros(count)
    node_drop[free] = drop
    node_drop = node_drop[root]
    network.iterations = iterations
    network.size = size
    network.node_drop = node_drop
    network.root = root

    # edge currents, positive from a to b in the drop network
    network.edge_current = (node_drop[a] - node_drop[b]) * conductance
    tap_current = []
    for tap, label in network.taps:
        into = (root[numpy.array([e[0] for e in edges])] == root[tap])
        out = (root[numpy.array([e[1] for e in edges])] == root[tap])
        tap_current.append((label, float(network.edge_current[out].sum() - network.edge_current[into].sum())))
    network.tap_current = tap_current
    total = loads.sum()
    delivered = sum(amps for label, amps in tap_current)
    if abs(delivered - total) > 1e-6 * total:
        raise CannotRun(f"{network.net}: taps deliver {delivered * 1e3:.4f} mA for {total * 1e3:.4f} mA of load")
    network.total = total
    return network


def rebuild_rails(network):
    """Drop at every cell and the largest current in every rail stretch."""
    drops, currents = [], []
    for group in network.rail_loads:
        kind, shape, first, second, offset, current, chosen, ohms_per_dbu, anchor, width = group[:10]
        order = numpy.argsort(offset, kind="stable")
        offset, current, chosen = offset[order].astype(float), current[order], chosen[order]
        start = network.node_drop[first]
        if kind == "span":
            length = group[10]
            end = network.node_drop[second]
            leaving = ((end - start) / (ohms_per_dbu * length) + (current * (length - offset)).sum() / length)
        else:
            leaving = current.sum()
        flowing = leaving - numpy.concatenate([[0.0], numpy.cumsum(current)[:-1]])
        steps = numpy.diff(numpy.concatenate([[0.0], offset]))
        cell_drop = start + ohms_per_dbu * numpy.cumsum(flowing * steps)
        drops.append((chosen, cell_drop))
        peak = max(abs(leaving), abs(leaving - current.sum()))
        currents.append((peak, width, anchor, shape))
    return drops, currents


# report

def analyse(network, cells, wire_box_by_net, regions, limit_fraction, tech, dbu):
    drops, rail_currents = rebuild_rails(network)
    cell_drop = numpy.zeros(len(cells))
    for chosen, values in drops:
        cell_drop[chosen] = values
    node_drop = network.node_drop

    result = {"net": network.net}
    worst_cell = int(numpy.argmax(cell_drop)) if len(cells) else None
    worst_node = int(numpy.argmax(node_drop))
    if worst_cell is not None and cell_drop[worst_cell] >= node_drop[worst_node]:
        box = cells[worst_cell][1]
        result["worst"] = (float(cell_drop[worst_cell]), cells[worst_cell][0],
                           (box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)
    else:
        result["worst"] = (float(node_drop[worst_node]), f"{network.layer[worst_node]} node",
                           network.x[worst_node] / dbu, network.y[worst_node] / dbu)

    per_region = {}
    labels = [cell[0].split("/")[0] if "/" in cell[0] else "top" for cell in cells]
    for index, label in enumerate(labels):
        if cell_drop[index] > per_region.get(label, (-1.0,))[0]:
            box = cells[index][1]
            per_region[label] = (float(cell_drop[index]), cells[index][0],
                                 (box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)
    pins = {}
    for node in range(len(network.layer)):
        owner = network.owner[node]
        if network.layer[node] == "TopMetal1" and owner not in ("", "top"):
            pins[owner] = max(pins.get(owner, 0.0), float(node_drop[node]))
    result["regions"] = per_region
    result["partition_pins"] = pins

    # current density
    density = {}
    edges = network.edges
    currents = numpy.abs(network.edge_current) * 1e3
    rail_peak = {}
    for peak, width, anchor, shape in rail_currents:
        rail_peak.setdefault(shape, []).append((abs(peak) * 1e3, width, anchor))
    # Rail stretches with cells on them are checked at their rebuilt peak below.
    loaded = {(group[2], group[3]) for group in network.rail_loads if group[0] == "span"}
    for index, edge in enumerate(edges):
        a, b, g, kind, layer, size, x, y = edge
        if (a, b) in loaded:
            continue
        value = currents[index] / size
        limit = tech[layer]["limit"] * limit_fraction
        ratio = value / limit
        if ratio > density.get(layer, (-1.0,))[0]:
            density[layer] = (ratio, value, limit, x / dbu, y / dbu, kind, currents[index])
        density.setdefault(("count", layer), [0, 0])
        density[("count", layer)][0] += 1
        density[("count", layer)][1] += ratio > 1.0
    for shape, entries in rail_peak.items():
        box = wire_box_by_net[shape]
        for peak, width, anchor in entries:
            value = peak / (width / dbu)
            limit = tech["Metal1"]["limit"] * limit_fraction
            ratio = value / limit
            if ratio > density.get("Metal1", (-1.0,))[0]:
                density["Metal1"] = (ratio, value, limit, anchor / dbu, (box[1] + box[3]) / 2 / dbu, 0, peak)
            density.setdefault(("count", "Metal1"), [0, 0])
            density[("count", "Metal1")][0] += 1
            density[("count", "Metal1")][1] += ratio > 1.0
    result["density"] = density
    result["cell_drop"] = cell_drop
    return result


def main():
    arguments = parse_arguments()
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    order, tech = read_tech(arguments.tech_lef)
    partition_copy = fresh_copy(arguments.partition_odb, work)
    top_copy = fresh_copy(arguments.top_odb, work)
    partition = extract(partition_copy, work, arguments.threads)
    top = extract(top_copy, work, arguments.threads)
    dbu = int(top["dbu"])
    if int(partition["dbu"]) != dbu:
        raise CannotRun("the two databases use different units")

    power_partition = read_power(arguments.partition_power)
    estimate = None
    if arguments.estimate_top_power:
        power_top = None
        estimate, logic_density, memory_density = estimate_top_power(top, partition, power_partition)
    else:
        power_top = read_power(arguments.top_power)
    scale = arguments.scale * (10.0 if arguments.defect == "heavy-load" else 1.0)
    amps = scale / arguments.supply

    wires, vias, cells, macros, regions = merge_levels(top, partition, power_top, power_partition, estimate)
    cells = [(label, box, watts * amps) for label, box, watts in cells]
    macros = [(label, box, watts * amps) for label, box, watts in macros]
    pins = {"net": top["pin_net"], "layer": top["pin_layer"], "box": top["pin_box"], "die": top["die"]}

    say(f"# generated by scripts/power_grid.py on {time.strftime('%Y-%m-%d %H:%M')}")
    say("Merged supply grid analysis of urbania_tds with every tds_band grid in place")
    say()
    say("Inputs")
    say(f"  top database        {arguments.top_odb}")
    say(f"  partition database  {arguments.partition_odb}")
    say(f"  partition power     {arguments.partition_power}")
    if estimate is not None:
        say("  top power           DEVELOPMENT ESTIMATE, not a sign-off input: the partition's average "
            f"of {logic_density * 1e15:.1f} mW/mm2 over logic cells and {memory_density * 1e15:.1f} mW/mm2 "
            "over memories")
    else:
        say(f"  top power           {arguments.top_power}")
    say(f"  technology          {arguments.tech_lef} (RESISTANCE and DCCURRENTDENSITY)")
    if arguments.defect:
        say(f"  DEFECT              {arguments.defect} (deliberately spoiled input)")
    say(f"  supply {arguments.supply} V, power x {scale:g}, drop limit {arguments.drop_limit * 100:g}% "
        f"({arguments.drop_limit * arguments.supply * 1e3:.1f} mV), density limit "
        f"{arguments.density_fraction * 100:g}% of DCCURRENTDENSITY")
    partition_watts = sum(power_partition.values())
    top_watts = sum(watts for label, box, watts in cells + macros if "/" not in label) / amps
    say(f"  power at workload   {len(regions)} x {partition_watts * 1e3:.2f} mW partitions, "
        f"{top_watts * 1e3:.2f} mW top, {(len(regions) * partition_watts + top_watts) * 1e3:.2f} mW in all")
    if power_top:
        abstract = sum(power_top.get(name, 0.0) for name, box in regions)
        say(f"  partition rows of the top's report ({abstract * 1e3:.2f} mW from their timing models) are "
            "replaced by the partitions' own cells")
    say()

    failures = []
    results = []
    for net_index, net in enumerate(NETS):
        network = build_network(net_index, net, wires, vias, pins, cells, macros, regions, tech, dbu,
                                arguments.defect)
        solve(network)
        wire_box = numpy.concatenate([boxes[nets == net_index] for owner, nets, layers, boxes in wires])
        result = analyse(network, cells, wire_box, regions, arguments.density_fraction, tech, dbu)
        result["network"] = network
        results.append(result)
        print(f"{net}: {network.size} nodes solved in {network.iterations} iterations, "
              f"{network.total * 1e3:.2f} mA, {network.macro_vias} vias onto macro pins, "
              f"{network.unreached_nodes} nodes reach no tap")

    limit = arguments.drop_limit * arguments.supply
    say("Static IR drop per rail")
    say(f"  {'rail':5} {'current':>10} {'worst drop':>11} {'limit':>8}  {'where'}")
    for result in results:
        drop, label, x, y = result["worst"]
        state = "ok" if drop <= limit else "FAIL"
        say(f"  {result['net']:5} {result['network'].total * 1e3:7.2f} mA {drop * 1e3:8.2f} mV "
            f"{limit * 1e3:5.1f} mV  {label} at ({x:.1f}, {y:.1f}) um  {state}")
        if drop > limit:
            failures.append(f"{result['net']} drop {drop * 1e3:.2f} mV above {limit * 1e3:.1f} mV at {label}")
    say()
    say("Worst drop by region (cells), and at the partition's own TopMetal1 pins")
    say(f"  {'rail':5} {'region':9} {'cells':>9} {'pins':>9}  where")
    own = {name: level_drops(arguments.level_reports, name) for name in ("tds_band", "urbania_tds")}
    for result in results:
        for region in sorted(result["regions"]):
            drop, label, x, y = result["regions"][region]
            pin = result["partition_pins"].get(region)
            pin_text = f"{pin * 1e3:6.2f} mV" if pin is not None else "       -"
            say(f"  {result['net']:5} {region:9} {drop * 1e3:6.2f} mV {pin_text}  {label} at ({x:.1f}, {y:.1f}) um")
    for name, found in own.items():
        if found:
            say(f"  own sign-off run of {name}, scaled to 1.25 times its workload power: "
                + ", ".join(f"{net} {value * arguments.scale * 1e3:.2f} mV" for net, value in found.items()))
    say()

    say("Current density per layer (70% of DCCURRENTDENSITY; wires in mA/um of width, vias in mA per cut)")
    say(f"  {'rail':5} {'layer':10} {'elements':>8} {'worst':>9} {'limit':>7} {'ratio':>6} {'over':>5}  where")
    for result in results:
        density = result["density"]
        for layer in order:
            if layer not in density:
                continue
            ratio, value, cap, x, y, kind, current = density[layer]
            count, over = density[("count", layer)]
            unit = "mA/cut" if kind == 1 else "mA/um"
            state = "ok" if ratio <= 1.0 else "FAIL"
            say(f"  {result['net']:5} {layer:10} {count:8d} {value:9.4f} {cap:7.3f} {ratio:6.3f} {over:5d}  "
                f"{current:.3f} mA at ({x:.1f}, {y:.1f}) um, {unit}  {state}")
            if ratio > 1.0:
                failures.append(f"{result['net']} {layer} {value:.4f} {unit} above {cap:.3f} at ({x:.1f}, {y:.1f}) um")
    say()
    # The LEF gives no unit for the cut-layer limits. Read per um2 of cut area they are tighter.
    say("Via current per um2 of cut area, for comparison (not checked, Via1 has no WIDTH in the LEF)")
    for result in results:
        density = result["density"]
        parts = []
        for layer in order:
            if layer in density and density[layer][5] == 1 and "width" in tech[layer]:
                area = tech[layer]["width"] ** 2
                parts.append(f"{layer} {density[layer][1] / area / (tech[layer]['limit'] * arguments.density_fraction):.2f}")
        say(f"  {result['net']:5} worst ratio " + ", ".join(parts))
    say()

    # The chip sizes its connection to each tap for that tap's share of the
    # rail. A tap that carries much less than its share is poorly joined to
    # the grid, so that the other taps, and their connections, carry its load.
    say(f"Tap currents (each at least {arguments.tap_share:g} of its rail's mean tap current)")
    say(f"  {'rail':5} {'tap':18} {'current':>10} {'of mean':>8}")
    for result in results:
        taps = result["network"].tap_current
        mean = sum(c for l, c in taps) / len(taps)
        for label, current in taps:
            share = current / mean if mean > 0 else 0.0
            state = "ok" if share >= arguments.tap_share else "FAIL"
            say(f"  {result['net']:5} {label:18} {current * 1e3:7.2f} mA {share:8.2f}  {state}")
            if share < arguments.tap_share:
                failures.append(f"{result['net']} tap {label} carries {current * 1e3:.2f} mA, "
                                f"{share:.2f} of the rail's mean tap current {mean * 1e3:.2f} mA "
                                f"(at least {arguments.tap_share:g})")
        say(f"  {result['net']:5} {'all taps':18} {sum(c for l, c in taps) * 1e3:7.2f} mA")
    say()

    for result in results:
        network = result["network"]
        image = os.path.join(arguments.out, f"{network.net}.png")
        points_x = [(cell[1][0] + cell[1][2]) / 2 for cell in cells] + network.x
        points_y = [(cell[1][1] + cell[1][3]) / 2 for cell in cells] + network.y
        values = numpy.concatenate([result["cell_drop"], network.node_drop])
        scale_top = drop_map.write(image, numpy.array(points_x) / dbu, numpy.array(points_y) / dbu, values * 1e3,
                                   top["die"] / dbu, limit * 1e3)
        say(f"Drop map {image}: blue 0 mV, yellow {limit * 1e3:.1f} mV, red above it to white "
            f"{scale_top:.1f} mV")
    say()

    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        say(f"FAIL merged supply grid analysis ({len(failures)} limits missed)")
    else:
        say("PASS merged supply grid analysis")
    with open(os.path.join(arguments.out, "report.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"report in {os.path.join(arguments.out, 'report.txt')}, {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(f"FAIL cannot run: {problem}")
        sys.exit(2)
    except Exception:
        import traceback
        traceback.print_exc()
        print("FAIL cannot run: the analysis stopped on an error")
        sys.exit(3)
