#!/usr/bin/env python3
"""Writes the block's LEF abstract from the shapes that flow/handoff.tcl lists."""

import argparse
from collections import defaultdict


def read_shapes(path):
    setup = {"reserved": {}, "obstruct": []}
    pins = defaultdict(lambda: {"shapes": []})
    supplies = defaultdict(lambda: {"shapes": []})
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "design":
                setup["design"] = words[1]
            elif kind == "units":
                setup["units"] = int(words[1])
            elif kind == "die":
                setup["die"] = tuple(int(word) for word in words[1:5])
            elif kind == "obstruct":
                setup["obstruct"] = words[1:]
            elif kind == "reserved":
                layer, direction, offset, pitch, keep = words[1:6]
                setup["reserved"][layer] = (direction, int(offset), int(pitch), int(keep))
            elif kind == "clearance":
                setup["clearance"] = int(words[1])
            elif kind == "pin":
                entry = pins[words[1]]
                entry["direction"], entry["use"] = words[2], words[3]
                entry["shapes"].append((words[4], tuple(int(value) for value in words[5:9])))
            elif kind == "supply":
                entry = supplies[words[1]]
                entry["use"] = words[2]
                entry["shapes"].append((words[3], tuple(int(value) for value in words[4:8])))
            else:
                raise SystemExit(f"{path}: unknown line: {line.strip()}")
    for key in ("design", "units", "die", "clearance"):
        if key not in setup:
            raise SystemExit(f"{path}: no {key} line")
    return setup, pins, supplies


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(base, holes):
    """Rectangles of base less the holes, in horizontal slabs, equal slabs merged."""
    inside = [(max(h[0], base[0]), max(h[1], base[1]), min(h[2], base[2]), min(h[3], base[3]))
              for h in holes if overlaps(h, base)]
    if not inside:
        return [base]
    edges = sorted({base[1], base[3]} | {h[1] for h in inside} | {h[3] for h in inside})
    result = []
    open_rects = {}
    for y0, y1 in zip(edges, edges[1:]):
        covered = sorted((h[0], h[2]) for h in inside if h[1] < y1 and h[3] > y0)
        spans = []
        x = base[0]
        for left, right in covered:
            if left > x:
                spans.append((x, left))
            x = max(x, right)
        if x < base[2]:
            spans.append((x, base[2]))
        still_open = {}
        for span in spans:
            if span in open_rects:
                still_open[span] = open_rects.pop(span)
            else:
                still_open[span] = y0
        for (left, right), start in open_rects.items():
            result.append((left, start, right, y0))
        open_rects = still_open
    for (left, right), start in open_rects.items():
        result.append((left, start, right, edges[-1]))
    return result


def reserved_strips(die, direction, offset, pitch, keep):
    """The die between the keep-outs of the reserved centre lines of one layer."""
    x0, y0, x1, y1 = die
    low, high = (y0, y1) if direction == "horizontal" else (x0, x1)
    strips = []
    index = (low - offset) // pitch - 1
    while offset + index * pitch < high:
        start = max(low, offset + index * pitch + keep)
        end = min(high, offset + (index + 1) * pitch - keep)
        if start < end:
            if direction == "horizontal":
                strips.append((x0, start, x1, end))
            else:
                strips.append((start, y0, end, y1))
        index += 1
    return strips


def grow(rect, amount):
    return (rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount)


def obstructions(setup, pins):
    die = setup["die"]
    holes = defaultdict(list)
    for pin in pins.values():
        for layer, rect in pin["shapes"]:
            holes[layer].append(grow(rect, setup["clearance"]))
    result = {}
    for layer in setup["obstruct"]:
        if layer in setup["reserved"]:
            base = reserved_strips(die, *setup["reserved"][layer])
        else:
            base = [die]
        rects = []
        for rect in base:
            rects.extend(subtract(rect, holes[layer]))
        result[layer] = rects
    return result


def write_lef(path, setup, pins, supplies, obstructed):
    units = setup["units"]
    design = setup["design"]
    x0, y0, x1, y1 = setup["die"]

    def um(value):
        return f"{value / units:.3f}"

    def rect_line(rect):
        return f"        RECT {um(rect[0] - x0)} {um(rect[1] - y0)} {um(rect[2] - x0)} {um(rect[3] - y0)} ;"

    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {design}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {design} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {um(x1 - x0)} BY {um(y1 - y0)} ;",
    ]
    for name in sorted(pins):
        pin = pins[name]
        lines += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;", "    PORT"]
        for layer, rect in pin["shapes"]:
            lines += [f"      LAYER {layer} ;", rect_line(rect)]
        lines += ["    END", f"  END {name}"]
    for name in sorted(supplies):
        supply = supplies[name]
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {supply['use']} ;", "    SHAPE ABUTMENT ;", "    PORT"]
        by_layer = defaultdict(list)
        for layer, rect in supply["shapes"]:
            by_layer[layer].append(rect)
        for layer in sorted(by_layer):
            lines.append(f"      LAYER {layer} ;")
            lines += [rect_line(rect) for rect in sorted(by_layer[layer])]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in setup["obstruct"]:
        lines.append(f"      LAYER {layer} ;")
        lines += [rect_line(rect) for rect in sorted(obstructed[layer])]
    lines += ["  END", f"END {design}", "", "END LIBRARY", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shapes")
    parser.add_argument("lef")
    args = parser.parse_args()
    setup, pins, supplies = read_shapes(args.shapes)
    if not pins or not supplies:
        raise SystemExit(f"{args.shapes}: no signal pins or no supply straps")
    obstructed = obstructions(setup, pins)
    write_lef(args.lef, setup, pins, supplies, obstructed)
    count = sum(len(rects) for rects in obstructed.values())
    print(f"abstract: {len(pins)} signal pins, {len(supplies)} supply pins, {count} obstruction rectangles")


if __name__ == "__main__":
    main()
