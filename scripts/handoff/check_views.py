import os
import re
import sys

# Checks the abstract and the timing models of a level against its routed DEF:
# the same outline, the same pins, and each model at the corner in its name.
# Arguments: DEF CELL LEF LIB...

def_path, cell, lef_path = sys.argv[1:4]
lib_paths = sys.argv[4:]
missing = [path for path in [lef_path] + lib_paths if not os.path.isfile(path) or os.path.getsize(path) == 0]
if missing:
    for path in missing:
        print(f"FAIL {path} is missing or empty")
    sys.exit(1)
faults = []

# ROUTED DESIGN
with open(def_path) as stream:
    text = stream.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = (int(value) / units for value in
                  re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
section = text[text.index("\nPINS "):text.index("\nEND PINS")]
signals, supplies = set(), set()
for entry in re.split(r"\n\s*- ", section)[1:]:
    use = re.search(r"\+ USE (\w+)", entry)
    (supplies if use and use.group(1) in ("POWER", "GROUND") else signals).add(entry.split()[0])


def compare(what, found, expected):
    if found != expected:
        extra = sorted(found - expected)[:3]
        lost = sorted(expected - found)[:3]
        faults.append(f"{what}: {len(found)} pins against {len(expected)} in the DEF"
                      f"{', not in the DEF ' + ' '.join(extra) if extra else ''}"
                      f"{', missing ' + ' '.join(lost) if lost else ''}")


# ABSTRACT
with open(lef_path) as stream:
    lef = stream.read()
macro = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$", lef, re.MULTILINE | re.DOTALL)
if not macro:
    faults.append(f"{lef_path} has no macro {cell}")
else:
    body = macro.group(1)
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", body).groups())
    if abs(width - (x1 - x0)) > 0.005 or abs(height - (y1 - y0)) > 0.005:
        faults.append(f"{lef_path}: {width} by {height} um, the die {x1 - x0} by {y1 - y0} um")
    pins = re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.MULTILINE | re.DOTALL)
    compare(lef_path, {name for name, _ in pins}, signals | supplies)
    shapeless = [name for name, pin in pins if not re.search(r"\b(RECT|POLYGON)\b", pin)]
    if shapeless:
        faults.append(f"{lef_path}: pins without a shape, such as {' '.join(shapeless[:3])}")

# TIMING MODELS
for path in lib_paths:
    with open(path) as stream:
        lib = stream.read()
    if not re.search(rf'cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', lib):
        faults.append(f"{path} has no cell {cell}")
    compare(path, set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', lib, re.MULTILINE)), signals)
    compare(f"{path} supplies", set(re.findall(r'^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)', lib, re.MULTILINE)), supplies)
    corner = re.search(r"_(n?\d+)C_(\d)v(\d\d)\.lib$", path)
    temperature = float(re.search(r"nom_temperature\s*:\s*(\S+?)\s*;", lib).group(1))
    voltage = float(re.search(r"nom_voltage\s*:\s*(\S+?)\s*;", lib).group(1))
    if corner:
        expected = (float(corner.group(1).replace("n", "-")), float(f"{corner.group(2)}.{corner.group(3)}"))
        if (temperature, voltage) != expected:
            faults.append(f"{path}: {temperature} C and {voltage} V, the name says {expected[0]} C and {expected[1]} V")

for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(1)
print(f"{lef_path} and {len(lib_paths)} timing models: {len(signals)} signal and {len(supplies)} supply pins "
      f"as in {def_path}")
