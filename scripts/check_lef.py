#!/usr/bin/env python3
"""Checks the block's LEF abstract against the final DEF and the chip's reserved tracks."""

import argparse
import re
import sys
from collections import defaultdict

# The chip owns every fourth M6 and M7 track, counted from the die origin. The figures are those
# of the reserved-track rule in scripts/check_rules.tcl, in nm.
RESERVED = {"M6": "horizontal", "M7": "vertical"}
RESERVED_OFFSET = 16
RESERVED_PITCH = 256
HALF_MIN_WIDTH = 16
MIN_WIDTH = 32
MIN_WIDTH_SPACING = 32
WIDE_SPACING = 72

OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = {"M8", "M9"}
SAMPLE_STEP = 1000                     # between coverage samples, nm
PIN_REACH = 500                        # around a pin where the obstruction may stop, nm
EXAMPLES = 20


class Unreadable(Exception):
    pass


def nm(text):
    return round(float(text) * 1000)


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Die, and for each pin its direction, use and shapes as (layer, box) in nm."""
    units = None
    die = None
    pins = {}
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    with stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise Unreadable(f"{path}: the die is not a rectangle")
                die = values
            elif line.startswith("PINS"):
                text = []
                for line in stream:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                pins = parse_def_pins(" ".join(text))
                break
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA before PINS")
    scale = 1000 / units
    die = tuple(round(value * scale) for value in die)
    for pin in pins.values():
        pin["shapes"] = sorted((layer, tuple(round(value * scale) for value in box)) for layer, box in pin["shapes"])
    return die, pins


def parse_def_pins(text):
    pins = {}
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "DIRECTION":
                    pin["direction"] = words[index + 2]
                elif key == "USE":
                    pin["use"] = words[index + 2]
                elif key == "PORT":
                    ports.append({"shapes": [], "at": None})
                elif key == "LAYER":
                    if not ports:
                        ports.append({"shapes": [], "at": None})
                    layer = words[index + 2]
                    numbers = []
                    scan = index + 3
                    while len(numbers) < 4 and scan < len(words):
                        if re.fullmatch(r"-?\d+", words[scan]):
                            numbers.append(int(words[scan]))
                        scan += 1
                    ports[-1]["shapes"].append((layer, numbers))
                elif key in ("PLACED", "FIXED", "COVER"):
                    if not ports:
                        ports.append({"shapes": [], "at": None})
                    x, y, orientation = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                    ports[-1]["at"] = (x, y, orientation)
            index += 1
        for port in ports:
            if port["at"] is None:
                continue
            x, y, orientation = port["at"]
            turn = ORIENTATIONS.get(orientation)
            if turn is None:
                raise Unreadable(f"pin {name}: orientation {orientation}")
            for layer, (ax, ay, bx, by) in port["shapes"]:
                ax, ay = turn(ax, ay)
                bx, by = turn(bx, by)
                pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
        pins[name] = pin
    return pins


# LEF
def read_lef(path):
    """Size, pins and obstructions of the one macro in the file, in nm."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(str(error))
    text = re.sub(r"#.*", "", text)
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, wanted one")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        pins[name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(layer_rects(body)),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    obstructions = layer_rects(obstruction.group(1)) if obstruction else []
    return (nm(size.group(1)), nm(size.group(2))), pins, obstructions


def layer_rects(body):
    shapes = []
    layer = None
    words = body.replace(";", " ; ").split()
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
        elif word == "RECT":
            end = words.index(";", index)
            values = [nm(value) for value in words[index + 1:end] if value != "MASK"][-4:]
            if layer is None or len(values) != 4:
                raise Unreadable(f"RECT without a layer or four numbers: {' '.join(words[index:end])}")
            box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
            shapes.append((layer, box))
            index = end
        elif word in ("POLYGON", "PATH", "VIA"):
            raise Unreadable(f"{word} shapes are not read")
        index += 1
    return shapes


# RESERVED TRACKS
def crosses_reserved(layer, box):
    """A shape crosses when a reserved centre line lies under it or within its keep-out."""
    x0, y0, x1, y1 = box
    low, high = (y0, y1) if RESERVED[layer] == "horizontal" else (x0, x1)
    width = min(x1 - x0, y1 - y0)
    keep = HALF_MIN_WIDTH + (WIDE_SPACING if width > MIN_WIDTH else MIN_WIDTH_SPACING)
    index = (low - keep - RESERVED_OFFSET) // RESERVED_PITCH + 1
    centre = RESERVED_OFFSET + index * RESERVED_PITCH
    return centre < high + keep


# COVERAGE
class Index:
    """Boxes bucketed on a coarse grid, for point queries."""

    def __init__(self, boxes, cell=5000):
        self.cell = cell
        self.buckets = defaultdict(list)
        for box in boxes:
            for i in range(box[0] // cell, (box[2] - 1) // cell + 1):
                for j in range(box[1] // cell, (box[3] - 1) // cell + 1):
                    self.buckets[i, j].append(box)

    def covers(self, x, y):
        for box in self.buckets.get((x // self.cell, y // self.cell), ()):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return True
        return False


def sample_points(layer, die):
    """Points that the obstruction of a layer must cover: a grid, or on M6 and M7 the lines
    midway between reserved centre lines."""
    x0, y0, x1, y1 = die
    if layer not in RESERVED:
        for x in range(x0 + SAMPLE_STEP // 2, x1, SAMPLE_STEP):
            for y in range(y0 + SAMPLE_STEP // 2, y1, SAMPLE_STEP):
                yield x, y
        return
    horizontal = RESERVED[layer] == "horizontal"
    low, high = (y0, y1) if horizontal else (x0, x1)
    start, end = (x0, x1) if horizontal else (y0, y1)
    middle = RESERVED_OFFSET + RESERVED_PITCH // 2 + ((low - RESERVED_OFFSET) // RESERVED_PITCH) * RESERVED_PITCH
    while middle < high:
        if middle > low:
            for along in range(start + SAMPLE_STEP // 2, end, SAMPLE_STEP):
                yield (along, middle) if horizontal else (middle, along)
        middle += RESERVED_PITCH


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("layout", help="the final DEF")
    args = parser.parse_args()

    try:
        die, def_pins = read_def(args.layout)
        size, lef_pins, obstructions = read_lef(args.lef)
    except Unreadable as error:
        print(f"unreadable: {error}")
        print("lef check: FAIL (the abstract or the layout could not be read)")
        return 2
    misses = defaultdict(list)

    # SIZE
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size:
        misses["size"].append(f"SIZE {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um, die {die_size[0] / 1000:.3f} x {die_size[1] / 1000:.3f}")

    # Pin shapes of the DEF, moved to the macro's origin.
    for pin in def_pins.values():
        pin["shapes"] = sorted((layer, (b[0] - die[0], b[1] - die[1], b[2] - die[0], b[3] - die[1])) for layer, b in pin["shapes"])

    # SIGNAL PINS
    def signals(pins):
        return {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

    for name in sorted(signals(def_pins) - signals(lef_pins)):
        misses["pins"].append(f"{name} is in the DEF, not in the abstract")
    for name in sorted(signals(lef_pins) - signals(def_pins)):
        misses["pins"].append(f"{name} is in the abstract, not in the DEF")
    for name in sorted(signals(def_pins) & signals(lef_pins)):
        wanted, found = def_pins[name], lef_pins[name]
        if wanted["direction"] != found["direction"]:
            misses["pins"].append(f"{name} is {found['direction']} in the abstract, {wanted['direction']} in the DEF")
        if wanted["shapes"] != found["shapes"]:
            misses["pins"].append(f"{name} has {describe(found['shapes'])} in the abstract, {describe(wanted['shapes'])} in the DEF")

    # SUPPLY PINS
    for use, name in (("POWER", "VDD"), ("GROUND", "VSS")):
        pin = lef_pins.get(name)
        if pin is None or pin["use"] != use:
            misses["supplies"].append(f"no {name} pin of use {use}")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != SUPPLY_LAYERS:
            misses["supplies"].append(f"{name} has shapes on {', '.join(sorted(layers))}, wanted {', '.join(sorted(SUPPLY_LAYERS))}")
        straps = Index([box for layer, box in pin["shapes"] if layer == "M9"])
        for layer, box in def_pins.get(name, {"shapes": []})["shapes"]:
            if layer == "M9" and not (straps.covers(box[0], box[1]) and straps.covers(box[2], box[3])):
                misses["supplies"].append(f"{name}'s DEF strap {describe([(layer, box)])} is not in the abstract")

    # RESERVED TRACKS
    shapes = [("obstruction", layer, box) for layer, box in obstructions]
    shapes += [(f"pin {name}", layer, box) for name, pin in lef_pins.items() for layer, box in pin["shapes"]]
    for owner, layer, box in shapes:
        if layer in RESERVED and crosses_reserved(layer, box):
            misses["reserved_tracks"].append(f"{owner} {describe([(layer, box)])}")

    # COVERAGE
    # Every layer up to M7 is closed, but for the reserved tracks and the pins' surroundings.
    outline = (0, 0, die_size[0], die_size[1])
    for layer in OBSTRUCTED:
        index = Index([box for shape_layer, box in obstructions if shape_layer == layer])
        near_pins = Index([grow(box, PIN_REACH) for pin in lef_pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer])
        open_points = 0
        first = None
        for x, y in sample_points(layer, outline):
            if not index.covers(x, y) and not near_pins.covers(x, y):
                open_points += 1
                first = first or (x, y)
        if open_points:
            misses["coverage"].append(f"{layer}: {open_points} sample points open, first at ({first[0] / 1000:.3f}, {first[1] / 1000:.3f})")

    # REPORT
    for rule in ("size", "pins", "supplies", "reserved_tracks", "coverage"):
        items = misses[rule]
        for item in items[:EXAMPLES]:
            print(f"{rule}: {item}")
        print(f"{rule} {len(items)} misses")
    print(f"{len(signals(lef_pins))} signal pins, {len(obstructions)} obstruction rectangles")
    if any(misses.values()):
        print("lef check: FAIL")
        return 1
    print("lef check: pass")
    return 0


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def describe(shapes):
    return ", ".join(f"{layer} ({b[0] / 1000:.3f} {b[1] / 1000:.3f}) ({b[2] / 1000:.3f} {b[3] / 1000:.3f})" for layer, b in shapes) or "no shapes"


if __name__ == "__main__":
    sys.exit(main())
