#!/usr/bin/env python3
"""Hold at the fast corner end by end: the ECO stage's timer against a sign-off run's report.

'list' takes the ends below a slack from the report, 'compare' sums up how much better the
stage reads them, which is what the ECO stage's hold margin must add to its aim.
"""

import argparse
import sys


def fail(message):
    print(f"hold_ends: {message}")
    sys.exit(1)


def list_ends(args):
    ends = []
    try:
        with open(args.report) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] != ["slack", "min", "hold"]:
                    continue
                if len(fields) < 6:
                    fail(f"unreadable line in {args.report}: {line.strip()}")
                slack = float(fields[4])
                if slack * 1000 < args.below:
                    ends.append((fields[5], fields[4]))
    except OSError as error:
        fail(f"cannot read {args.report}: {error}")
    if not ends:
        fail(f"no hold end below {args.below} ps in {args.report}")
    with open(args.out, "w") as handle:
        for name, slack in ends:
            handle.write(f"{name}\t{slack}\n")
    print(f"hold_ends: {len(ends)} ends below {args.below} ps in {args.report}")


def compare(args):
    rows = []
    try:
        with open(args.table) as handle:
            for line in handle:
                name, signoff, stage = line.rstrip("\n").split("\t")
                rows.append((float(stage) - 1000 * float(signoff), 1000 * float(signoff), float(stage), name))
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.table}: {error}")
    if not rows:
        fail(f"no ends in {args.table}")
    rows.sort(reverse=True)
    differences = sorted(row[0] for row in rows)
    print(f"hold at the fast corner, {len(rows)} ends: the stage reads at most {rows[0][0]:.2f} ps better than "
          f"sign-off, {sum(differences) / len(rows):.2f} ps on average, "
          f"{differences[int(0.99 * (len(rows) - 1))]:.2f} ps at the 99th percentile")
    print("  difference  sign-off     stage  end")
    for difference, signoff, stage, name in rows[:args.show]:
        print(f"  {difference:10.2f} {signoff:9.2f} {stage:9.2f}  {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list")
    listing.add_argument("report", help="the sign-off run's fast-corner timing table (sta.tsv)")
    listing.add_argument("--below", type=float, default=20.0, help="ps")
    listing.add_argument("--out", required=True)
    summary = commands.add_parser("compare")
    summary.add_argument("table", help="stage.tsv of flow/report_hold_ends.tcl")
    summary.add_argument("--show", type=int, default=10)
    args = parser.parse_args()
    list_ends(args) if args.command == "list" else compare(args)


if __name__ == "__main__":
    main()
