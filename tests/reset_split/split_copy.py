#!/usr/bin/env python3
# Writes a copy of one module in which each endpoint of a reset level can see it late.
# The logic that the level reaches is duplicated with LEVEL_late in its place, and each
# endpoint (register, memory, clock gate cell, output port) takes the early or the late
# cone by one bit of split_select. A register's bits always agree.

import argparse
import json
import subprocess
import sys
from pathlib import Path

STATE_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
    "$mem", "$mem_v2", "$memwr", "$memwr_v2", "$memrd", "$memrd_v2", "$meminit", "$meminit_v2",
}
LOGIC_TYPES = {
    "$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor", "$reduce_and", "$reduce_or",
    "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl", "$sshr", "$shift",
    "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul",
    "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$logic_not", "$logic_and", "$logic_or",
    "$mux", "$pmux", "$bmux", "$demux", "$bwmux",
}
IGNORED_TYPES = {"$scopeinfo"}


def parameter(value):
    return format(value, "032b")


def elaborate(top, files, icg_stub, json_path):
    script = (
        f"read_verilog -sv {icg_stub} {' '.join(files)}; hierarchy -top {top}; proc; flatten; "
        f"chformal -remove; memory_collect; opt_clean; write_json {json_path}"
    )
    subprocess.run(["yosys", "-q", "-p", script], check=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for the copy and its endpoint list")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # The kit clock gate stays a cell, so its enable is an endpoint of its own.
    icg_stub = out / "icg_stub.v"
    icg_stub.write_text(
        "(* blackbox *)\n"
        "module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\n"
        "endmodule\n"
    )
    elaborated = out / "elaborated.json"
    elaborate(args.top, args.files, icg_stub, elaborated)

    design = json.loads(elaborated.read_text())
    module = design["modules"][args.top]
    ports = module["ports"]
    cells = module["cells"]
    next_bit = 1 + max(
        bit
        for item in list(ports.values()) + list(module["netnames"].values())
        for bit in item["bits"]
        if isinstance(bit, int)
    )

    def new_bits(width):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + width))
        next_bit += width
        return bits

    # LATE LEVEL PORTS
    late = {}
    for level in args.level:
        if level not in ports or ports[level]["direction"] != "input":
            sys.exit(f"{args.top} has no input {level}")
        late_bits = new_bits(len(ports[level]["bits"]))
        ports[f"{level}_late"] = {"direction": "input", "bits": late_bits}
        module["netnames"][f"{level}_late"] = {"hide_name": 0, "bits": late_bits, "attributes": {}}
        late.update(zip(ports[level]["bits"], late_bits))

    # CONE OF THE LEVELS
    for name, cell in cells.items():
        kind = cell["type"]
        if kind.startswith("$") and kind not in STATE_TYPES | LOGIC_TYPES | IGNORED_TYPES:
            sys.exit(f"cell {name} of type {kind} is neither logic nor state")

    def inputs(cell):
        return [p for p, d in cell.get("port_directions", {}).items() if d == "input"]

    def outputs(cell):
        return [p for p, d in cell.get("port_directions", {}).items() if d == "output"]

    logic = {n: c for n, c in cells.items() if c["type"] in LOGIC_TYPES}
    changed = True
    tainted = set()
    while changed:
        changed = False
        for name, cell in logic.items():
            if name in tainted:
                continue
            if any(b in late for p in inputs(cell) for b in cell["connections"][p]):
                tainted.add(name)
                for port in outputs(cell):
                    for bit in cell["connections"][port]:
                        late[bit] = new_bits(1)[0]
                changed = True

    def late_view(bits):
        return [late.get(b, b) for b in bits]

    for name in sorted(tainted):
        cell = logic[name]
        copy = json.loads(json.dumps(cell))
        for port, bits in cell["connections"].items():
            copy["connections"][port] = late_view(bits)
        cells[f"{name}$late"] = copy

    # ENDPOINTS
    def register_name(cell, name):
        if cell["type"].startswith("$mem"):
            return cell["parameters"].get("MEMID", name).lstrip("\\")
        q = set(cell["connections"].get("Q", []))
        names = sorted(net for net, item in module["netnames"].items()
                       if not item.get("hide_name") and q & set(item["bits"]))
        internal = [net for net in names if net not in ports]
        return (internal or names or [name])[0]

    endpoints = []
    for name, cell in list(cells.items()):
        if cell["type"] in LOGIC_TYPES | IGNORED_TYPES or name.endswith("$late"):
            continue
        hit = [p for p in inputs(cell) if any(b in late for b in cell["connections"][p])]
        if hit:
            label = name if not cell["type"].startswith("$") else register_name(cell, name)
            endpoints.append((label, "cell", name, hit))
    for name, port in list(ports.items()):
        if port["direction"] == "output" and any(b in late for b in port["bits"]):
            endpoints.append((name, "port", name, ["bits"]))

    if not endpoints:
        sys.exit(f"no endpoint of {args.top} sees {', '.join(args.level)}")

    select = new_bits(len(endpoints))
    ports["split_select"] = {"direction": "input", "bits": select}
    module["netnames"]["split_select"] = {"hide_name": 0, "bits": select, "attributes": {}}

    # One multiplexer for each endpoint input, selecting the late cone.
    for index, (label, kind, name, hit) in enumerate(endpoints):
        for port in hit:
            early_bits = ports[name]["bits"] if kind == "port" else cells[name]["connections"][port]
            chosen = new_bits(len(early_bits))
            cells[f"split_mux_{index}_{port}"] = {
                "hide_name": 1,
                "type": "$mux",
                "parameters": {"WIDTH": parameter(len(early_bits))},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": early_bits, "B": late_view(early_bits), "S": [select[index]],
                                "Y": chosen},
            }
            if kind == "port":
                ports[name]["bits"] = chosen
                netnames = module["netnames"]
                netnames[f"{name}_early"] = {"hide_name": 0, "bits": early_bits, "attributes": {}}
                netnames[name] = {"hide_name": 0, "bits": chosen, "attributes": {}}
            else:
                cells[name]["connections"][port] = chosen

    split_top = f"{args.top}_split"
    design["modules"] = {split_top: module}
    edited = out / "split.json"
    edited.write_text(json.dumps(design))
    verilog = out / f"{split_top}.v"
    subprocess.run(["yosys", "-q", "-p", f"read_json {edited}; write_verilog -noattr {verilog}"],
                   check=True)
    verilog.write_text("`timescale 1ns/1ps\n" + verilog.read_text())
    (out / "endpoints.txt").write_text(
        "".join(f"{i} {label}\n" for i, (label, _, _, _) in enumerate(endpoints))
    )
    print(f"{args.top}: {len(endpoints)} endpoints see {', '.join(args.level)}, "
          f"{len(tainted)} logic cells duplicated")


if __name__ == "__main__":
    main()
