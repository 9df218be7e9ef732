#!/usr/bin/env python3
"""reStructuredText tables of the RC fit and the slack drift, for the correlation record."""

import argparse
import math
import os


def read_table(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def signed(text):
    return text if text.startswith("-") or text in ("", "none") else f"+{text}"


def scaled(text, factor, digits):
    return f"{float(text) * factor:.{digits}f}" if text else ""


parser = argparse.ArgumentParser()
parser.add_argument("--rc", nargs="+", required=True, help="rc_summary.tsv of each level")
parser.add_argument("--slack", nargs="+", required=True, help="slack_drift.tsv of each level")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Per-layer values in Ohm/um and fF/um, with the platform's error against the
# fitted value, and the estimate of each set against extraction on the nets,
# the values that the layout's own stages read among them
value_header = ["level", "layer", "R platform", "R fitted", "R error %", "C platform", "C fitted", "C error %"]
check_header = ["level", "nets on", "nets", "R extracted (kOhm)", "R platform %", "R fitted %",
                "C extracted (pF)", "C platform %", "C fitted %", "R flow %", "C flow %"]
value_rows, check_rows = [], []
for path in arguments.rc:
    level = os.path.basename(os.path.dirname(os.path.abspath(path)))
    for row in read_table(path):
        if row["r_platform"]:
            r_error = 100 * (float(row["r_platform"]) / float(row["r_fitted"]) - 1)
            c_error = 100 * (float(row["c_platform"]) / float(row["c_fitted"]) - 1)
            value_rows.append([level, row["layer"], scaled(row["r_platform"], 1000, 2), scaled(row["r_fitted"], 1000, 2),
                               signed(f"{r_error:.1f}"), scaled(row["c_platform"], 1, 4), scaled(row["c_fitted"], 1, 4),
                               signed(f"{c_error:.1f}")])
        if row["nets"]:
            check_rows.append([level, row["layer"], row["nets"], scaled(row["r_extracted_kohm"], 1, 0),
                               signed(row["r_platform_err"]), signed(row["r_fitted_err"]),
                               scaled(row["c_extracted_ff"], 1e-3, 1),
                               signed(row["c_platform_err"]), signed(row["c_fitted_err"]),
                               signed(row["r_flow_err"]), signed(row["c_flow_err"])])

slack_header = ["level", "stage", "stage WNS", "sign-off WNS", "median diff", "WNS diff",
                "margin", "median after", "WNS after", "optimistic after",
                "flow margin", "median after flow", "WNS after flow"]
slack_rows = []
for path in arguments.slack:
    for row in read_table(path):
        slack_rows.append([row["level"], row["stage"], row["stage_wns"], row["final_wns"],
                           signed(row["median_difference"]), signed(row["wns_difference"]),
                           row["margin"], signed(row["median_after"]), signed(row["wns_after"]),
                           row["optimistic_after"], row["flow_margin"], signed(row["median_after_flow"]),
                           signed(row["wns_after_flow"])])

# One margin a stage for every level, where the levels' ranges meet
ranges = {}
for path in arguments.slack:
    for row in read_table(path):
        low, high = ranges.get(row["stage"], (-1e9, 1e9))
        ranges[row["stage"]] = (max(low, float(row["margin_low"])), min(high, float(row["margin_high"])))
common_rows = []
for stage, (low, high) in ranges.items():
    margin = math.ceil(max(low, 0.0) if high >= 0.0 else low)
    common_rows.append([stage, f"{low:.1f}", f"{high:.1f}", str(margin) if margin <= high else "none"])

with open(os.path.join(arguments.out, "rc_table.rst"), "w") as output:
    output.write(rst_table(value_header, value_rows))
    output.write("\n")
    output.write(rst_table(check_header, check_rows))
with open(os.path.join(arguments.out, "slack_table.rst"), "w") as output:
    output.write(rst_table(slack_header, slack_rows))
    output.write("\n")
    output.write(rst_table(["stage", "least margin", "most margin", "margin"], common_rows))
