"""unique_cells.py    Give a block's own GDS cells names of their own.

Usage: unique_cells.py GDS PREFIX

The stream-out names the via cells of a layout after the via (for example
VIA_VIA45_1_2_58_58), so a block and the top that places it can hold cells
of one name and different shapes. The top's merge then joins them into one
cell, and the block's shapes reach the top's vias (run T3: two supply
shorts in lvs). Every cell below the top cell that is neither a kit cell
nor an SRAM stand-in gets PREFIX ahead of its name. The file is rewritten
in place, through a temporary file in the same folder, with zero dates in
BGNLIB and BGNSTR, so that a rebuild of the same layout repeats the GDS
byte for byte.

Exit status 1 if the file holds more than one top cell or a name that
would clash after the renaming.
"""

import os
import re
import sys

import klayout.db as db

# Kit standard cells end in _ASAP7_75t_<Vt>; the SRAM stand-ins have empty
# cells that the top's merge fills from no GDS at all.
KEPT = re.compile(r"(_ASAP7_75t_(L|R|SL|SRAM)$)|^fake")


def main(path, prefix):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"unique_cells: {path} has {len(tops)} top cells")
    top = tops[0]
    names = {cell.name for cell in layout.each_cell()}
    renamed = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or KEPT.search(cell.name):
            continue
        if cell.name.startswith(prefix):
            continue
        new = prefix + cell.name
        if new in names:
            sys.exit(f"unique_cells: {new} already exists in {path}")
        cell.name = new
        renamed += 1
    temporary = path + ".unique"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    # Write zero dates. The writer otherwise stamps the time of writing into
    # BGNLIB and every BGNSTR, and two rebuilds of the same layout differ.
    options.gds2_write_timestamps = False
    layout.write(temporary, options)
    os.replace(temporary, path)
    print(f"unique_cells: {renamed} cells of {top.name} renamed with prefix {prefix}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
