#!/usr/bin/env python3
"""GDS layer check case: one gate of one inverter moved by a gate pitch, written from a good GDS.

The instance of INVx1 nearest the lower left corner is pointed at a copy of its cell in which the middle
gate (7/0) is shifted one gate pitch (54 nm) to the east, so every other instance and every other layer
stays as it was. Comparing the copy against the good GDS must fail and name the Gate layer alone.
Two controls pass: --control unchanged writes the layout as read, and --control m2-added adds one free
M2 box to the top cell.

    gds_base_layer_moved.py GOOD.gds BAD.gds [--control unchanged|m2-added] [--top amber_ofu]
"""

import argparse
import re
import sys

import klayout.db as db

GATE = (7, 0)
M2 = (20, 0)
GATE_PITCH_UM = 0.054
INVERTER = re.compile(r"^INVx1_ASAP7_75t_(R|L|SL)$")

# M2 control: a box one M2 track wide, moved up in track steps until it touches no M2
M2_BOX_UM = (1.0, 1.2, 1.5, 1.218)
M2_STEP_UM = 0.144


def move_gate(layout, top):
    instances = [instance for instance in top.each_inst() if INVERTER.match(instance.cell.name)]
    if not instances:
        raise SystemExit(f"no INVx1 instance in {top.name}")
    instance = min(instances, key=lambda item: (item.bbox().left, item.bbox().bottom))
    cell = instance.cell

    # copy of the cell, gates sorted from west to east
    copy = layout.create_cell(f"{cell.name}_gate_moved")
    copy.copy_shapes(cell)
    gate_layer = layout.find_layer(*GATE)
    gates = sorted(copy.shapes(gate_layer).each(), key=lambda shape: shape.bbox().center().x)
    if len(gates) < 3:
        raise SystemExit(f"{cell.name} has {len(gates)} gate shapes, not 3 or more")
    middle = gates[len(gates) // 2]
    before = middle.bbox()
    middle.transform(db.Trans(round(GATE_PITCH_UM / layout.dbu), 0))
    instance.cell_index = copy.cell_index()

    origin = instance.dcplx_trans.disp
    print(f"moved gate {before.to_dtype(layout.dbu)} of {cell.name} at ({origin.x:.3f}, {origin.y:.3f}) "
          f"by {GATE_PITCH_UM * 1000:.0f} nm east, in the new cell {copy.name}")


def add_metal(layout, top):
    metal_layer = layout.find_layer(*M2)
    existing = db.Region(top.begin_shapes_rec(metal_layer))
    box = db.DBox(*M2_BOX_UM)
    for _ in range(50):
        candidate = db.Region(box.to_itype(layout.dbu))
        if existing.interacting(candidate).is_empty():
            top.shapes(metal_layer).insert(box.to_itype(layout.dbu))
            print(f"added M2 box {box} to {top.name}")
            return
        box = box.moved(0, M2_STEP_UM)
    raise SystemExit("found no free place for the M2 box")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--control", choices=["unchanged", "m2-added"])
    parser.add_argument("--top", default="amber_ofu")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.good)
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"{arguments.good} has no cell {arguments.top}")

    if arguments.control == "m2-added":
        add_metal(layout, top)
    elif arguments.control is None:
        move_gate(layout, top)
    layout.write(arguments.bad)
    return 0


if __name__ == "__main__":
    sys.exit(main())
