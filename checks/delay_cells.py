"""Delay cells of a level against its limit, from the report of flow/classify_cells.py

usage: delay_cells.py REPORT LEVEL LIMIT
"""
import re
import sys

report, level, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
count = None
for line in open(report):
    match = re.match(r"delay\t(\d+)\t(\d+)$", line.rstrip("\n"))
    if match:
        count = int(match.group(2))
if count is None:
    print(f"FAIL  {level}: no count of delay cells in {report}")
    sys.exit(1)
verdict = "PASS" if count <= limit else "FAIL"
print(f"{verdict}  {level}: {count} delay cells, at most {limit} ({report})")
sys.exit(0 if verdict == "PASS" else 1)
