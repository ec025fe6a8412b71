#!/usr/bin/env python3
"""Hold agreement between the flow and sign-off."""

import argparse
import math
import sys


class Unparsed(Exception):
    pass


def number_or_none(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def read_flow(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if number == 1 and line == "endpoint\tslack_ns":
                continue
            fields = line.split("\t")
            if len(fields) != 2 or not fields[0]:
                raise Unparsed(f"{path}:{number}: expected endpoint and slack: {line!r}")
            slack = number_or_none(fields[1])
            if slack is None:
                raise Unparsed(f"{path}:{number}: slack is not a number: {line!r}")
            if fields[0] in slacks:
                raise Unparsed(f"{path}:{number}: endpoint {fields[0]} given twice")
            slacks[fields[0]] = slack
    if not slacks:
        raise Unparsed(f"{path}: no endpoints")
    return slacks


# Take the hold rows (min) of sign-off's facts: slack, side, check, port flag, slack in ns, endpoint, startpoint
def read_signoff(path):
    slacks = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                raise Unparsed(f"{path}:{number}: empty line")
            fields = line.split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("min", "max") or fields[3] not in ("0", "1"):
                raise Unparsed(f"{path}:{number}: not a slack row: {line!r}")
            if fields[1] != "min":
                continue
            slack = number_or_none(fields[4])
            if slack is None:
                raise Unparsed(f"{path}:{number}: slack is not a number: {line!r}")
            if fields[5] in slacks:
                raise Unparsed(f"{path}:{number}: endpoint {fields[5]} given twice")
            slacks[fields[5]] = (slack, fields[6])
    if not slacks:
        raise Unparsed(f"{path}: no hold rows")
    if not ended:
        raise Unparsed(f"{path}: no end row, so the file is cut short")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="endpoint and hold slack in ns, from hold_agreement.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the func mode at FF")
    parser.add_argument("--count", type=int, default=100, help="worst sign-off hold ends compared")
    parser.add_argument("--limit-ps", type=float, default=0.5, help="largest difference that passes")
    parser.add_argument("--table", help="file for the table of the compared ends")
    args = parser.parse_args()

    try:
        flow = read_flow(args.flow)
        signoff = read_signoff(args.signoff)
    except (Unparsed, OSError) as error:
        print(f"hold_agreement: ERROR: {error}")
        return 2
    print(f"hold_agreement: {len(flow)} flow ends, {len(signoff)} sign-off hold ends")

    # Compare the worst sign-off ends, flow minus sign-off, in ps
    worst = sorted(signoff, key=lambda end: (signoff[end][0], end))[: args.count]
    if len(worst) < args.count:
        print(f"hold_agreement: ERROR: sign-off has {len(worst)} hold ends, fewer than {args.count}")
        return 2
    missing = [end for end in worst if end not in flow]
    if missing:
        for end in missing[:10]:
            print(f"hold_agreement: ERROR: the flow has no hold slack at {end}")
        print(f"hold_agreement: ERROR: {len(missing)} of the {args.count} worst sign-off ends missing in the flow")
        return 2
    rows = []
    for end in worst:
        slack, start = signoff[end]
        rows.append((end, start, flow[end] * 1e3, slack * 1e3, (flow[end] - slack) * 1e3))

    lines = ["rank\tendpoint\tstartpoint\tflow_ps\tsignoff_ps\tdifference_ps"]
    for rank, (end, start, flow_ps, signoff_ps, difference) in enumerate(rows, 1):
        lines.append(f"{rank}\t{end}\t{start}\t{flow_ps:.3f}\t{signoff_ps:.3f}\t{difference:+.3f}")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"hold_agreement: table of the {args.count} worst sign-off hold ends in {args.table}, largest differences:")
        shown = [lines[0]] + sorted(lines[1:], key=lambda line: -abs(float(line.split("\t")[-1])))[:5]
    else:
        shown = lines
    for line in shown:
        print(line)

    # Judge the largest difference either way
    largest = max(rows, key=lambda row: abs(row[4]))
    mean = sum(abs(row[4]) for row in rows) / len(rows)
    bias = sum(row[4] for row in rows) / len(rows)
    print(f"hold_agreement: largest difference {largest[4]:+.3f} ps at {largest[0]}")
    print(f"hold_agreement: mean absolute difference {mean:.3f} ps, mean {bias:+.3f} ps (flow minus sign-off)")
    if abs(largest[4]) > args.limit_ps:
        print(f"hold_agreement: FAILED, {abs(largest[4]):.3f} ps against a limit of {args.limit_ps} ps")
        return 1
    print(f"hold_agreement: passed, within {args.limit_ps} ps on the {args.count} worst sign-off hold ends")
    return 0


if __name__ == "__main__":
    sys.exit(main())
