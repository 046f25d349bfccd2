#!/usr/bin/env python3
"""Pick the trunk ECO candidate whose mean clk arrivals lie nearest the published figures.

Each candidate folder holds spef/clock_slow.log, clock_typ.log and
clock_fast.log from flow/clock_mean_report.tcl. The candidate with the
smallest worst offset over the three corners wins; its name is printed on
the last line. A candidate without all three means fails the pick.
"""
import argparse
import os
import re
import sys

LINE = re.compile(r"^clock clk (slow|typ|fast): \d+ registers, mean ([\d.]+) ns")


def means(folder):
    found = {}
    for corner in ("slow", "typ", "fast"):
        path = os.path.join(folder, "spef", f"clock_{corner}.log")
        if not os.path.exists(path):
            return None
        with open(path) as handle:
            for line in handle:
                match = LINE.match(line)
                if match:
                    found[match.group(1)] = float(match.group(2))
    return found if len(found) == 3 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="results folders of the candidates")
    parser.add_argument("--published", required=True, help="slow,typ,fast mean arrivals in ns")
    args = parser.parse_args()
    published = dict(zip(("slow", "typ", "fast"), (float(v) for v in args.published.split(","))))
    best = None
    for folder in args.folders:
        found = means(folder)
        if found is None:
            print(f"pick_trunk: FAIL, {folder} has no mean at every corner")
            return 1
        offsets = {corner: found[corner] - published[corner] for corner in published}
        worst = max(abs(value) for value in offsets.values())
        print(f"pick_trunk: {folder}: " + ", ".join(
            f"{corner} {found[corner]:.3f} ns ({offsets[corner] * 1000:+.0f} ps)" for corner in published)
            + f", worst {worst * 1000:.0f} ps")
        if best is None or worst < best[0]:
            best = (worst, folder)
    print(f"pick_trunk: best {best[1]}, worst offset {best[0] * 1000:.0f} ps")
    print(best[1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
