"""Layout of the block with ECO a alone: the base top's GDS with the ECO bank's cell in place of the base bank's."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the base top's GDS")
    parser.add_argument("--bank", required=True, help="the ECO bank's GDS")
    parser.add_argument("--cell", default="ccc_bank")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top)
    bank_layout = db.Layout()
    bank_layout.read(args.bank)
    if layout.dbu != bank_layout.dbu:
        sys.exit(f"database units differ: {layout.dbu} and {bank_layout.dbu}")

    target = layout.cell(args.cell)
    source = bank_layout.cell(args.cell)
    if target is None or source is None:
        sys.exit(f"no cell {args.cell} in {args.top if target is None else args.bank}")
    instances = sum(1 for _ in target.each_parent_inst())
    if instances == 0:
        sys.exit(f"{args.cell} is not placed in {args.top}")
    old_box = target.bbox()

    # The base bank's own subcells go, cells that the top uses as well stay
    layout.prune_subcells(target.cell_index(), -1)
    target.clear()

    # Cells that the top already holds under the same name (the kit's cells) are shared, and the rest are copied
    # from the ECO bank's file, children first
    layers = {index: layout.layer(bank_layout.get_info(index)) for index in bank_layout.layer_indices()}
    mapped = {}
    wanted = set(source.called_cells()) | {source.cell_index()}
    for index in bank_layout.each_cell_bottom_up():
        if index not in wanted:
            continue
        cell = bank_layout.cell(index)
        if index == source.cell_index():
            copy = target
        elif layout.has_cell(cell.name):
            mapped[index] = layout.cell(cell.name).cell_index()
            continue
        else:
            copy = layout.create_cell(cell.name)
        for layer, target_layer in layers.items():
            copy.shapes(target_layer).insert(cell.shapes(layer))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[array.cell_index]
            copy.insert(array)
        mapped[index] = copy.cell_index()

    if target.bbox() != old_box:
        sys.exit(f"the ECO bank's extent {target.bbox()} differs from the base bank's {old_box}")
    layout.write(args.out)
    print(f"{args.out}: {args.cell} from {args.bank}, {instances} instances in the top")


if __name__ == "__main__":
    main()
