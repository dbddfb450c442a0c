#!/usr/bin/env python3
"""Prints the block's signal pins by edge, interface and layer as a reStructuredText table, from a DEF."""

import argparse
import re
from collections import defaultdict

from check_lef import Unreadable, read_def


def edge_of(box, die):
    distances = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get)


INTERFACES = [("axr_", "AXI read"), ("axw_", "AXI write"), ("reg_", "register port"), ("scan_", "scan"), ("", "clocks, resets, test")]
LAYERS = ["M4", "M5", "M6", "M7"]


def interface_of(name):
    return next(label for prefix, label in INTERFACES if name.startswith(prefix))


def print_table(header, rows):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="the final DEF")
    parser.add_argument("--buses", action="store_true", help="a row for each bus in place of each interface")
    args = parser.parse_args()
    try:
        die, pins = read_def(args.layout)
    except Unreadable as error:
        raise SystemExit(f"unreadable: {error}")

    groups = defaultdict(lambda: defaultdict(list))
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["shapes"]:
            edge = edge_of(box, die)
            key = re.sub(r"\[\d+\]$", "", name) if args.buses else interface_of(name)
            along = (box[1] + box[3]) / 2 - die[1] if edge in ("west", "east") else (box[0] + box[2]) / 2 - die[0]
            groups[edge, key][layer].append(along / 1000)

    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    labels = [label for _, label in INTERFACES]
    rows = []
    for edge, key in sorted(groups, key=lambda item: (order[item[0]], item[1] if args.buses else labels.index(item[1]))):
        layers = groups[edge, key]
        places = [place for found in layers.values() for place in found]
        rows.append([edge, f"``{key}``" if args.buses else key] + [str(len(layers.get(layer, []))) for layer in LAYERS]
                    + [f"{min(places):.3f} to {max(places):.3f}"])
    print_table(["Edge", "Bus" if args.buses else "Interface"] + LAYERS + ["Along the edge (um)"], rows)


if __name__ == "__main__":
    main()
