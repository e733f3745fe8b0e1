"""Dumps the supply wires, vias, supply pins and instances of one database.

Run inside OpenROAD: openroad -no_init -no_splash -exit -python extract.py DATABASE OUTPUT.npz
"""

import sys

import numpy
import odb

SUPPLY_NETS = ("VDD", "VSS")


def main(database_path, output_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()

    wires = []
    vias = []
    pins = []
    for net_index, name in enumerate(SUPPLY_NETS):
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"no net {name} in {database_path}")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    cut_layers = {shape.getTechLayer().getName() for shape in via.getBoxes()
                                  if shape.getTechLayer().getType() == "CUT"}
                    cuts = sum(1 for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT")
                    if len(cut_layers) != 1 or cuts == 0:
                        raise SystemExit(f"via {via.getName()} has cut layers {sorted(cut_layers)}")
                    x, y = box.getViaXY()
                    vias.append((net_index, cut_layers.pop(), via.getBottomLayer().getName(),
                                 via.getTopLayer().getName(), x, y, cuts,
                                 box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                else:
                    wires.append((net_index, box.getTechLayer().getName(),
                                  box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        bterm = block.findBTerm(name)
        if bterm is not None:
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    pins.append((net_index, box.getTechLayer().getName(),
                                 box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    instances = []
    for inst in block.getInsts():
        box = inst.getBBox()
        master = inst.getMaster()
        instances.append((inst.getName().replace("\\", ""), master.getName(), str(inst.getOrient()),
                          int(master.isBlock()), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def column(rows, index, kind):
        return numpy.array([row[index] for row in rows], dtype=kind)

    numpy.savez_compressed(
        output_path,
        block=numpy.array(block.getName()),
        dbu=numpy.array(block.getDbUnitsPerMicron()),
        die=numpy.array([die.xMin(), die.yMin(), die.xMax(), die.yMax()], dtype=numpy.int64),
        wire_net=column(wires, 0, numpy.int8),
        wire_layer=column(wires, 1, str),
        wire_box=numpy.array([row[2:6] for row in wires], dtype=numpy.int64).reshape(-1, 4),
        via_net=column(vias, 0, numpy.int8),
        via_cut=column(vias, 1, str),
        via_bottom=column(vias, 2, str),
        via_top=column(vias, 3, str),
        via_xy=numpy.array([row[4:6] for row in vias], dtype=numpy.int64).reshape(-1, 2),
        via_cuts=column(vias, 6, numpy.int32),
        via_box=numpy.array([row[7:11] for row in vias], dtype=numpy.int64).reshape(-1, 4),
        pin_net=column(pins, 0, numpy.int8),
        pin_layer=column(pins, 1, str),
        pin_box=numpy.array([row[2:6] for row in pins], dtype=numpy.int64).reshape(-1, 4),
        inst_name=column(instances, 0, str),
        inst_master=column(instances, 1, str),
        inst_orient=column(instances, 2, str),
        inst_block=column(instances, 3, numpy.int8),
        inst_box=numpy.array([row[4:8] for row in instances], dtype=numpy.int64).reshape(-1, 4),
    )
    print(f"{block.getName()}: {len(wires)} wires, {len(vias)} vias, {len(pins)} supply pins, "
          f"{len(instances)} instances")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: extract.py DATABASE OUTPUT.npz")
    main(sys.argv[1], sys.argv[2])
