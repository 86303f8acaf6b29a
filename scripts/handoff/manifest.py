import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

# Writes the manifest of a level's folder, and fails without writing it when
# a view is missing or empty.
# Arguments: LEVEL FOLDER RUN_DIR LOG_DIR NOTES VIEW...

level, folder, run_dir, log_dir, notes_path = sys.argv[1:6]
files = sys.argv[6:]
RC = {"ss": "maximum", "tt": "nominal", "ff": "minimum"}

missing = [name for name in files
           if not os.path.isfile(os.path.join(folder, name)) or os.path.getsize(os.path.join(folder, name)) == 0]
for name in missing:
    print(f"FAIL {folder}/{name} is missing or empty")
if missing:
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def describe(name):
    stem = name[len(level):]
    corner = re.search(r"(ss|tt|ff)_\w+?_\dv\d\d", name)
    corner = corner.group(0) if corner else ""
    if stem == ".gds":
        return "layout stream, every cell included"
    if stem == ".lef":
        return "abstract"
    if stem == ".v":
        return "netlist"
    if stem == ".pg.v":
        return "netlist with supply pins"
    if stem == ".spares.tsv":
        return "spare cells: instance, cell, location, free or used (scripts/handoff/spares.tcl)"
    if stem.endswith(".lib"):
        return f"timing model, func mode, {corner}"
    if stem.endswith(".spef"):
        return f"parasitics, {RC[corner[:2]]} RC, for {corner}"
    if stem.endswith(".sdc"):
        return f"constraints, {stem.split('.')[1]} mode, {corner}"
    return ""


# SOURCE
git = ["git", "--no-optional-locks"]
commit = subprocess.run(git + ["rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(git + ["status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                         check=True).stdout.strip()
if changes:
    commit += "-dirty"
report_path = os.path.join(run_dir, "report.json")
with open(report_path) as stream:
    verdict_line = next(line.strip() for line in stream if '"verdict"' in line)
with open(report_path) as stream:
    report = json.load(stream)

out = []
out.append(f"{level} hand-off views")
out.append("")
out.append(f"commit    {commit}")
written = datetime.datetime.fromtimestamp(os.path.getmtime(report_path), datetime.timezone.utc)
out.append(f"sign-off  {run_dir} ({os.path.realpath(run_dir)}), signoff {report.get('version', '?')}, "
           f"report of {written:%Y-%m-%d %H:%M} UTC")
out.append(f"verdict   {report_path}: {verdict_line}")
out.append("")

# FILES
out.append("FILES")
width = max(len(name) for name in files)
for name in files:
    out.append(f"{digest(os.path.join(folder, name))}  {name:<{width}}  {describe(name)}")
out.append("")

# CLOCK REFERENCE
# The port delays of each corner count from the clock pin of the register
# nearest the mean clock arrival there, as sign-off chose it.
rows = []
for name in files:
    found = re.fullmatch(re.escape(level) + r"\.(\w+)\.(\w+)\.sdc", name)
    if not found:
        continue
    mode, corner = found.groups()
    path = os.path.join(log_dir, f"sdc_{mode}.{corner}.log")
    with open(path) as stream:
        arrival = re.search(r"mean arrival of (\S+): (\S+) ns", stream.read())
    with open(os.path.join(folder, f"{level}.{mode}.{corner}.sdc")) as stream:
        reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", stream.read())
    rows.append((mode, corner, arrival.group(1), arrival.group(2), reference.group(1).replace("\\/", "/")))
if rows:
    out.append("PORT DELAY REFERENCE (mean register clock arrival, and the register nearest it)")
    for mode, corner, clock, arrival, pin in rows:
        out.append(f"{mode:<6} {corner:<13} {clock} {arrival:>6} ns  {pin}")
    out.append("")

# SIGN-OFF SLACK
figures = report.get("figures", {})
slacks = [(key[len("setup_slack_"):-len("_ns")], value, figures.get("hold" + key[len("setup"):]))
          for key, value in figures.items() if re.match(r"setup_slack_\w+_\w+_ns$", key) and key.count("_") > 3]
if slacks:
    out.append("SIGN-OFF WORST SLACK (ns, setup and hold)")
    for scenario, setup, hold in slacks:
        mode, corner = scenario.split("_", 1)
        out.append(f"{mode:<6} {corner:<13} {setup:8.3f} {hold:8.3f}")
    out.append("")

out.append("NOTES")
with open(notes_path) as stream:
    out.append(stream.read().strip())

with open(os.path.join(folder, "manifest.txt.new"), "w") as stream:
    stream.write("\n".join(out) + "\n")
os.replace(os.path.join(folder, "manifest.txt.new"), os.path.join(folder, "manifest.txt"))
print(f"{folder}/manifest.txt: {len(files)} views, commit {commit}, {verdict_line}")
