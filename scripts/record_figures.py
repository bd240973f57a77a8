#!/usr/bin/env python3
"""Write a sign-off run's main figures into runs/signoff.csv.

usage: record_figures.py NAME REPORT_JSON [--csv runs/signoff.csv]

The rows of NAME are replaced by the run's values of the figures that the
other configurations record (a new name takes the same set), so that the
record check compares the next run with this one.
"""
import argparse
import csv
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("name")
parser.add_argument("report")
parser.add_argument("--csv", default="runs/signoff.csv")
args = parser.parse_args()

with open(args.report) as handle:
    figures = json.load(handle).get("figures", {})
with open(args.csv, newline="") as handle:
    rows = list(csv.reader(handle))
header, body = rows[0], rows[1:]

wanted = [figure for name, figure, _ in body if name == args.name]
if not wanted:
    level = "viq_slice" if args.name.startswith("viq_slice") else "viq_top"
    wanted = [figure for name, figure, _ in body if name == level]
missing = [figure for figure in wanted if figure not in figures]
if not wanted or missing:
    sys.exit(f"record_figures: {args.report} lacks {missing or 'every figure'}")

kept = [row for row in body if row[0] != args.name]
added = [[args.name, figure, f"{figures[figure]:.6g}" if isinstance(figures[figure], float) else str(figures[figure])]
         for figure in wanted]
with open(args.csv, "w", newline="") as handle:
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(sorted(kept + added, key=lambda row: (row[0], row[1])))
for row in added:
    print(",".join(row))
