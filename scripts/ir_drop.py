#!/usr/bin/env python3
import glob
import json
import os
import sys

# The static drops of the two levels add up, so each level keeps its share
# of the supply limit.
SHARES = {"pdc_slice": 1.0, "pdc_cache": 2.0}
TOTAL_LIMIT = 3.0


# A variant of a level, such as an ECO'd top, is named in LEVEL_NAME and its
# report in LEVEL_REPORT.
def newest_report(level):
    name = os.environ.get(f"{level.upper()}_NAME", level)
    candidates = [os.environ.get(f"{level.upper()}_REPORT", ""), f"build/signoff/{name}/report.json"]
    candidates += glob.glob("build/scratch/*/signoff/report.json")
    found = []
    for path in candidates:
        if not path or not os.path.isfile(path):
            continue
        with open(path) as handle:
            report = json.load(handle)
        if report.get("name") == name and "ir_drop_pct" in report.get("figures", {}):
            found.append((os.path.getmtime(path), path, report["figures"]["ir_drop_pct"]))
    return max(found) if found else None


failures = 0
total = 0.0
for level, share in SHARES.items():
    found = newest_report(level)
    if found is None:
        print(f"FAIL ir_drop:{level}: no sign-off report with an IR-drop figure")
        failures += 1
        continue
    _, path, drop = found
    total += drop
    verdict = "PASS" if drop <= share else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} ir_drop:{level}: {drop:.2f}% from {path}, share {share:.1f}%")

if failures == 0:
    verdict = "PASS" if total <= TOTAL_LIMIT else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} ir_drop:sum: {total:.2f}%, limit {TOTAL_LIMIT:.1f}%")
sys.exit(1 if failures else 0)
