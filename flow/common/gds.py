# -----------------------------------------------------------------------------
# gds.py : stream a routed DEF and merge the cell layouts
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def read_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# The LEF and DEF options of the platform's technology file, with the LEF
# files given by their full paths: the reader takes a relative LEF path from
# the DEF's folder, and a macro it cannot find becomes an empty stand-in that
# a mirrored instance is then placed around wrongly
def load_options(tech_file, lef_files):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options


def main():
    arguments = read_arguments()
    layout = db.Layout()
    layout.read(arguments.def_file, load_options(arguments.tech, arguments.lef))

    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        sys.exit(f"ERROR: {arguments.def_file} has {len(tops)} top cells")
    top = layout.cell(tops[0])

    # Cells stand as their LEF views; they are emptied and then filled from
    # the GDS files. Vias keep the geometry that the DEF gave them.
    vias = {cell.cell_index() for cell in layout.each_cell() if cell.name.upper().startswith("VIA")}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.cell_index() not in vias:
            cell.clear()

    # A later file replaces a cell of the same name, so a block's own GDS,
    # given last, brings its cells as they were streamed there
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds_file in arguments.gds:
        layout.read(gds_file, merge)

    # Only the design's own tree is written
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(top.name).copy_tree(top)
    output_top = output.cell(top.name)

    missing = []
    for cell_index in output_top.called_cells():
        cell = output.cell(cell_index)
        if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.allow_empty):
            missing.append(cell.name)
    if missing:
        sys.exit("ERROR: no layout for " + " ".join(sorted(missing)))

    # No dates in the stream, so that the same layout always gives the same
    # bytes, and a block's sign-off still names its GDS after a rebuild
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    output.write(arguments.out, save)
    print(f"wrote {arguments.out}: {len(list(output.each_cell()))} cells")


if __name__ == "__main__":
    main()
