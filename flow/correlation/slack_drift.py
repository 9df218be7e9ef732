#!/usr/bin/env python3
"""Slack drift of the 500 worst endpoints from each stage to extracted sign-off, and the setup margins it gives."""

import argparse
import math
import re
import statistics
import sys

STAGES = (("4_place", "placement", "place"), ("5_cts", "clock tree", "cts"), ("6_groute", "global route", "groute"))


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        table.readline()
        for line in table:
            endpoint, slack = line.rstrip("\n").split("\t")
            slacks[endpoint] = float(slack)
    if not slacks:
        sys.exit(f"slack_drift: {path} lists no endpoint")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--slack-dir", required=True, help="folder with STAGE.tsv of each stage and final.tsv")
parser.add_argument("--count", type=int, default=500)
parser.add_argument("--window", type=float, default=35.0, help="allowed median difference after the margin (ps)")
parser.add_argument("--margins", required=True, help="the flow's margins.tcl, whose setup margins are judged")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# A stage with no setup margin of its own repairs to zero slack. A margin may
# be given for one level, as setup_margin(STAGE,LEVEL).
flow_margins = {}
with open(arguments.margins) as margins:
    for line in margins:
        match = re.match(r"^set setup_margin\(([\w,]+)\) ([-\d.]+)", line)
        if match:
            flow_margins[match.group(1)] = float(match.group(2))

final = read_slacks(f"{arguments.slack_dir}/final.tsv")
worst = sorted(final, key=final.get)[:arguments.count]
final_wns = min(final.values())

rows = []
for stage, title, key in STAGES:
    slacks = read_slacks(f"{arguments.slack_dir}/{stage}.tsv")
    # Endpoints the stage does not have (buffers added later, for example) are
    # left out of the median.
    common = [endpoint for endpoint in worst if endpoint in slacks]
    if len(common) < 0.9 * len(worst):
        sys.exit(f"slack_drift: {stage} has only {len(common)} of the {len(worst)} worst endpoints")
    differences = [slacks[endpoint] - final[endpoint] for endpoint in common]
    median = statistics.median(differences)
    wns_difference = min(slacks.values()) - final_wns

    # Margin
    # The stage's slack less the margin must lie within the window of sign-off at
    # the median and never above it at WNS. The least such margin is taken, and
    # none below zero while zero still fits.
    low = max(wns_difference, median - arguments.window)
    high = median + arguments.window
    margin = math.ceil(max(low, 0.0) if high >= 0.0 else low)
    feasible = margin <= high
    optimistic = sum(1 for value in differences if value - margin > 0)
    rows.append([arguments.level, title, str(len(common)), f"{min(slacks.values()):.1f}", f"{final_wns:.1f}",
                 f"{median:.1f}", f"{wns_difference:.1f}", f"{min(differences):.1f}", f"{max(differences):.1f}",
                 str(margin) if feasible else "none", f"{median - margin:.1f}", f"{wns_difference - margin:.1f}",
                 str(optimistic), f"{low:.1f}", f"{high:.1f}"])
    flow_margin = flow_margins.get(f"{key},{arguments.level}", flow_margins.get(key, 0.0))
    rows[-1] += [f"{flow_margin:g}", f"{median - flow_margin:.1f}", f"{wns_difference - flow_margin:.1f}"]
    if not feasible:
        print(f"slack_drift: {arguments.level} {title}: no margin meets both the median window and WNS "
              f"(from {low:.1f} to {high:.1f} ps)", file=sys.stderr)

with open(arguments.output, "w") as output:
    output.write("\t".join(["level", "stage", "endpoints", "stage_wns", "final_wns", "median_difference",
                            "wns_difference", "least_difference", "most_difference", "margin",
                            "median_after", "wns_after", "optimistic_after", "margin_low", "margin_high",
                            "flow_margin", "median_after_flow", "wns_after_flow"]) + "\n")
    for row in rows:
        output.write("\t".join(row) + "\n")
print(f"slack_drift: {arguments.level}, {len(worst)} worst endpoints, written {arguments.output}")
