# ==============================================================
# views_report_shift.py  Sign-off report with one slack moved
# ==============================================================

# expect: FAIL views:
# Copies a sign-off report.json with the slow-corner setup slack of
# func mode moved by 0.2 ns, more than the read-back allows (0.167 ns).

import json
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    report = json.load(handle)

figures = report["figures"]
moved = [name for name in figures if name.startswith("setup_slack_func_slow")]
if len(moved) != 1:
    sys.exit(f"views case: expected one func slow setup figure in {source}, found {len(moved)}")
figures[moved[0]] += 0.2

with open(target, "w") as handle:
    json.dump(report, handle, indent=1)
