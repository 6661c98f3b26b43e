#!/usr/bin/env python3
"""Compare endpoint slacks of the flow's extraction with sign-off's."""
import math
import statistics
import sys

WORST = 300


def read(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            try:
                if len(fields) != 4 or fields[0] not in ("min", "max"):
                    raise ValueError
                slacks[(fields[0], fields[1], fields[2])] = float(fields[3])
            except ValueError:
                sys.exit(f"{path}:{number}: unread line: {line.strip()}")
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: correlation.py FLOW_SLACKS SIGNOFF_SLACKS REPORT")
    flow = read(sys.argv[1])
    signoff = read(sys.argv[2])
    lines = []
    margin = None
    for check, corner, label in (("min", "fast", "hold at FF"), ("max", "slow", "setup at SS")):
        ends = sorted((slack, key) for key, slack in flow.items() if key[:2] == (check, corner) and key in signoff)
        ends = ends[:WORST]
        if len(ends) < WORST:
            sys.exit(f"only {len(ends)} {label} endpoints in both files, {WORST} wanted")
        # Positive: sign-off reads the endpoint worse than the flow.
        loss = sorted(slack - signoff[key] for slack, key in ends)
        quantile = statistics.quantiles(loss, n=100)
        worst_key = max(ends, key=lambda end: end[0] - signoff[end[1]])[1]
        lines.append(f"{label}: worst {WORST} endpoints by the flow's slack, "
                     f"flow {ends[0][0]:.2f} to {ends[-1][0]:.2f} ps")
        lines.append(f"  sign-off worse by: min {loss[0]:+.2f} p5 {quantile[4]:+.2f} median {statistics.median(loss):+.2f} "
                     f"p95 {quantile[94]:+.2f} max {loss[-1]:+.2f} ps (at {worst_key[2]})")
        lines.append(f"  endpoints that sign-off reads worse: {sum(value > 0 for value in loss)} of {WORST}")
        # The margin covers the largest loss of the sample and 2 ps for
        # endpoints outside it, and is never below the earlier stages' 5 ps.
        if check == "min":
            margin = max(5, math.ceil(loss[-1]) + 2)
    lines.append(f"hold margin for the last repair: {margin} ps")
    text = "\n".join(lines) + "\n"
    with open(sys.argv[3], "w") as report:
        report.write(text)
    sys.stdout.write(text)


main()
