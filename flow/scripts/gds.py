"""Stream a level's final DEF to GDS with KLayout, cells from the kit's GDS and
partitions from their own final GDS.

Usage: $PYTHON_EXE flow/scripts/gds.py LYT DEF DESIGN OUT GDS... [--empty REGEX]
"""
import os
import re
import sys

import klayout.db as db


def main(argv):
    empty = ""
    if "--empty" in argv:
        index = argv.index("--empty")
        empty = argv[index + 1]
        argv = argv[:index] + argv[index + 2:]
    lyt, def_file, design, out, *streams = argv
    tech = db.Technology()
    tech.load(lyt)
    layout = db.Layout()
    layout.read(def_file, tech.load_layout_options)
    top_index = layout.cell(design).cell_index()
    # cells that the DEF reader made from LEF abstracts are cleared for their streams
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for number, stream in enumerate(streams):
        part = db.Layout()
        part.read(stream)
        tops = [cell.name for cell in part.top_cells()]
        # a partition's generated vias get its own prefix, so that equal names with
        # other geometry at this level cannot merge
        for cell in part.each_cell():
            if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
                cell.name = f"{tops[0]}_{cell.name}"
        temporary = f"{out}.part{number}.gds"
        part.write(temporary)
        layout.read(temporary)
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(layout.cell(design))
    errors = 0
    pattern = re.compile(empty) if empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if pattern and pattern.fullmatch(cell.name):
                print(f"empty cell {cell.name}: a macro whose kit view has no layout")
            else:
                print(f"ERROR: cell {cell.name} has no layout")
                errors += 1
        if cell.name != design and cell.parent_cells() == 0:
            print(f"ERROR: orphan cell {cell.name}")
            errors += 1
    # no time stamp in the library header, so that a rebuilt level streams byte for byte as before
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(out, options)
    for number in range(len(streams)):
        os.remove(f"{out}.part{number}.gds")
    print(f"wrote {out} with {result.cells()} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
