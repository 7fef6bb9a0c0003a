"""Delay cells of a level against its limit, from the report of flow/classify_cells.py

usage: delay_cells.py REPORT LEVEL LIMIT
"""
import re
import sys

report, level, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
count = None
spares = None
for line in open(report):
    match = re.match(r"(delay|spare)\t(\d+)\t(\d+)$", line.rstrip("\n"))
    if match and match.group(1) == "delay":
        count = int(match.group(3))
    elif match:
        spares = int(match.group(3))
if count is None:
    print(f"FAIL  {level}: no count of delay cells in {report}")
    sys.exit(1)

# A report without the spare family counts the spares' HB cells as delay cells.
if spares is None:
    print(f"FAIL  {level}: no spare family in {report}, whose count of delay cells may then hold the spares")
    sys.exit(1)
verdict = "PASS" if count <= limit else "FAIL"
print(f"{verdict}  {level}: {count} delay cells, at most {limit}, with {spares} spare cells counted apart ({report})")
sys.exit(0 if verdict == "PASS" else 1)
