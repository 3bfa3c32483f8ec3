#!/usr/bin/env python3
# ============================================================================
# ir_share.py  Block static drop against the chip grid's share
# ============================================================================
"""Reads the drop per rail from a sign-off report and holds each rail to the
block's share of the 3% budget, which release 1.0 set at 1.67% on VDD and
1.52% on VSS (integration notes, section 4)."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--limit", action="append", default=[], metavar="RAIL=PCT",
                        help="drop limit of one rail in percent")
    arguments = parser.parse_args()

    limits = {"VDD": 1.67, "VSS": 1.52}
    for entry in arguments.limit:
        rail, value = entry.split("=")
        limits[rail] = float(value)

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL ir_share cannot read the drop of {arguments.report}: {error}")
        return 1

    drops = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"([0-9.]+) %", item.get("text", ""))
        if match and value:
            drops[match[1]] = float(value[1])

    status = 0
    for rail, limit in sorted(limits.items()):
        if rail not in drops:
            print(f"FAIL ir_share {rail} has no drop in {arguments.report}")
            status = 1
            continue
        verdict = "PASS" if drops[rail] <= limit else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"{verdict} ir_share {rail} {drops[rail]:.3f}% against {limit:.2f}%")
    return status


if __name__ == "__main__":
    sys.exit(main())
