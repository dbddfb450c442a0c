#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys


def split_header(text, top):
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"prepare_netlist: no module {top}")
    end = text.index(");", match.end())
    return match.end(), end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=[])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # PORT LIST
    start, end = split_header(text, args.top)
    ports = [port.strip() for port in text[start:end].split(",") if port.strip()]
    missing = [name for name in args.remove_port if name not in ports]
    if missing:
        sys.exit(f"prepare_netlist: {args.top} has no port {' '.join(missing)}")
    kept = [port for port in ports if port not in args.remove_port]
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    # DECLARATIONS
    for name in args.remove_port:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = pattern.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"prepare_netlist: no output declaration of {name}")

    # CELLS WITHOUT LOGIC
    # Only a cell written with no connections at all is dropped. One that matches a pattern
    # and still has pins connected stops the run, because it may hold logic.
    header_end = text.index(");", start) + 2
    lines = text[header_end:].split("\n")
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
    dropped = {}
    kept_lines = []
    for line in lines:
        match = instance.match(line)
        if match and any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in args.drop_cells):
            if not re.fullmatch(r"\s*\)\s*;\s*", match.group(3)):
                sys.exit(f"prepare_netlist: {match.group(1)} {match.group(2)} has connections")
            dropped[match.group(1)] = dropped.get(match.group(1), 0) + 1
            continue
        kept_lines.append(line)
    text = text[:header_end] + "\n".join(kept_lines)

    with open(args.output, "w") as output:
        output.write(text)

    print(f"prepare_netlist: ports made wires: {' '.join(args.remove_port) or 'none'}")
    for master, count in sorted(dropped.items()):
        print(f"prepare_netlist: dropped {count} {master}")


if __name__ == "__main__":
    main()
