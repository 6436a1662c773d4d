#!/usr/bin/env python3
import re
import sys
from pathlib import Path

build = Path(sys.argv[1])
log = Path(sys.argv[2]) if len(sys.argv) > 2 else build / "logs" / "7_route.log"
drc_report = Path(sys.argv[3]) if len(sys.argv) > 3 else build / "7_route_drc.rpt"

failures = []

# ROUTER VIOLATIONS
if not drc_report.is_file():
    failures.append(f"no router report {drc_report}")
else:
    violations = sum(1 for line in drc_report.read_text().splitlines() if line.startswith("violation type"))
    print(f"router violations: {violations}")
    if violations:
        failures.append(f"{violations} router violations in {drc_report}")

# ROUTED SLACK
text = log.read_text() if log.is_file() else ""
for kind, name in (("max", "setup"), ("min", "hold")):
    found = re.findall(rf"^worst slack {kind} (-?[0-9.]+)\s*$", text, re.MULTILINE)
    if not found:
        failures.append(f"no routed {name} slack in {log}")
        continue
    slack = float(found[-1])
    print(f"routed {name} slack: {slack:.2f} ps")
    if slack < 0:
        failures.append(f"negative routed {name} slack {slack:.2f} ps")

for failure in failures:
    print(f"FAIL {failure}")
print("ROUTE PASS" if not failures else "ROUTE FAIL")
sys.exit(1 if failures else 0)
