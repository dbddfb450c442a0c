#!/usr/bin/env python3
"""Compares a Liberty timing model's port arcs with the block's own, as check_timing_model.tcl times them."""

import argparse
import re
import sys
from bisect import bisect_right
from collections import defaultdict

RELATIVE_TOLERANCE = 0.01
ABSOLUTE_TOLERANCE = 0.5               # ps
EXAMPLES = 20

CHECK_TYPES = {
    "setup_rising": "setup_rising", "recovery_rising": "setup_rising",
    "hold_rising": "hold_rising", "removal_rising": "hold_rising",
    "setup_falling": "setup_falling", "recovery_falling": "setup_falling",
    "hold_falling": "hold_falling", "removal_falling": "hold_falling",
}
EDGE_TYPES = {"rising_edge": "rising", "falling_edge": "falling"}


class Unreadable(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(words, start):
    """Parses from just after a group's '{' to its '}'; returns the group and the next index."""
    group = {"attributes": {}, "groups": []}
    index = start
    while index < len(words):
        word = words[index]
        if word == "}":
            return group, index + 1
        name = word
        following = words[index + 1] if index + 1 < len(words) else None
        if following == ":":
            group["attributes"][name] = words[index + 2].strip('"')
            index += 3
            if index < len(words) and words[index] == ";":
                index += 1
        elif following == "(":
            close = words.index(")", index)
            arguments = [word.strip('"') for word in words[index + 2:close] if word != ","]
            index = close + 1
            if index < len(words) and words[index] == "{":
                child, index = parse_group(words, index + 1)
                child["type"], child["arguments"] = name, arguments
                group["groups"].append(child)
            else:
                group["attributes"].setdefault(name, arguments)
                if index < len(words) and words[index] == ";":
                    index += 1
        else:
            index += 1
    raise Unreadable("a group is not closed")


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(str(error))
    words = tokens(text)
    if len(words) < 4 or words[0] != "library" or words[4] != "{":
        raise Unreadable(f"{path}: not a Liberty library")
    library, _ = parse_group(words, 5)
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, wanted one")
    templates = {group["arguments"][0]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    return cells[0], templates


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(word) for word in value.replace(",", " ").split()]


def table_value(table, templates, point):
    """The table's value at point (a dict of variable: value), linear between its indices."""
    template = templates.get(table["arguments"][0]) if table["arguments"] else None
    variables = []
    axes = []
    for axis in (1, 2, 3):
        variable = template["attributes"].get(f"variable_{axis}") if template else None
        if variable is None:
            break
        index = table["attributes"].get(f"index_{axis}") or template["attributes"].get(f"index_{axis}")
        variables.append(variable)
        axes.append(numbers(index))
    values = [numbers(row) for row in table["attributes"]["values"]]
    if not axes:
        return values[0][0]
    grid = [value for row in values for value in row]
    for variable in variables:
        if variable not in point:
            raise Unreadable(f"a table over {variable}")
    return interpolate(grid, axes, [point[variable] for variable in variables])


def interpolate(grid, axes, at):
    if not axes:
        return grid[0]
    axis, rest = axes[0], axes[1:]
    stride = 1
    for other in rest:
        stride *= len(other)
    if len(axis) == 1:
        return interpolate(grid[:stride], rest, at[1:])
    upper = min(max(bisect_right(axis, at[0]), 1), len(axis) - 1)
    lower = upper - 1
    share = (at[0] - axis[lower]) / (axis[upper] - axis[lower])
    low = interpolate(grid[lower * stride:(lower + 1) * stride], rest, at[1:])
    high = interpolate(grid[upper * stride:(upper + 1) * stride], rest, at[1:])
    return low + share * (high - low)


def model_arcs(cell, templates, port_load):
    """Port arcs as {(port, clock, kind, rf): ps} at zero slews and the port load."""
    arcs = {}
    pins = []
    for group in cell["groups"]:
        if group["type"] == "pin":
            pins.append((group["arguments"][0], group))
        elif group["type"] == "bus":
            bus = group["arguments"][0]
            for member in group["groups"]:
                if member["type"] == "pin":
                    name = member["arguments"][0]
                    pins.append((name if "[" in name else f"{bus}[{name}]", member))
    for name, pin in pins:
        load = float(pin["attributes"].get("capacitance", 0)) + port_load
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": load}
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            clock = timing["attributes"].get("related_pin")
            timing_type = timing["attributes"].get("timing_type", "combinational")
            if timing_type in CHECK_TYPES:
                kind = CHECK_TYPES[timing_type]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif timing_type in EDGE_TYPES:
                # The group with an sdf_cond holds the early times.
                side = "early" if "sdf_cond" in timing["attributes"] else "late"
                kind = f"{side}_{EDGE_TYPES[timing_type]}"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                continue
            for table in timing["groups"]:
                for rf, table_type in tables.items():
                    if table["type"] == table_type:
                        key = (name, clock, kind, rf)
                        if key in arcs:
                            raise Unreadable(f"two {kind} {rf} arcs from {clock} at {name}")
                        arcs[key] = table_value(table, templates, point)
    return arcs


def block_arcs(path):
    arcs = {}
    port_load = None
    notes = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    for line in lines:
        words = line.split()
        if words[0] == "load":
            port_load = float(words[1])
        elif words[0] in ("through", "unresolved"):
            notes.append(" ".join(words))
        elif words[0] == "arc" and len(words) == 6:
            arcs[tuple(words[1:5])] = float(words[5])
        else:
            raise Unreadable(f"{path}: {line}")
    if port_load is None:
        raise Unreadable(f"{path}: no load line")
    return arcs, port_load, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("block_arcs")
    args = parser.parse_args()
    try:
        block, port_load, notes = block_arcs(args.block_arcs)
        cell, templates = read_liberty(args.model)
        model = model_arcs(cell, templates, port_load)
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"unreadable: {error}")
        print("timing model check: FAIL (the model or the block's arcs could not be read)")
        return 2

    misses = defaultdict(list)
    worst = defaultdict(lambda: (0.0, None))
    for line in notes:
        kind, _, name = line.partition(" ")
        if kind == "through":
            misses["other"].append(f"{name} reaches an output without a register, which is not compared")
        else:
            misses["other"].append(f"no {name}")
    for key in sorted(set(block) - set(model)):
        misses["missing"].append(f"{' '.join(key)}: {block[key]:.2f} ps in the block, no arc in the model")
    for key in sorted(set(model) - set(block)):
        misses["extra"].append(f"{' '.join(key)}: {model[key]:.2f} ps in the model, no path in the block")
    for key in sorted(set(block) & set(model)):
        wanted, found = block[key], model[key]
        difference = found - wanted
        kind = key[2].split("_")[0]
        if abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key)
        if abs(difference) > max(RELATIVE_TOLERANCE * abs(wanted), ABSOLUTE_TOLERANCE):
            misses[kind].append(f"{' '.join(key)}: model {found:.2f} ps, block {wanted:.2f} ps")

    counts = defaultdict(int)
    for key in set(block) & set(model):
        counts[key[2].split("_")[0]] += 1
    for kind in ("setup", "hold", "late", "early"):
        difference, key = worst[kind]
        detail = f", largest difference {difference:+.2f} ps at {' '.join(key)}" if key else ""
        print(f"{kind}: {counts[kind]} arcs compared, {len(misses[kind])} off{detail}")
    for rule in ("setup", "hold", "late", "early", "missing", "extra", "other"):
        for item in misses[rule][:EXAMPLES]:
            print(f"{rule}: {item}")
        if rule in ("missing", "extra", "other"):
            print(f"{rule} {len(misses[rule])}")
    if any(misses.values()):
        print("timing model check: FAIL")
        return 1
    if not counts:
        print("timing model check: FAIL (no arc was compared)")
        return 1
    print("timing model check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
