"""Points at which two netlists differ, from an equivalence report.

usage: differences.py REPORT.json

Prints 'differs INSTANCE PIN' for each register whose data input differs and
'unmatched DESIGN REGISTER CAUSE' for each register without a partner. Any
other kind of difference, an undecided point, a cut-off list or a report that
is not a finished comparison stops it.
"""

import json
import sys

with open(sys.argv[1]) as file:
    report = json.load(file)
verdict = report.get("verdict")
if verdict not in ("EQUIVALENT", "NOT-EQUIVALENT"):
    sys.exit(f"{sys.argv[1]}: the comparison did not finish ({verdict}: {report.get('why')})")
comparison = report["comparison"]
diagnosis = report.get("diagnosis") or {}
if comparison.get("differences_truncated"):
    sys.exit(f"{sys.argv[1]}: the list of differences is cut off")
if int(diagnosis.get("undecided") or 0):
    sys.exit(f"{sys.argv[1]}: {diagnosis['undecided']} points are undecided")
for difference in comparison.get("differences", []):
    point = difference["candidate"]
    register, _, kind = point.rpartition(":")
    if kind != "data" or difference["golden"] != point:
        sys.exit(f"{sys.argv[1]}: difference at {point}, which is not a register's data input")
    print(f"differs {register} D")
for entry in diagnosis.get("unmatched", []):
    print(f"unmatched {entry['design']} {entry['register']} {entry['cause']}")
