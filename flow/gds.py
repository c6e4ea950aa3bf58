import re
import sys

import klayout.db as db


def main(args):
    def_file, lyt_file, out_file = args[:3]
    rest = args[3:]
    gds_files, lef_files, empty = [], [], []
    target = gds_files
    for arg in rest:
        if arg == "--lef":
            target = lef_files
        elif arg == "--empty":
            target = empty
        else:
            target.append(arg)

    # READ THE DEF
    # The technology's reader options give the layer map; its LEF paths count from the DEF's folder,
    # and the cell and macro LEFs are added so that every master is known.
    tech = db.Technology()
    tech.load(lyt_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = list(config.lef_files) + lef_files
    config.read_lef_with_def = True
    config.produce_regions = False
    config.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Every cell but the top and the vias is emptied and takes its layout from the kit's GDS.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds_file in gds_files:
        layout.read(gds_file)

    # Only the design's own tree is written.
    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(top.name)
    final_top.copy_tree(top)

    missing = []
    for cell in final.each_cell():
        if cell.cell_index() == final_top.cell_index() or not cell.is_empty():
            continue
        if any(re.fullmatch(pattern, cell.name) for pattern in empty):
            print(f"GDS {cell.name} has no layout of its own and stays a black box")
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"GDS cells without a layout: {' '.join(sorted(missing))}")

    final.write(out_file)
    print(f"GDS {out_file}: {final.cells()} cells, top {final_top.name}")


if __name__ == "__main__":
    main(sys.argv[1:])
