# ------------------------------------------------------------------
# signoff_summary.py   Sign-off reports as tables for a run record
# ------------------------------------------------------------------

# Reads each level's report.json and writes reStructuredText tables of the
# verdict, the slack of every mode and corner, clocks, power and layout. A
# report, check or item that is missing stops the script.

import json
import re
import sys

levels = sys.argv[1:]
if not levels:
    sys.exit("usage: signoff_summary.py NAME=REPORT.json ...")

corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
reports = {}
for level in levels:
    name, path = level.split("=", 1)
    with open(path) as file:
        reports[name] = json.load(file)


def items(report, check):
    if check not in report["checks"]:
        sys.exit(f"{report['name']}: no {check} check in the report")
    return {item["name"]: item for item in report["checks"][check]["items"]}


def slack(report, kind, mode, corner):
    name = f"{kind}/{mode}/{corner}"
    found = items(report, "slack")
    if name not in found:
        sys.exit(f"{report['name']}: no slack item {name}")
    text = found[name]["text"]
    worst = re.match(r"(-?[0-9.e+-]+) ns", text)
    if not worst:
        sys.exit(f"{report['name']}: unread slack item {name}: {text}")
    total = re.search(r"by ([0-9.e+-]+) ns in all", text)
    tns = -float(total.group(1)) if total else 0.0
    return float(worst.group(1)), tns


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


# Verdicts
rows = []
for name, report in reports.items():
    passed = sum(1 for check in report["checks"].values() if check["status"] == "pass")
    failed = [check for check, body in report["checks"].items() if body["status"] not in ("pass", "n/a", "na", "not applicable")]
    rows.append([name, report["verdict"], passed, ", ".join(failed) or "none"])
print("The verdict of each level is given in the following table.\n")
print(table(["Level", "Verdict", "Checks passed", "Checks not passed"], rows))

# Slack
print("\nThe worst slack and the total negative slack of each check, mode and corner")
print("are given in the following table, in ns.\n")
rows = []
for name, report in reports.items():
    for kind in ("setup", "hold"):
        for mode in ("func", "shift"):
            for corner in corners:
                worst, tns = slack(report, kind, mode, corner)
                rows.append([name, kind, mode, corner.split("_")[0], f"{worst:+.3f}", f"{tns:.3f}"])
print(table(["Level", "Check", "Mode", "Corner", "WNS", "TNS"], rows))

# Clocks, power and layout
print("\nThe clock, power and layout figures of each level are given in the following table.\n")
figures = [
    ("Die area", "die_area_um2", "{:,.0f} um2"),
    ("Die", None, None),
    ("Placed cells", "placed_cells", "{:,.0f}"),
    ("Synthesized cells", "synth_cells", "{:,.0f}"),
    ("Cell area", "cell_area_um2", "{:,.0f} um2"),
    ("Utilization of the rows", "utilisation_pct", "{:.1f}%"),
    ("Clock latency", "clock_latency_ns", "{:.3f} ns"),
    ("Clock skew", "clock_skew_ns", "{:.3f} ns"),
    ("Port skew", "port_skew_ns", "{:.3f} ns"),
    ("Power on the workload", "power_mw", "{:.1f} mW"),
    ("Static IR drop", "ir_drop_pct", "{:.2f}%"),
    ("Wire", "wire_length_um", "{:,.0f} um"),
    ("DRC violations", "drc_violations", "{:.0f}"),
    ("Router violations", "router_violations", "{:.0f}"),
]
rows = []
for label, key, form in figures:
    row = [label]
    for report in reports.values():
        values = report["figures"]
        if key is None:
            row.append(f"{values['die_width_um']:,.2f} x {values['die_height_um']:,.2f} um")
        elif key not in values:
            sys.exit(f"{report['name']}: no figure {key}")
        else:
            row.append(form.format(values[key]))
    rows.append(row)
for check in ("lvs", "antenna"):
    row = [check.upper() if check == "lvs" else "Antenna"]
    for report in reports.values():
        row.append(report["checks"][check]["status"])
    rows.append(row)
print(table(["Item", *reports.keys()], rows))
