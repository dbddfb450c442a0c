#!/usr/bin/env python3
"""Copies the bump points that the grid stage wrote into the sign-off configuration."""

import argparse
import re
import sys
from pathlib import Path


def points(text, rail):
    match = re.search(rf"^sources\.{rail} = \[(.*)\]\s*$", text, re.M)
    if not match:
        raise ValueError(f"no sources.{rail} line")
    found = re.findall(r'\["M9", ([0-9.]+), ([0-9.]+)\]', match.group(1))
    if not found:
        raise ValueError(f"sources.{rail} holds no points")
    return found


def block(rail, found):
    lines = [f"sources.{rail} = ["]
    for start in range(0, len(found), 4):
        row = ", ".join(f'["M9", {x}, {y}]' for x, y in found[start:start + 4])
        lines.append(f"  {row},")
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("written", type=Path, help="power_sources.toml from the grid stage")
    parser.add_argument("config", type=Path, help="the sign-off configuration to update")
    args = parser.parse_args()

    try:
        written = args.written.read_text()
        config = args.config.read_text()
        for rail in ("VDD", "VSS"):
            found = points(written, rail)
            pattern = re.compile(rf"^sources\.{rail} = \[\n(?:  .*\n)*\]$", re.M)
            if not pattern.search(config):
                raise ValueError(f"{args.config}: no sources.{rail} block")
            config = pattern.sub(lambda _: block(rail, found), config, count=1)
            print(f"{rail}: {len(found)} points")
    except (OSError, ValueError) as error:
        print(f"power sources: {error}", file=sys.stderr)
        return 1
    args.config.write_text(config)
    return 0


if __name__ == "__main__":
    sys.exit(main())
