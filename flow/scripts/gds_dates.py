"""gds_dates.py    Rewrite a GDS file with zero dates.

Usage: gds_dates.py GDS

The stream writer stamps the time of writing into BGNLIB and every BGNSTR,
so two rebuilds of one layout differ in those records alone. The file is
rewritten in place, through a temporary file in the same folder.
"""

import os
import sys

import klayout.db as db


def main(path):
    layout = db.Layout()
    layout.read(path)
    temporary = path + ".dates"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(temporary, options)
    os.replace(temporary, path)
    print(f"gds_dates: {path} written with zero dates")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[2])
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
