#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# ASAP7 layer map (asap7.lyp)
NWELL = (1, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)
LISD = (17, 0)
V0 = (18, 0)
M1 = (19, 0)
M1_PIN = (19, 251)
SUPPLY = "VDD"


def own_region(layout, cell, number):
    layer = layout.find_layer(*number)
    region = db.Region()
    if layer is not None:
        region.insert(cell.shapes(layer))
    return region


def supply_rails(layout, cell):
    rails = own_region(layout, cell, M1)
    points = db.Region()
    for number in (M1_PIN, M1):
        layer = layout.find_layer(*number)
        if layer is None:
            continue
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            if shape.text_string == SUPPLY:
                position = shape.text_pos
                points.insert(db.Box(position.x - 1, position.y - 1, position.x + 1, position.y + 1))
    return rails.interacting(points)


# a tie is n+ diffusion in the cell's own n-well whose source-drain contact reaches, through V0, the
# cell's own M1 rail labelled VDD; it is found by drawing, not by name, so a renamed tap still counts
def well_ties(layout, cell):
    well = own_region(layout, cell, NWELL)
    if well.is_empty():
        return db.Region()
    diffusion = own_region(layout, cell, ACTIVE) & own_region(layout, cell, NSELECT) & well
    if diffusion.is_empty():
        return db.Region()
    vias = own_region(layout, cell, V0).interacting(supply_rails(layout, cell))
    contacts = own_region(layout, cell, LISD).interacting(vias)
    return diffusion.interacting(contacts)


def find_ties(layout):
    ties = {}
    for cell in layout.each_cell():
        region = well_ties(layout, cell)
        if not region.is_empty():
            ties[cell.cell_index()] = region
    return ties


def draw_ties(layout, ties):
    scratch = layout.insert_layer(db.LayerInfo("well_tie"))
    for index, region in ties.items():
        layout.cell(index).shapes(scratch).insert(region)
    return scratch


def flat_count(region):
    # count() on a region read through a cell's iterator counts every placement of that cell in the layout
    return sum(1 for _ in region.each())


def scope_region(layout, cell, layer, skip):
    it = db.RecursiveShapeIterator(layout, cell, layer)
    if skip:
        it.unselect_cells(skip)
    return db.Region(it)


def check(layout, cell_name, skip_names, scratch):
    cell = layout.cell(cell_name)
    if cell is None:
        raise SystemExit(f"well_taps: no cell {cell_name} in the GDS")
    nwell = layout.find_layer(*NWELL)
    if nwell is None:
        raise SystemExit("well_taps: the GDS has no n-well layer 1/0")
    skip = [layout.cell(name).cell_index() for name in skip_names
            if name != cell_name and layout.cell(name) is not None]
    wells = scope_region(layout, cell, nwell, skip)
    wells.merge()
    if wells.is_empty():
        raise SystemExit(f"well_taps: {cell_name} has no n-well in its scope")
    ties = scope_region(layout, cell, scratch, skip)
    untapped = wells.not_interacting(ties)
    skipped = " ".join(layout.cell(index).name for index in skip)
    misses = flat_count(untapped)
    print(f"{cell_name}: {flat_count(wells)} n-wells, {flat_count(ties)} well ties, {misses} n-wells hold no tie"
          + (f" (skipped: {skipped})" if skip else ""))
    dbu = layout.dbu
    for polygon in list(untapped.each())[:5]:
        box = polygon.bbox()
        print(f"  untied n-well {box.left * dbu:.3f},{box.bottom * dbu:.3f} to {box.right * dbu:.3f},{box.top * dbu:.3f} um")
    return misses


def report_carriers(layout, carriers, names):
    used = set()
    for name in names:
        cell = layout.cell(name)
        if cell is not None:
            used.add(cell.cell_index())
            used.update(cell.called_cells())
    for index in sorted(carriers, key=lambda index: layout.cell(index).name):
        if index in used:
            print(f"well ties drawn in {layout.cell(index).name}: {flat_count(carriers[index])} in each")
    # a cell named as a tap but drawn without a tie is reported, and its wells count as misses
    for index in sorted(used):
        name = layout.cell(index).name
        if name.startswith("TAPCELL") and index not in carriers:
            print(f"well_taps: {name} is named as a tap but has no well tie")


def without_carriers(layout, cell_name, carriers):
    cell = layout.cell(cell_name)
    doomed = [inst for inst in cell.each_inst() if inst.cell_index in carriers]
    for inst in doomed:
        inst.delete()
    return f"{len(doomed)} instances of tie cells deleted from {cell_name}"


def without_nselect(layout, cell_name, carriers):
    nselect = layout.find_layer(*NSELECT)
    below = set(layout.cell(cell_name).called_cells()) & set(carriers)
    for index in below:
        layout.cell(index).shapes(nselect).clear()
    return f"n-select cleared in the tie cells below {cell_name} ({len(below)}), whose instances stay placed"


def self_test(path, cell_name, skip_names):
    layout = db.Layout()
    layout.read(path)
    ties = find_ties(layout)
    report_carriers(layout, ties, [cell_name])
    clean = check(layout, cell_name, skip_names, draw_ties(layout, ties))

    failed = 0
    for damage in (without_carriers, without_nselect):
        layout = db.Layout()
        layout.read(path)
        carriers = find_ties(layout)
        print(f"self-test: {damage(layout, cell_name, carriers)}")
        misses = check(layout, cell_name, skip_names, draw_ties(layout, find_ties(layout)))
        if not carriers or misses <= clean:
            print(f"well_taps self-test: the copy with {damage.__name__} passed with {misses} misses")
            failed += 1
    if failed:
        return 1
    print("well_taps self-test: both bad copies fail, as they must")
    return 0


def main():
    parser = argparse.ArgumentParser(description="every n-well of a cell holds a well tie drawn to VDD")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[])
    parser.add_argument("--self-test", action="store_true",
                        help="two bad copies of the first cell, without its tie cells and without their n-select, must fail")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.gds, args.cell[0], args.skip)

    layout = db.Layout()
    layout.read(args.gds)
    ties = find_ties(layout)
    if not ties:
        print("FAIL: no cell of the GDS draws a well tie")
        return 1
    report_carriers(layout, ties, args.cell)
    scratch = draw_ties(layout, ties)
    misses = sum(check(layout, name, args.skip, scratch) for name in args.cell)
    print("PASS" if misses == 0 else f"FAIL: {misses} n-wells hold no tie")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
