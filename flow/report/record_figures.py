#!/usr/bin/env python3
"""Rewrite the recorded sign-off figures from the reports of whole runs."""
import argparse
import csv
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--record", required=True)
parser.add_argument("--reports", required=True, help="folder holding LEVEL/report.json")
args = parser.parse_args()

with open(args.record, newline="") as handle:
    rows = list(csv.reader(handle))

figures = {}
written = [rows[0]]
for level, name, _ in rows[1:]:
    if level not in figures:
        with open(f"{args.reports}/{level}/report.json") as handle:
            figures[level] = json.load(handle)["figures"]
    if name not in figures[level]:
        sys.exit(f"record figures: {level} reports no {name}")
    written.append([level, name, "%.6g" % figures[level][name]])

with open(args.record, "w", newline="") as handle:
    csv.writer(handle, lineterminator="\n").writerows(written)
print(f"record figures: {len(written) - 1} figures from {args.reports}")
