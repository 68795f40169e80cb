import argparse
import os
import sys

import klayout.db as db


def same_drawing(layout, first, second):
    # the DEF reader draws a via as polygons where a library has boxes, so shapes are compared as areas
    numbers = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        numbers.setdefault((info.layer, info.datatype), []).append(layer)
    for layers in numbers.values():
        areas = [db.Region(), db.Region()]
        labels = [set(), set()]
        for side, cell in enumerate((first, second)):
            for layer in layers:
                for shape in cell.shapes(layer).each():
                    if shape.is_text():
                        labels[side].add((shape.text_string, str(shape.text_pos)))
                    else:
                        areas[side].insert(shape.polygon)
        if labels[0] != labels[1] or not (areas[0] ^ areas[1]).is_empty():
            return False
    children = [sorted((layout.cell(inst.cell_index).name, str(inst.cplx_trans)) for inst in cell.each_inst())
                for cell in (first, second)]
    return children[0] == children[1]


def fold_copies(layout):
    """Second copies of a library cell (NAME$1) are replaced by the first, so every cell keeps its name."""
    copies = {}
    for cell in layout.each_cell():
        base, mark, suffix = cell.name.rpartition("$")
        if mark and suffix.isdigit() and layout.cell(base) is not None:
            copies[cell.cell_index()] = layout.cell(base).cell_index()
    # a copy must equal its first cell; only then is it folded
    unequal = sorted(layout.cell(copy).name for copy, original in copies.items()
                     if not same_drawing(layout, layout.cell(copy), layout.cell(original)))
    if unequal:
        return unequal
    for cell in layout.each_cell():
        moved = [inst for inst in cell.each_inst() if inst.cell_index in copies]
        for inst in moved:
            inst.cell_index = copies[inst.cell_index]
    for copy in copies:
        layout.delete_cell(copy)
    return []


def main():
    parser = argparse.ArgumentParser(description="merge the top's DEF with the layouts of its cells and blocks")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--abstract", action="append", default=[],
                        help="a macro drawn from its LEF, because the kit has no layout for it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # the technology's LEF list counts from the DEF's folder, so absolute paths replace it
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("gds: no top cell %s in %s" % (args.top, args.def_file))

    # a cell drawn in two libraries comes in twice, the second copy named with a $ suffix
    unequal = fold_copies(layout)
    if unequal:
        sys.exit("gds: %d cells are drawn differently in two libraries: %s" % (len(unequal), " ".join(unequal[:10])))
    drawn = {cell.name for library in libraries for cell in library.each_cell()}
    used = {layout.cell(index).name for index in top.called_cells()}
    faults = []
    missing = sorted(name for name in used if name.split("$")[0] not in drawn
                     and name not in args.abstract and "via" not in name.lower())
    if missing:
        faults.append("%d cells have no layout: %s" % (len(missing), " ".join(missing[:10])))
    empty = sorted(name for name in used if layout.cell(name).is_empty() and name not in args.abstract)
    if empty:
        faults.append("%d cells are empty: %s" % (len(empty), " ".join(empty[:10])))
    if not any("via" in name.lower() for name in used):
        faults.append("no via cells, so the signal vias were lost")
    for fault in faults:
        print("gds: " + fault, file=sys.stderr)
    if faults:
        sys.exit(1)

    # without the time of writing in the library and cell headers, a rebuild gives the same checksum
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print("gds: %s, %d cells under %s" % (args.out, len(used), args.top))


if __name__ == "__main__":
    main()
