import argparse
import json
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description="Compares every stated core clock period with the grade's.")
parser.add_argument("grade", help="the constraints file that sets clk_period")
parser.add_argument("files", nargs="+", help="design descriptions (.json) and sign-off configurations (.toml)")
args = parser.parse_args()

try:
    match = re.search(r"^set clk_period ([0-9.]+)\s*$", open(args.grade).read(), re.M)
except OSError as error:
    sys.exit(f"cannot read {args.grade}: {error.strerror}")
if not match:
    sys.exit(f"{args.grade}: no clk_period")
period = float(match.group(1))

failed = 0


def verdict(name, passed, text):
    global failed
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    failed += not passed


for path in args.files:
    try:
        text = open(path, "rb").read()
        data = json.loads(text) if path.endswith(".json") else tomllib.loads(text.decode())
    except (OSError, ValueError) as error:
        verdict(path, False, f"cannot be read ({error})")
        continue

    if path.endswith(".json"):
        stated = [(f"clocks {clock.get('port')} {key}", clock.get(key))
                  for clock in data.get("clocks", []) if clock.get("port") == "clk"
                  for key in ("period_ns", "target_ns")]
    else:
        stated = [("goal period_ns max", goal.get("max"))
                  for goal in data.get("goal", []) if goal.get("figure") == "period_ns"]
    if not stated:
        verdict(path, False, "states no core clock period")
    for what, value in stated:
        verdict(path, value == period, f"{what} {value}, grade {period}")

print(f"grade {period} ns: {len(args.files)} files, {failed} failed")
sys.exit(1 if failed else 0)
