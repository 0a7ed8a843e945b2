#!/usr/bin/env python3
"""Print one line per check of a sign-off report, in order of run time, then the verdict."""
import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: signoff_summary.py build/signoff/NAME/report.json")
report = json.load(open(sys.argv[1]))
checks = report.get("checks")
if not checks or "verdict" not in report:
    sys.exit(f"{sys.argv[1]}: no checks or no verdict")

for name, check in sorted(checks.items(), key=lambda entry: entry[1]["seconds"]):
    status = check["status"]
    if status == "n/a":
        reason = check["notes"][0] if check["notes"] else "no reason given"
        print(f"N/A   {name:<12} {reason}")
        continue
    passed = sum(1 for item in check["items"] if item["status"] == "pass")
    print(f"{status.upper():<5} {name:<12} {passed} of {len(check['items'])} items passed, {check['seconds']:.0f} s")
    for item in check["items"]:
        if item["status"] != "pass":
            print(f"        {item['status']}: {item['name']}: {item['text']}")
print(f"SIGNOFF {report['verdict']} {report['name']}")
