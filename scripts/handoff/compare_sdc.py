import re
import sys
from collections import Counter

# Checks that a packaged SDC reads no other file and gives the clocks,
# latencies, modes, derates, drivers and port delays, with their reference
# pins, exactly as the constraints that sign-off timed with.
# Arguments: PACKAGED SIGNED_OFF

packaged_path, signed_path = sys.argv[1:3]
# Loads are left out, because the sign-off record gives them in fF.
TIMING = ("create_clock", "create_generated_clock", "set_clock_latency", "set_clock_uncertainty",
          "set_propagated_clock", "set_case_analysis", "set_timing_derate", "set_max_transition", "set_driving_cell",
          "set_input_delay", "set_output_delay")


def lines(path):
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def number(match):
    return f"{float(match.group(0)):.6f}"


# Names are written with and without escaped dividers, and numbers with
# either precision, so both are brought to one form.
def timing(path):
    found = Counter()
    for line in lines(path):
        words = line.split()
        if words[0] not in TIMING:
            continue
        line = line.replace("\\/", "/")
        line = re.sub(r"(?<![\w\[.])-?\d+\.\d+(?![\w\]])", number, line)
        found[line] += 1
    return found


faults = []
sourced = [line for line in lines(packaged_path) if re.match(r"(source|include)\b", line) or "[source" in line]
if sourced:
    faults.append(f"{packaged_path} still reads other files: {sourced[0]}")

packaged = timing(packaged_path)
signed = timing(signed_path)
for line in sorted((packaged - signed).keys())[:5]:
    faults.append(f"only in {packaged_path}: {line}")
for line in sorted((signed - packaged).keys())[:5]:
    faults.append(f"only in {signed_path}: {line}")
delays = sum(count for line, count in packaged.items() if line.startswith(("set_input_delay", "set_output_delay")))
if not delays:
    faults.append(f"{packaged_path} gives no port delay")

for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(1)
references = sorted({match for line in packaged for match in re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", line)})
print(f"{packaged_path}: {sum(packaged.values())} timing lines as signed off, {delays} port delays, "
      f"reference {', '.join(references) or 'none'}")
