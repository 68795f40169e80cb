import argparse
import os
import sys

import klayout.db as db


def load_options(lyt, lefs, gds_files):
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # the technology's own LEF list counts from the DEF's folder, so it is replaced by absolute paths
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    macros = []
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        macros.append(library)
    config.macro_layouts = macros
    config.macro_resolution_mode = 0
    options.lefdef_config = config
    return options, macros


def library_cells(macros):
    names = set()
    for library in macros:
        for cell in library.each_cell():
            names.add(cell.name)
    return names


def faults_of(layout, top_name, cell_names):
    faults = []
    top = layout.cell(top_name)
    if top is None:
        return [f"no top cell {top_name}"]
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(name for name in used if name not in cell_names and not name.startswith("VIA") and "via" not in name.lower())
    if missing:
        faults.append(f"{len(missing)} cells have no drawn layout: {' '.join(missing[:10])}")
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    if empty:
        faults.append(f"{len(empty)} cells are empty: {' '.join(empty[:10])}")
    vias = [name for name in used if "via" in name.lower()]
    if not vias:
        faults.append("no via cells, so the signal vias were lost")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", action="append", required=True)
    args = parser.parse_args()

    options, macros = load_options(args.lyt, args.lef, args.gds)
    layout = db.Layout()
    layout.read(args.def_file, options)

    faults = faults_of(layout, args.top, library_cells(macros))
    for fault in faults:
        print(f"gds: {fault}", file=sys.stderr)
    if faults:
        return 1

    top = layout.cell(args.top)
    box = top.dbbox()
    print(f"gds: {args.top} {box.width():.3f} x {box.height():.3f} um, {len(list(top.each_inst()))} instances")
    # without the time of writing in the library and cell headers, a rebuild gives the same checksum
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    for path in args.out:
        layout.write(path, save)
        print(f"gds: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
