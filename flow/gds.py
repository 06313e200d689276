"""Stream the final DEF to GDS with the kit's cell and SRAM layouts merged in.

Usage: python3 flow/gds.py DEF OUT_GDS TOP LYT LEF... -- GDS...
"""

import sys

import klayout.db as db


def main(argv):
    split = argv.index("--")
    def_file, out_file, top_name, tech_file = argv[1:5]
    lef_files = argv[5:split]
    gds_files = argv[split + 1:]

    # The technology file names its LEF relative to the DEF's folder, and a
    # DEF streamed from elsewhere then loses its vias with only a warning.
    # The LEF files are therefore given with their full paths.
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        print(f"gds: no cell {top_name} in {def_file}")
        return 1

    via_cells = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]
    if not via_cells:
        print("gds: the DEF was read without vias")
        return 1

    # Cell outlines from the LEF are replaced by the kit's layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds_file in gds_files:
        layout.read(gds_file)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(layout.cell(top_name))

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != top_name and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is not placed")
            errors += 1
    if errors:
        return 1

    merged.write(out_file)
    print(f"gds: {len(via_cells)} via cells, {merged.cells()} cells written to {out_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
