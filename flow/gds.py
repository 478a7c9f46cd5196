import re
import sys

import klayout.db as db


def read_design(def_path, tech_path, lef_paths):
    """The routed design from its DEF, through the platform's layer map, with every LEF named in full."""
    technology = db.Technology()
    technology.load(tech_path)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_paths
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def fill_cells(layout, top, gds_paths):
    """Empties the abstract cells made from LEF views and reads the cells' own layouts into them."""
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_paths:
        layout.read(path)


def drop_unused(layout, top):
    """Removes the library cells that the design does not place."""
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)


def cells_without_layout(layout, top):
    """Names of the cells under the top that have no layout."""
    names = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA_"):
            names.append(cell.name)
    return sorted(names)


def main():
    # Given by klayout -rd: def_file, gds_file, tech_file, lef_files, cell_gds, empty_cells, design.
    layout = read_design(def_file, tech_file, lef_files.split())
    top = layout.cell(design)
    if top is None:
        print(f"gds: {def_file} has no cell {design}")
        return 1
    fill_cells(layout, top, cell_gds.split())
    drop_unused(layout, top)

    # The macros are abstracts without layout and stay empty, black boxes for the checks.
    allowed = re.compile(empty_cells)
    without_layout = cells_without_layout(layout, top)
    missing = [name for name in without_layout if not allowed.fullmatch(name)]
    kept_empty = [name for name in without_layout if allowed.fullmatch(name)]
    for name in kept_empty:
        print(f"gds: {name} has no layout and stays empty")
    for name in missing:
        print(f"gds: {name} has no layout")
    if missing:
        return 1

    layout.write(gds_file)
    instances = sum(1 for _ in top.each_inst())
    print(f"gds: wrote {gds_file}, {instances} instances in {design}, {len(list(top.called_cells()))} cells")
    return 0


sys.exit(main())
