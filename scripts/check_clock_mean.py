#!/usr/bin/env python3
"""Mean clock arrivals against published figures."""

import argparse
import re
import sys

LINE = re.compile(r"^clock (\S+) (slow|typ|fast): (\d+) registers, mean ([\d.]+) ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="clock_mean_report.tcl logs, one per corner")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--published", required=True,
                        help="slow,typ,fast mean arrivals in ns, for example 2.781,1.799,1.256")
    parser.add_argument("--tolerance", type=float, default=0.050)
    args = parser.parse_args()

    # Read each corner's mean
    corners = ("slow", "typ", "fast")
    published = dict(zip(corners, (float(value) for value in args.published.split(","))))
    if len(published) != 3:
        sys.exit("check_clock_mean: FAIL, --published needs three values")
    measured = {}
    for path in args.logs:
        with open(path) as handle:
            for line in handle:
                match = LINE.match(line)
                if match and match.group(1) == args.clock:
                    measured[match.group(2)] = float(match.group(4))

    # Compare corner by corner
    failed = False
    for corner in corners:
        if corner not in measured:
            print(f"check_clock_mean: FAIL, no {args.clock} mean at the {corner} corner")
            failed = True
            continue
        offset = measured[corner] - published[corner]
        verdict = "ok" if abs(offset) <= args.tolerance else "over"
        failed |= verdict != "ok"
        print(f"check_clock_mean: {args.clock} {corner}: {measured[corner]:.3f} ns against {published[corner]:.3f} ns, "
              f"{offset * 1000:+.0f} ps ({verdict}, {args.tolerance * 1000:.0f} ps allowed)")
    print("check_clock_mean: FAIL" if failed else "check_clock_mean: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
