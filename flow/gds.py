"""Stream a level's final DEF to GDS with the kit's layer map.

The DEF is read with the technology's LEF-DEF options and the LEF files that
the layout was made with. Each cell that has a drawn layout (the standard
cells, and at the top the hardened slice) then takes that layout from its GDS
file; a macro with none (the memories) keeps its LEF pins and stays a black
box. Cells are kept as instances.

usage: gds.py DEF OUT.gds LYT --lef FILE... --gds FILE...
"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("lyt")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    # The LEF paths are given in full: the technology's own are relative to
    # the DEF's folder, and a missing one loses the vias, or turns a macro
    # into an empty one placed without its mirror offset, with only a
    # warning.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    for path in options.lefdef_config.lef_files:
        if not os.path.isfile(path):
            sys.exit(f"error: no LEF file {path}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"error: the DEF gave {len(tops)} top cells")
    top = tops[0]
    used = {layout.cell(index).name for index in top.called_cells()}
    # Only cells that the LEF files define need a drawn layout; the rest are
    # the DEF's vias, which the reader draws itself.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macros.add(words[1])
    used &= macros

    drawn = set()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        names = {cell.name for cell in library.each_cell()}
        drawn |= names & used
        layout.read(path, merge)

    # Cells of the libraries that the design does not use are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    missing = sorted(name for name in used if name not in drawn)
    print(f"{len(used)} cells under {top.name}, {len(drawn)} drawn, "
          f"{len(missing)} kept as LEF views: {' '.join(missing)}")
    for name in missing:
        if not name.startswith("fakeram") and not name.startswith("fakeregfile"):
            sys.exit(f"error: {name} has no drawn layout")

    # Every instance must lie inside the die, which a macro placed mirrored
    # without its LEF size does not.
    with open(args.def_file) as def_text:
        for line in def_text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                def_units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [float(word) for word in line.replace("(", " ").replace(")", " ").split()[1:5]]
                break
    die = db.DBox(*[number / def_units for number in numbers])
    for instance in top.each_inst():
        box = instance.dbbox()
        if not box.empty() and (not die.contains(box.p1) or not die.contains(box.p2)):
            sys.exit(f"error: {layout.cell(instance.cell_index).name} at {instance.dcplx_trans} lies outside the die")

    # Without dates in the file, the same layout gives the same bytes.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
