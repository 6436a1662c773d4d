#!/usr/bin/env python3
import re
import sys
from pathlib import Path

build = Path(sys.argv[1])
log = Path(sys.argv[2]) if len(sys.argv) > 2 else build / "logs" / "7_route.log"
drc_report = Path(sys.argv[3]) if len(sys.argv) > 3 else build / "7_route_drc.rpt"

failures = []

# A negative slack passes only while signoff/pending lists the level's slack
# as open.
level = build.resolve().name
pending = Path("signoff/pending")
listed = pending.is_file() and any(
    line.split()[:1] == [f"{level}:slack"] for line in pending.read_text().splitlines())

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
    if slack < 0 and listed:
        print(f"negative routed {name} slack {slack:.2f} ps, listed in {pending} as {level}:slack")
    elif slack < 0:
        failures.append(f"negative routed {name} slack {slack:.2f} ps, not listed in {pending}")

for failure in failures:
    print(f"FAIL {failure}")
print("ROUTE PASS" if not failures else "ROUTE FAIL")
sys.exit(1 if failures else 0)
