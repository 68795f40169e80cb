#!/usr/bin/env python3
"""Every n-well of a cell reaches a tap cell.

Stands in for the top's n-well item of sign-off's lvs check, which counts the n-wells inside the
tiles but not their taps. Each named cell is read with its own hierarchy, except the cells named
by --skip (the tiles, when the top's own rows are checked); its n-well shapes are merged, and each
merged well must overlap the outline of a tap cell placed in that same scope.

    well_taps.py --gds build/oei_top/final.gds --cell oei_tile --cell oei_top --skip oei_tile
    well_taps.py --gds build/oei_top/final.gds --cell oei_tile --self-test

The self-test deletes the first cell's tap instances in the layout as read and expects misses.
Runs with the klayout Python module ($PYTHON_EXE).
"""
import argparse
import fnmatch
import sys

import klayout.db as db

NWELL = (1, 0)  # the kit's layer map: NWELL on 1/0


def scope_iter(layout, cell, layer, skip):
    it = db.RecursiveShapeIterator(layout, cell, layer)
    if skip:
        it.unselect_cells(skip)
    return it


def tap_outlines(layout, cell, tap_pattern, skip):
    """Outlines of every tap instance below cell, skipped cells left out, in cell's coordinates."""
    region = db.Region()
    it = db.RecursiveInstanceIterator(layout, cell)
    if skip:
        it.unselect_cells(skip)
    while not it.at_end():
        inst_cell = layout.cell(it.inst_cell().cell_index())
        if fnmatch.fnmatch(inst_cell.name, tap_pattern):
            region.insert((it.trans() * it.inst_trans()) * inst_cell.bbox())
        it.next()
    return region


def remove_taps(layout, cell_name, tap_pattern):
    """The bad input of the self-test: the cell's own tap instances deleted."""
    cell = layout.cell(cell_name)
    doomed = [inst for inst in cell.each_inst() if fnmatch.fnmatch(layout.cell(inst.cell_index).name, tap_pattern)]
    for inst in doomed:
        inst.delete()
    return len(doomed)


def check(layout, cell_name, tap_pattern, skip_names):
    cell = layout.cell(cell_name)
    if cell is None:
        raise SystemExit(f"well_taps: no cell {cell_name} in the GDS")
    layer = layout.find_layer(*NWELL)
    if layer is None:
        raise SystemExit("well_taps: the GDS has no n-well layer 1/0")
    skip = " ".join(name for name in skip_names if name != cell_name and layout.cell(name) is not None)
    wells = db.Region(scope_iter(layout, cell, layer, skip))
    wells.merge()
    taps = tap_outlines(layout, cell, tap_pattern, skip)
    if wells.is_empty():
        raise SystemExit(f"well_taps: {cell_name} has no n-well in its scope")
    untapped = wells.not_interacting(taps)
    dbu = layout.dbu
    print(f"{cell_name}: {wells.count()} n-wells, {taps.count()} taps, {untapped.count()} n-wells reach no tap"
          + (f" (skipped: {skip})" if skip else ""))
    for poly in list(untapped.each())[:5]:
        box = poly.bbox()
        print(f"  untapped n-well {box.left * dbu:.3f},{box.bottom * dbu:.3f} to {box.right * dbu:.3f},{box.top * dbu:.3f} um")
    return untapped.count()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[])
    parser.add_argument("--tap", default="TAPCELL_*")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.gds)
    if args.self_test:
        removed = remove_taps(layout, args.cell[0], args.tap)
        print(f"self-test: {removed} tap instances removed from {args.cell[0]}")
        misses = check(layout, args.cell[0], args.tap, args.skip)
        if removed == 0 or misses == 0:
            print("well_taps self-test: a scope without taps passed")
            return 1
        print("well_taps self-test: a scope without taps fails, as it must")
        return 0
    misses = sum(check(layout, name, args.tap, args.skip) for name in args.cell)
    print("PASS" if misses == 0 else f"FAIL: {misses} n-wells reach no tap")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
