#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db

from handoff_common import read_reference

# ASAP7 stream layers: die area, and the label layers of M1 to M9
DIE_LAYER = (235, 0)
LABEL_LAYERS = {(number, 2) for number in (19, 20, 30, 40, 50, 60, 70, 80, 90)}

# The kit's SRAM models come without layout, so the flow's merge leaves
# them as empty references (GDS_ALLOW_EMPTY).
EMPTY_ALLOWED = ("fakeram",)


def main():
    parser = argparse.ArgumentParser(description="reads a level's GDS back against its routed database")
    parser.add_argument("gds")
    parser.add_argument("--reference", required=True)
    arguments = parser.parse_args()
    block, die, pins = read_reference(arguments.reference)
    faults = []

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [block]:
        print(f"readback: top cells {tops}, expected [{block}]")
        print("readback: FAIL")
        sys.exit(1)
    top = layout.top_cell()

    # die area and extent
    expected = db.DBox(*die)
    die_layer = layout.find_layer(*DIE_LAYER)
    boxes = [] if die_layer is None else [shape.dbbox() for shape in top.shapes(die_layer).each()]
    if boxes != [expected]:
        faults.append(f"die area shapes {[str(box) for box in boxes]}, routed die {expected}")
    if top.dbbox() != expected:
        faults.append(f"extent {top.dbbox()}, routed die {expected}")

    # cells referenced but not drawn
    for cell in layout.each_cell():
        if (cell.is_ghost_cell() or cell.is_empty()) and not cell.name.startswith(EMPTY_ALLOWED):
            faults.append(f"cell {cell.name} has no layout")

    # pin labels, by name
    labels = set()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if (info.layer, info.datatype) in LABEL_LAYERS:
            for shape in top.shapes(layer).each(db.Shapes.STexts):
                labels.add(shape.text_string)
    for name in sorted(set(pins) - labels):
        faults.append(f"pin {name} has no label")
    for name in sorted(labels - set(pins)):
        faults.append(f"label {name} is not a pin of the routed database")

    for fault in faults[:20]:
        print(f"readback: {fault}")
    view = f"{block} GDS {arguments.gds.rsplit('/', 1)[-1]}"
    if faults:
        print(f"readback: {len(faults)} faults in {view}")
        print("readback: FAIL")
        sys.exit(1)
    print(f"readback: PASS {view}, {len(labels)} pin labels")


if __name__ == "__main__":
    main()
