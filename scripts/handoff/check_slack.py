import json
import re
import sys

# Checks that the worst setup and hold slack of a read-back session equal
# the sign-off run's figures for that mode and corner.
# Arguments: LOG REPORT MODE CORNER

log_path, report_path, mode, corner = sys.argv[1:5]
with open(log_path) as stream:
    found = re.search(r"worst slack: setup (\S+) hold (\S+) ns", stream.read())
if not found:
    sys.exit(f"FAIL {log_path} gives no worst slack")
with open(report_path) as stream:
    figures = json.load(stream)["figures"]

faults = []
for check, value in zip(("setup", "hold"), found.groups()):
    key = f"{check}_slack_{mode}_{corner}_ns"
    if key not in figures:
        faults.append(f"{report_path} has no figure {key}")
    elif abs(float(value) - figures[key]) > 0.0005:
        faults.append(f"{mode} {corner} {check}: {float(value):.3f} ns read back, {figures[key]:.3f} ns signed off")
    else:
        print(f"{mode} {corner} {check}: {float(value):.3f} ns read back, as signed off")

for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(1)
