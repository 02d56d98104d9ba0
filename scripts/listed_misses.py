# ------------------------------------------------------------------
# listed_misses.py   Failed check items against the pending list
# ------------------------------------------------------------------

import re
import sys

check, log_path, pending_path = sys.argv[1:4]

listed = {}
for line in open(pending_path):
    match = re.match(rf"{re.escape(check)}:(\S+)\s+(.*)", line)
    if match:
        listed[match.group(1)] = match.group(2).strip()

lines = open(log_path).read().splitlines()
if not lines or not re.fullmatch(r"\d+ failed", lines[-1]):
    sys.exit(f"{check}: the log ends without its count of failed items")

unlisted = 0
seen = set()
for line in lines:
    match = re.match(r"FAIL  (.+?)\s{2,}(.*)", line) or re.match(r"FAIL  (\S+(?: \S+)*)\s*$", line)
    if not match:
        continue
    item = match.group(1).strip().replace(" ", "_")
    if item in listed:
        seen.add(item)
        print(f"listed miss  {item}: {match.group(2) if match.lastindex > 1 else ''}")
    else:
        unlisted += 1
        print(f"unlisted     {line}")

for item in sorted(set(listed) - seen):
    print(f"{check}: pending row {item} has no failed item under it, so it must go")
    unlisted += 1

print(f"{check}: {unlisted} failures outside the pending list, {len(seen)} listed misses")
sys.exit(1 if unlisted else 0)
