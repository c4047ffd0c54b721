#!/usr/bin/env python3
# ==========================================================================
# hold_causes.py    Tables of hold endpoints by mode, corner and cause
# ==========================================================================

import argparse
import csv
import statistics
import sys
from collections import defaultdict

KINDS = ["scan_same_leaf", "scan_same_branch", "scan_cross_branch", "functional", "sram", "port"]
COLUMNS = ["mode", "corner", "kind", "endpoint", "startpoint", "slack", "launch", "capture",
           "crpr", "skew", "data", "hold", "uncertainty"]


def fail(message):
    print(f"hold_causes: {message}", file=sys.stderr)
    sys.exit(1)


def read_endpoints(path):
    rows = []
    try:
        file = open(path, newline="")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            fail(f"{path}: columns {reader.fieldnames} are not {COLUMNS}")
        for line, row in enumerate(reader, start=2):
            if row["kind"] not in KINDS:
                fail(f"{path}:{line}: unknown kind {row['kind']!r}")
            try:
                for key in COLUMNS[5:]:
                    row[key] = float(row[key])
            except ValueError:
                fail(f"{path}:{line}: a figure does not parse")
            rows.append(row)
    return rows


def simple_table(header, rows):
    """A reStructuredText simple table."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def mean(values):
    return statistics.fmean(values) if values else 0.0


def cause_table(rows, margin):
    groups = defaultdict(list)
    for row in rows:
        groups[(row["mode"], row["corner"], row["kind"])].append(row)
    table = []
    for key in sorted(groups, key=lambda k: (k[0], k[1], KINDS.index(k[2]))):
        group = groups[key]
        table.append([*key, len(group), sum(1 for row in group if row["slack"] < 0),
                      f"{mean([margin - row['slack'] for row in group]):.1f}",
                      f"{mean([row['skew'] for row in group]):.1f}",
                      f"{mean([row['data'] for row in group]):.1f}",
                      f"{mean([row['hold'] for row in group]):.1f}",
                      f"{mean([row['uncertainty'] for row in group]):.1f}",
                      f"{margin:.1f}"])
    return simple_table(["Mode", "Corner", "Kind", "Under margin", "Under 0 ps", "Shortfall",
                         "Skew", "Data", "Hold", "Uncertainty", "Margin"], table)


def union_table(rows, margin):
    worst = {}
    for row in rows:
        endpoint = row["endpoint"]
        if endpoint not in worst or row["slack"] < worst[endpoint]["slack"]:
            worst[endpoint] = row
    table = []
    for kind in KINDS:
        group = [row for row in worst.values() if row["kind"] == kind]
        table.append([kind, len(group), sum(1 for row in group if row["slack"] < 0),
                      f"{sum(-row['slack'] for row in group if row['slack'] < 0):.0f}",
                      f"{sum(margin - row['slack'] for row in group):.0f}"])
    table.append(["all", len(worst), sum(1 for row in worst.values() if row["slack"] < 0), "", ""])
    return simple_table(["Kind", "Under margin", "Under 0 ps", "Shortfall to 0 ps", "Shortfall to margin"], table)


def compare(estimated, routed, limit):
    """Slack on the routed database less the estimate, for endpoints in both lists."""
    estimate = {row["endpoint"]: row for row in estimated}
    pairs = [(estimate[row["endpoint"]], row) for row in routed
             if row["endpoint"] in estimate and row["slack"] < limit and estimate[row["endpoint"]]["slack"] < limit]
    if not pairs:
        fail("no endpoint lies in both lists")
    slack = sorted(r["slack"] - e["slack"] for e, r in pairs)
    skew = sorted(r["skew"] - e["skew"] for e, r in pairs)
    data = sorted(r["data"] - e["data"] for e, r in pairs)

    def quantile(values, share):
        return values[min(len(values) - 1, int(share * len(values)))]

    table = []
    for name, values in (("hold slack", slack), ("clock skew", skew), ("data delay", data)):
        table.append([name, f"{mean(values):.1f}", f"{quantile(values, 0.01):.1f}",
                      f"{quantile(values, 0.05):.1f}", f"{quantile(values, 0.50):.1f}",
                      f"{quantile(values, 0.95):.1f}", f"{values[0]:.1f}"])
    lines = simple_table(["Routed less estimate", "Mean", "1%", "5%", "50%", "95%", "Least"], table)
    lines += ["", f"Endpoints compared: {len(pairs)}."]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--compare", nargs=2, metavar=("ESTIMATED", "ROUTED"))
    parser.add_argument("--limit", type=float, default=40.0)
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    if args.compare:
        lines = compare(read_endpoints(args.compare[0]), read_endpoints(args.compare[1]), args.limit)
    else:
        if not args.files:
            fail("no endpoint files given")
        rows = [row for path in args.files for row in read_endpoints(path)]
        lines = cause_table(rows, args.margin) + [""] + union_table(rows, args.margin)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
