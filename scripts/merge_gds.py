import argparse
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("def_file", help="routed DEF of the design")
    parser.add_argument("gds_file", help="GDS to write")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    return parser.parse_args()


def read_def(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def lef_macros(files):
    names = set()
    for path in files:
        with open(path) as handle:
            names.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    return names


def cell_layouts(files):
    """{cell name: cell} over all the GDS files, and the layouts, which must outlive their cells."""
    found, layouts = {}, []
    for path in files:
        library = db.Layout()
        library.read(path)
        layouts.append(library)
        for cell in library.each_cell():
            found.setdefault(cell.name, cell)
    return found, layouts


def main():
    args = arguments()
    layout = read_def(args)
    top = layout.top_cell()
    library, library_layouts = cell_layouts(args.cells)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None

    # CELL LAYOUTS
    # Each cell of the LEFs that the DEF places is emptied of its LEF shapes and
    # takes the library's layout in their place. Vias stay as the DEF draws them.
    macros = lef_macros(args.lef)
    missing = []
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        if cell.name not in macros:
            continue
        source = library.get(cell.name)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
        elif allowed and allowed.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} has no layout and keeps its LEF pins")
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    # PIN SHAPES
    # The DEF's pins come in on the pin datatype alone, which the DRC deck does
    # not read, so each is drawn on the metal too for the wires that meet it.
    pins = 0
    for info in list(layout.layer_infos()):
        if info.datatype == 251:
            drawn = layout.layer(info.layer, 0)
            for shape in top.shapes(layout.layer(info)).each():
                top.shapes(drawn).insert(shape)
                pins += 1
    print(f"merge_gds: {pins} pin shapes drawn on their metal")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    top.write(args.gds_file, options)
    print(f"merge_gds: wrote {args.gds_file} with {len(library)} library cells, top cell {top.name}")


if __name__ == "__main__":
    main()
