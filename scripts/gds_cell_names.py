#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def names_below(layout, name):
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"gds_cell_names: no cell {name}")
    return {layout.cell(index).name: index for index in cell.called_cells()}


def library_name(name):
    # a reader gives a second cell of the same name a $N suffix
    base, mark, suffix = name.rpartition("$")
    return base if mark and suffix.isdigit() else name


def same_drawing(layout_a, index_a, layout_b, index_b):
    # shapes are compared as areas, because the DEF reader draws polygons where a library has boxes
    drawn = []
    for layout, index in ((layout_a, index_a), (layout_b, index_b)):
        cell = layout.cell(index)
        areas = {}
        labels = set()
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            region = areas.setdefault((info.layer, info.datatype), db.Region())
            for shape in cell.shapes(layer).each():
                if shape.is_text():
                    labels.add((info.layer, info.datatype, shape.text_string, str(shape.text_pos)))
                else:
                    region.insert(shape.polygon)
        children = sorted((library_name(layout.cell(inst.cell_index).name), str(inst.cplx_trans))
                          for inst in cell.each_inst())
        drawn.append((areas, labels, children))
    (areas_a, labels_a, children_a), (areas_b, labels_b, children_b) = drawn
    if labels_a != labels_b or children_a != children_b:
        return False
    empty = db.Region()
    return all((areas_a.get(number, empty) ^ areas_b.get(number, empty)).is_empty()
               for number in set(areas_a) | set(areas_b))


def compare(merged, block, cell_name, kit_names, label):
    below = names_below(merged, cell_name)
    expected = names_below(block, cell_name)
    every = {cell.name for cell in merged.each_cell()}
    renamed = sorted(name for name in below if name not in expected and library_name(name) in expected)
    missing = sorted(set(expected) - {library_name(name) for name in below})
    extra = sorted(name for name in below if library_name(name) not in expected)
    print(f"{cell_name}: {len(below)} cells below it in {label}, {len(expected)} in the block's own GDS")

    # renamed copies, and whether each is still drawn as the block's own cell
    changed = 0
    for name in renamed:
        original = library_name(name)
        kept = same_drawing(merged, below[name], block, expected[original])
        changed += not kept
        origin = "kit" if original in kit_names else "block"
        twin = ", beside the top's own cell of that name" if original in every else ""
        print(f"  renamed {original} -> {name} ({origin} cell, drawing {'kept' if kept else 'CHANGED'}{twin})")
    for name in missing:
        print(f"  missing {name}")
    for name in extra:
        print(f"  not in the block's own GDS: {name}")

    taps = sorted(name for name in below if library_name(name).startswith("TAPCELL"))
    for name in taps:
        print(f"  tap cell {name}: {'renamed' if name in renamed else 'kept'}")
    if not taps:
        print(f"  no tap cell below {cell_name}")

    twice = sorted(name for name in every if library_name(name) != name and library_name(name) in every)
    print(f"{len(renamed)} renamed ({changed} drawn differently), {len(missing)} missing, {len(extra)} extra, "
          f"{len(taps)} tap cells; {len(twice)} cells of the layout are held twice under two names")
    return renamed, missing, taps


def main():
    parser = argparse.ArgumentParser(description="the cells below a block keep their names in the merged GDS")
    parser.add_argument("--gds", required=True, help="the merged layout")
    parser.add_argument("--cell", required=True, help="the block's cell")
    parser.add_argument("--block-gds", required=True, help="the block's own layout")
    parser.add_argument("--kit", action="append", default=[], help="a kit library, for the names it holds")
    parser.add_argument("--self-test", action="store_true",
                        help="a copy with the block's tap cell renamed must fail")
    args = parser.parse_args()

    merged = read(args.gds)
    block = read(args.block_gds)
    kit_names = set()
    for path in args.kit:
        kit_names.update(cell.name for cell in read(path).each_cell())

    if args.self_test:
        taps = sorted(name for name in names_below(merged, args.cell) if library_name(name).startswith("TAPCELL"))
        if not taps:
            print(f"gds_cell_names self-test: no tap cell below {args.cell} to rename")
            return 1
        bad_name = library_name(taps[0]) + "$9"
        merged.cell(taps[0]).name = bad_name
        print(f"self-test: {taps[0]} renamed {bad_name}")
        renamed, missing, _ = compare(merged, block, args.cell, kit_names, "the copy")
        if bad_name not in renamed:
            print("gds_cell_names self-test: the renamed tap cell was not found")
            return 1
        print("gds_cell_names self-test: the renamed tap cell fails, as it must")
        return 0

    renamed, missing, taps = compare(merged, block, args.cell, kit_names, args.gds)
    if renamed or missing or not taps:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
