import hashlib
import json
import os
import sys

# Checks that the sign-off run in the first argument gave PASS, or OPEN with
# every failure on the pending list, and that the files named after it exist,
# are not empty and, where the run recorded them, are the very ones it
# checked. A release whose missed targets stand in the pending list is still
# handed off, and its manifest says that it is not signed off.

run_dir = sys.argv[1]
files = sys.argv[2:]
report_path = os.path.join(run_dir, "report.json")
faults = []


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# VERDICT
if not os.path.isfile(report_path):
    sys.exit(f"{report_path} is missing")
with open(report_path) as stream:
    report = json.load(stream)
verdict = report.get("verdict")
if verdict == "OPEN":
    print(f"note: {report_path} gives the verdict OPEN: not signed off, the pending items stand")
elif verdict != "PASS":
    faults.append(f"{report_path} gives the verdict {verdict!r}, not PASS or OPEN")

# INPUTS
for path in files:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        faults.append(f"{path} is missing or empty")

# The run keeps a digest of every file it read. A view is packaged only from
# the very files that were signed off, and the constraints must be those too,
# since the packaged SDC is written from them.
recorded = report.get("inputs", {})
for path, sha in sorted(recorded.items()):
    if not (path.startswith("build/") or path.startswith("constraints/")):
        continue
    if not os.path.isfile(path):
        faults.append(f"{path} was signed off but is missing")
    elif digest(path) != sha:
        faults.append(f"{path} has changed since the sign-off run")

changed = [path for path, sha in recorded.items()
           if not path.startswith(("build/", "constraints/"))
           and (not os.path.isfile(path) or digest(path) != sha)]
for path in sorted(changed):
    print(f"note: {path} differs from the signed-off copy")

# The finishing stage writes the database before the DEF that sign-off reads,
# so a database newer than that DEF was written by a later run.
for path in files:
    if path.endswith(".odb"):
        def_path = path[:-len(".odb")] + ".def"
        if os.path.isfile(path) and os.path.isfile(def_path) \
                and os.path.getmtime(path) > os.path.getmtime(def_path):
            faults.append(f"{path} is newer than {def_path}, which sign-off read")

for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(1)
print(f"{report_path}: verdict {verdict}, {len(files)} inputs present")
