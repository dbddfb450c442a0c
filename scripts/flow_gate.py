#!/usr/bin/env python3
"""Holds the stage reports of one flow run to zero misses, except those listed as pending."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

def read_pending(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def listed(pending, item):
    # The project's own rows carry keys without a colon, such as flow_place_setup.
    key = "flow_" + item.replace(":", "_")
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in pending)


def number_after(text, label, path):
    match = re.search(rf"^{re.escape(label)}\s+(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$", text, re.M)
    if not match:
        raise ValueError(f"{path}: no line '{label} <number>'")
    return float(match.group(1))


def markers(path):
    # The router writes a marker file only where there are markers.
    if not path.exists():
        return 0
    return len(re.findall(r"^\s*violation type", path.read_text(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    pending = read_pending(args.pending)
    results = []

    def judge(item, value, ok, unit=""):
        if ok:
            results.append((item, value, "pass"))
        elif listed(pending, item):
            results.append((item, value, "pending"))
        else:
            results.append((item, value, "FAIL"))

    def stage_slack(stage, setup_item, hold_item=None):
        path = args.reports / f"{stage}_slack.rpt"
        text = path.read_text()
        setup = number_after(text, "worst slack max", path)
        judge(setup_item, f"{setup:.1f} ps", setup >= 0)
        if hold_item:
            hold = number_after(text, "worst slack min", path)
            judge(hold_item, f"{hold:.1f} ps", hold >= 0)

    try:
        # PLACEMENT
        path = args.reports / "3_place_timing.rpt"
        wns = number_after(path.read_text(), "wns max", path)
        judge("place:setup", f"{wns:.1f} ps", wns >= 0)

        # CLOCK TREE
        stage_slack("4_cts", "cts:setup", "cts:hold")

        # GLOBAL ROUTE
        stage_slack("5_1_grt", "global_route:setup", "global_route:hold")
        overflow = markers(args.reports / "5_1_grt_congestion.rpt")
        judge("global_route:overflow", f"{overflow} places", overflow == 0)

        # DETAILED ROUTE, REPAIR AND FINAL VIEWS
        # Slack at the route stage may rest on the global-route estimate. The final views
        # carry the extracted slack and the routed design checks, and the repair stage the
        # router's last markers.
        if (args.reports / "5_route_slack.rpt").exists():
            stage_slack("5_route", "route:setup", "route:hold")
            path = args.reports / "6_final_extraction.rpt"
            extracted = path.read_text().strip() == "extraction done"
            judge("final:extraction", path.read_text().strip(), extracted)
            stage_slack("6_final", "final:setup", "final:hold")
            drc = markers(args.reports / "5_3_eco_drc.rpt")
            judge("route:drc", f"{drc} markers", drc == 0)
            path = args.reports / "6_final_checks.rpt"
            text = path.read_text()
            for label, item in (("unconstrained endpoints", "route:unconstrained"),
                                ("unrouted nets", "route:unrouted"),
                                ("open supply pins", "route:supply"),
                                ("misplaced macros", "route:macros")):
                count = number_after(text, label, path)
                judge(item, f"{count:.0f}", count == 0)
        else:
            judge("route:reached", "not reached", False)
    except (OSError, ValueError) as error:
        print(f"flow gate: cannot read the reports: {error}")
        print("0 passed, 1 failed")
        return 1

    failed = 0
    for item, value, verdict in results:
        print(f"{verdict:8s} {item:28s} {value}")
        failed += verdict == "FAIL"
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
