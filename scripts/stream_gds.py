import argparse
import os
import re
import sys

import klayout.db as db


def shape_count(layout, cell):
    """Shapes of the cell itself, on every layer, and its instances."""
    return (sum(cell.shapes(layer).size() for layer in layout.layer_indexes()), cell.child_instances())


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF out to GDS with the cells' own layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True, help="name of the design's cell")
    parser.add_argument("--lefs", required=True, help="file with the LEFs to read, one a line")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts to merge")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    args = parser.parse_args()

    # KIT TECHNOLOGY
    # The platform's layer map, with the LEFs given in full, since the
    # technology's own LEF paths count from the DEF's folder and vias would
    # be lost without a warning that stops the run.
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")
    technology = db.Technology()
    technology.load(os.path.join(kit, "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    with open(args.lefs) as handle:
        config.lef_files = [os.path.abspath(line.strip()) for line in handle if line.strip()]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # CELL LAYOUTS
    # The cells that the DEF reader made from the LEFs are emptied and
    # filled again from the layouts, keeping the vias it made. Those vias
    # take the design's name first: the reader names a via cell after the
    # DEF's via (VIA_VIA45_1_2_58_58), a hardened block's GDS carries vias
    # of the same names drawn for its own grid, and reading that GDS adds
    # its shapes to the cell of the same name. At the top every M4 to M5
    # via of its 0.12 um straps so took the engine's 0.312 um M5 plate,
    # which the deck reads as M5 bends, even-multiple widths and spacing
    # misses along the top's own straps (M5.AUX.3, M5.W.3, M5.S.1).
    # The design's cell and its vias must come out of each read unchanged.
    drawn = {args.top: None}
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top_index:
            continue
        if cell.name.startswith("VIA_"):
            name = f"{args.top}_{cell.name}"
            layout.rename_cell(cell.cell_index(), name)
            drawn[name] = None
        else:
            cell.clear()
    drawn = {name: shape_count(layout, layout.cell(name)) for name in drawn}
    errors = 0
    for gds in args.gds:
        layout.read(gds)
        for name, count in drawn.items():
            if shape_count(layout, layout.cell(name)) != count:
                print(f"cell {name} took shapes from {gds}, which has a cell of the same name")
                errors += 1

    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            print(f"cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"cell {cell.name} is not placed in {args.top}")
            errors += 1
    result.write(args.gds_file)
    print(f"{args.gds_file}: {sum(1 for _ in result.each_cell())} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
