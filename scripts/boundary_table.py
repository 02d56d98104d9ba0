# ------------------------------------------------------------------
# boundary_table.py   Partition edge slacks as text or reST tables
# ------------------------------------------------------------------

import csv
import sys

CHECKS = {"max": "setup and recovery", "min": "hold and removal"}
HEADINGS = ["direction", "top register or port", "partition pin", "partition register (flat)",
            "view ns", "flat ns", "flat - view ns"]


def text_table(rows):
    widths = [max(len(row[column]) for row in [HEADINGS] + rows) for column in range(len(HEADINGS))]
    lines = []
    for row in [HEADINGS] + rows:
        cells = [cell.ljust(width) if column < 4 else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def rst_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [HEADINGS] + rows:
        cells = [f"``{cell}``" if 1 <= column <= 3 and row is not HEADINGS else cell
                 for column, cell in enumerate(row)]
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines


# Usage: boundary_table.py text|rst TABLE...
style, files = sys.argv[1], sys.argv[2:]
if style not in ("text", "rst") or not files:
    sys.exit("usage: boundary_table.py text|rst TABLE...")

groups = {}
for name in files:
    with open(name, newline="") as file:
        for record in csv.DictReader(file, delimiter="\t"):
            view, flat = float(record["view_slack"]), float(record["flat_slack"])
            row = [record["direction"], record["top"], record["partition_pin"], record["partition_register"],
                   f"{view:+.3f}", f"{flat:+.3f}", f"{flat - view:+.3f}"]
            groups.setdefault((record["corner"], record["delay"]), []).append(row)
if not groups:
    sys.exit(f"no paths in {' '.join(files)}")

output = []
for (corner, delay), rows in groups.items():
    title = f"Partition edge paths, {corner} corner, {delay} delay ({CHECKS[delay]}), functional mode"
    if style == "text":
        output += [title, ""] + text_table(rows) + [""]
    else:
        output += [f"The {CHECKS[delay]} slacks of the worst partition edge paths at the {corner} corner "
                   f"are given in the timing view and flat, in ns.", ""] + rst_table(rows) + [""]
print("\n".join(output))
