# Differing points of an equivalence report

import json
import sys

report = json.load(open(sys.argv[1]))
reasons = report.get("reasons") or [{}]
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing") or []

print(f"verdict {report.get('verdict')} {reasons[0].get('code')}")
print(f"differing {diagnosis.get('failing_found', 0)} listed {len(failing)} undecided {diagnosis.get('undecided', 0)}")
for point in failing:
    print(point["golden"])
