#!/usr/bin/env python3
"""Block power at the virus load: eight slices at their own sign-off figure and the top's own cells."""
import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-report", type=Path, required=True, help="the slice's sign-off report.json")
    parser.add_argument("--top-log", type=Path, required=True, help="log of flow/power_report.tcl on the routed top")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--limit", type=float, required=True, help="largest block power in mW")
    args = parser.parse_args()
    try:
        report = json.loads(args.slice_report.read_text())
        slice_mw = float(report["figures"]["power_mw"])
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"block power: FAIL, no slice power in {args.slice_report}: {error}")
        return 1
    try:
        lines = [line for line in args.top_log.read_text().splitlines() if line.startswith("power: final blocks")]
    except OSError as error:
        print(f"block power: FAIL, {error}")
        return 1
    # the slices' timing views carry a little power of their own, which their sign-off figure replaces
    match = re.fullmatch(r"power: final blocks ([0-9.]+) mW in (\d+) instances, own cells ([0-9.]+) mW",
                         lines[0]) if len(lines) == 1 else None
    if not match or int(match.group(2)) != args.slices:
        print(f"block power: FAIL, no single line of {args.slices} blocks and the own cells in {args.top_log}")
        return 1
    top_mw = float(match.group(3))
    block_mw = args.slices * slice_mw + top_mw
    result = "PASS" if block_mw <= args.limit else "FAIL"
    print(f"block power: {args.slices} slices at {slice_mw:.3f} mW (sign-off, {verdict}) and the top's own cells at "
          f"{top_mw:.3f} mW make {block_mw:.3f} mW against {args.limit} mW: {result}")
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
