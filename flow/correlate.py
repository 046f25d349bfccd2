#!/usr/bin/env python3
# Chehalis-GZC flow timing against sign-off

import argparse
import pathlib
import sys


def read_signoff(path):
    ends = {"max": {}, "min": {}}
    worst = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                side, check, slack, endpoint = fields[1], fields[2], float(fields[4]), fields[5]
                ends[side][endpoint] = (check, slack)
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
    return ends, worst


def read_flow(path):
    ends = {"max": {}, "min": {}}
    with open(path) as stream:
        for line in stream:
            side, check, slack, endpoint = line.rstrip("\n").split("\t")
            ends[side][endpoint] = (check, float(slack))
    return ends


def total_negative(ends):
    return sum(min(slack, 0.0) for check, slack in ends.values())


def compare(corner, signoff_tsv, flow_tsv, setup_count, hold_count):
    rows = []
    if not signoff_tsv.exists():
        rows.append((corner, "max", "sign-off report", None, None))
        return rows
    if not flow_tsv.exists():
        rows.append((corner, "max", "flow report", None, None))
        return rows
    signoff, signoff_worst = read_signoff(signoff_tsv)
    flow = read_flow(flow_tsv)

    # Worst and total negative slack
    for side, word in (("max", "setup"), ("min", "hold")):
        flow_wns = min((slack for check, slack in flow[side].values()), default=None)
        rows.append((corner, side, f"{word} WNS", flow_wns, signoff_worst.get(side)))
        flow_tns = total_negative(flow[side]) if flow[side] else None
        signoff_tns = total_negative(signoff[side]) if signoff[side] else None
        rows.append((corner, side, f"{word} TNS", flow_tns, signoff_tns))

    # Worst endpoints of the sign-off run
    for side, count in (("max", setup_count), ("min", hold_count)):
        worst = sorted(signoff[side].items(), key=lambda item: item[1][1])[:count]
        for endpoint, (check, slack) in worst:
            flow_slack = flow[side].get(endpoint, (None, None))[1]
            rows.append((corner, side, f"{check} {endpoint}", flow_slack, slack))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="sign-off output folder")
    parser.add_argument("--flow", required=True, type=pathlib.Path, help="folder of the flow's corner tables")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--mode", default="func")
    parser.add_argument("--bar", type=float, default=0.147, help="largest difference in ns")
    parser.add_argument("--setup", type=int, default=20)
    parser.add_argument("--hold", type=int, default=10)
    parser.add_argument("--table", type=pathlib.Path, help="write the table here too")
    parser.add_argument("--informational", action="store_true", help="report differences without failing")
    arguments = parser.parse_args()

    # Compare each corner
    rows = []
    for corner in arguments.corners:
        folders = sorted((arguments.signoff / "timing" / arguments.mode).glob(f"{corner}_*"))
        signoff_tsv = folders[0] / "sta.tsv" if folders else arguments.signoff / "timing" / arguments.mode / corner / "sta.tsv"
        flow_tsv = arguments.flow / f"{corner}.tsv"
        print(f"correlate: {corner}, {flow_tsv} against {signoff_tsv}", flush=True)
        rows.extend(compare(corner, signoff_tsv, flow_tsv, arguments.setup, arguments.hold))

    # Print the table
    lines = [f"{'corner':6} {'item':72} {'flow':>9} {'sign-off':>9} {'diff':>8}  result"]
    failures = 0
    differences = {"max": [], "min": []}
    for corner, side, item, flow_slack, signoff_slack in rows:
        if flow_slack is None or signoff_slack is None:
            failures += 1
            flow_text = "missing" if flow_slack is None else f"{flow_slack:9.3f}"
            signoff_text = "missing" if signoff_slack is None else f"{signoff_slack:9.3f}"
            lines.append(f"{corner:6} {item:72} {flow_text:>9} {signoff_text:>9} {'':>8}  MISSING")
            continue
        difference = flow_slack - signoff_slack
        within = abs(difference) <= arguments.bar
        failures += 0 if within else 1
        if "TNS" not in item:
            differences[side].append(difference)
        lines.append(f"{corner:6} {item:72} {flow_slack:9.3f} {signoff_slack:9.3f} {difference:+8.3f}  {'ok' if within else 'OUTSIDE'}")
    for side, word in (("max", "setup"), ("min", "hold")):
        if differences[side]:
            lines.append(f"{word} rows: flow minus sign-off from {min(differences[side]):+.3f} to {max(differences[side]):+.3f} ns")
    summary = f"{len(rows) - failures} of {len(rows)} rows within {arguments.bar} ns"
    if arguments.informational:
        lines.append(f"correlate: {summary}, for information only")
    else:
        lines.append(f"correlate: {'PASS' if failures == 0 else 'FAIL'}, {summary}")
    text = "\n".join(lines)
    print(text)
    if arguments.table:
        arguments.table.write_text(text + "\n")
    if failures and not arguments.informational:
        sys.exit(1)


if __name__ == "__main__":
    main()
