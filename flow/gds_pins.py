#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

PIN_DATATYPE = 251
LABEL_DATATYPE = 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    ports = set()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", Path(args.def_file).read_text(), re.S | re.M)
    if not section:
        sys.exit(f"flow/gds_pins.py: no PINS section in {args.def_file}")
    for name in re.findall(r"^\s*-\s+(\S+)", section.group(1), re.M):
        ports.add(name.replace("\\", ""))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # a port counts once a label of its name stands on a pin shape of the same layer
    pins = {}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN_DATATYPE:
            pins[info.layer] = db.Region(top.shapes(index))
        elif info.datatype == LABEL_DATATYPE:
            labels[info.layer] = [(shape.text.string, shape.text.trans.disp) for shape in top.shapes(index).each() if shape.is_text()]
    found = set()
    for layer, texts in labels.items():
        region = pins.get(layer, db.Region())
        for name, point in texts:
            probe = db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
            if not (region & probe).is_empty():
                found.add(name)
    missing = sorted(ports - found)
    print(f"{len(ports)} ports, {len(ports & found)} with a pin shape ({PIN_DATATYPE}) and a label ({LABEL_DATATYPE}) in {args.gds}")
    if missing:
        print(f"FAIL ports without pin shape and label: {' '.join(missing[:20])}")
        sys.exit(1)


if __name__ == "__main__":
    main()
