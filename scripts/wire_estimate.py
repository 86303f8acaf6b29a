import argparse
import math
import re
import sys
from pathlib import Path

LENGTH_BINS = [(0.0, 100.0, "< 100"), (100.0, 500.0, "100-500"), (500.0, 1500.0, "500-1500"),
               (1500.0, math.inf, "> 1500")]
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
SLEW_LIMIT = 0.75
LONG_NET = 500.0
NEAR_LIMIT_SLEW = 0.3
TIE_CELL = re.compile(r"__conb_\d+$")

# Wire delays under a picosecond are mostly the rounding of the arrivals.
LEAST_WIRE_DELAY = 0.001


class InputError(Exception):
    pass


def number(text):
    return None if text == "-" else float(text)


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise InputError(f"{path} is empty")
    columns = lines[0].split()
    nets = {}
    for line in lines[1:]:
        fields = dict(zip(columns, line.split()))
        if len(fields) != len(columns):
            raise InputError(f"{path}: short line: {line}")
        nets[fields["net"]] = {
            "signature": fields["signature"],
            "constant": bool(TIE_CELL.search(fields["driver_cell"])),
            "length": number(fields["length"]),
            "layer": fields["layer"],
            "cap": number(fields["total_cap"]),
            "slew": number(fields["slew"]),
            "delay": number(fields["wire_delay"]),
        }
    return nets


def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return None
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def ratio(estimate, reference, least=0.0):
    if estimate is None or reference is None or reference <= least:
        return None
    return estimate / reference


def length_bin(length):
    for low, high, label in LENGTH_BINS:
        if low <= length < high:
            return label
    return None


def match(reference, estimate):
    named = [net for net in estimate if net in reference]
    same = [net for net in named if estimate[net]["signature"] == reference[net]["signature"]]
    rows = []
    constant = 0
    for net in same:
        if reference[net]["constant"]:
            constant += 1
            continue
        mine, theirs = estimate[net], reference[net]
        rows.append({
            "net": net,
            "layer": theirs["layer"],
            "length": theirs["length"],
            "cap": ratio(mine["cap"], theirs["cap"]),
            "slew": ratio(mine["slew"], theirs["slew"]),
            "delay": ratio(mine["delay"], theirs["delay"], LEAST_WIRE_DELAY),
            "estimated_slew": mine["slew"],
            "extracted_slew": theirs["slew"],
        })
    return [len(estimate), len(named), len(same), constant, len(rows)], rows


def figures(rows, key):
    values = [row[key] for row in rows if row[key] is not None]
    return [percentile(values, share) for share in (0.5, 0.95, 0.99)]


def text(value, digits=2):
    return "" if value is None else f"{value:.{digits}f}"


def rst_table(header, rows):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells]
    return "\n".join([rule, lines[0], rule] + lines[1:] + [rule])


RATIO_HEADER = ["layer", "length (um)", "nets", "C median", "C p95", "C p99", "slew median",
                "slew p95", "slew p99"]


def group_table(rows):
    body = []
    for layer in LAYERS:
        for _, _, label in LENGTH_BINS:
            group = [row for row in rows if row["layer"] == layer and length_bin(row["length"]) == label]
            if group:
                body.append([layer, label, len(group)] + [text(v) for v in figures(group, "cap")]
                            + [text(v) for v in figures(group, "slew")])
    for _, _, label in LENGTH_BINS:
        group = [row for row in rows if row["length"] is not None and length_bin(row["length"]) == label]
        if group:
            body.append(["all", label, len(group)] + [text(v) for v in figures(group, "cap")]
                        + [text(v) for v in figures(group, "slew")])
    body.append(["all", "all", len(rows)] + [text(v) for v in figures(rows, "cap")]
                + [text(v) for v in figures(rows, "slew")])
    return rst_table(RATIO_HEADER, body)


def long_table(matched):
    body = []
    for name, rows in matched.items():
        long_rows = [row for row in rows if row["length"] is not None and row["length"] >= LONG_NET]
        for layer in LAYERS + ["all"]:
            group = [row for row in long_rows if layer in (row["layer"], "all")]
            if group:
                body.append([name, layer, len(group)] + [text(v) for v in figures(group, "cap")]
                            + [text(v) for v in figures(group, "slew")]
                            + [text(v) for v in figures(group, "delay")[:2]])
    header = ["estimate", "layer", "nets", "C median", "C p95", "C p99", "slew median", "slew p95",
              "slew p99", "delay median", "delay p95"]
    return rst_table(header, body)


def delay_table(matched):
    body = []
    for name, rows in matched.items():
        for _, _, label in LENGTH_BINS:
            group = [row for row in rows if row["length"] is not None and length_bin(row["length"]) == label
                     and row["delay"] is not None]
            if group:
                body.append([name, label, len(group)] + [text(v) for v in figures(group, "delay")])
    return rst_table(["estimate", "length (um)", "nets", "median", "p95", "p99"], body)


def margin_lines(name, rows):
    lines = []
    for label, group in (("every net", rows),
                         (f"extracted slew over {NEAR_LIMIT_SLEW} ns",
                          [row for row in rows if (row["extracted_slew"] or 0) > NEAR_LIMIT_SLEW])):
        slews = [row["slew"] for row in group if row["slew"] is not None]
        short = [1 - value for value in slews if value < 1]
        if not slews:
            continue
        lines.append([name, label, len(slews), len(short),
                      text(100 * percentile(short, 0.99), 1) if short else "0",
                      text(100 * max(0.0, 1 - percentile(slews, 0.01)), 1)])
    return lines


def limit_counts(name, rows, margin):
    held = round(SLEW_LIMIT * (1 - margin / 100), 6)
    over_held = [row for row in rows if (row["estimated_slew"] or 0) > held]
    needless = [row for row in over_held if (row["extracted_slew"] or 0) < SLEW_LIMIT]
    over_limit = [row for row in rows if (row["extracted_slew"] or 0) >= SLEW_LIMIT]
    missed = [row for row in over_limit if (row["estimated_slew"] or 0) <= held]
    return [name, f"{margin:g}", f"{held:.3f}", len(over_held), len(needless), len(over_limit), len(missed)]


def estimate_counts(name, nets, margin):
    held = round(SLEW_LIMIT * (1 - margin / 100), 6)
    over_held = [net for net in nets.values() if not net["constant"] and (net["slew"] or 0) > held]
    return [name, f"{margin:g}", f"{held:.3f}", len(over_held), "", "", ""]


def main():
    parser = argparse.ArgumentParser(description="Estimated wire parasitics against extraction, by group.")
    parser.add_argument("reference", help="table of the extracted parasitics")
    parser.add_argument("estimates", nargs="+", help="NAME=TABLE of one estimate")
    parser.add_argument("--repair", help="NAME of the estimate that slew repair uses")
    parser.add_argument("--margins", default="40", help="slew margins in percent to count, comma separated")
    parser.add_argument("--unmatched", action="append", default=[],
                        help="NAME=TABLE of an estimate without extraction, such as one before repair; "
                        "only its slews over each margin are counted")
    args = parser.parse_args()

    try:
        reference = read_table(args.reference)
        unmatched = {name: read_table(path) for name, _, path in
                     (item.partition("=") for item in args.unmatched)}
        matched = {}
        counts = []
        for item in args.estimates:
            name, _, path = item.partition("=")
            sizes, rows = match(reference, read_table(path))
            matched[name] = rows
            counts.append([name] + sizes)
    except InputError as error:
        sys.exit(str(error))

    print("Matched nets\n------------\n")
    print(rst_table(["estimate", "nets", "same name", "same pins and cells", "tie cell nets", "compared"],
                    counts))
    for name, rows in matched.items():
        title = f"{name}: estimate over extraction"
        print(f"\n{title}\n{'-' * len(title)}\n")
        print(group_table(rows))
    title = f"Nets of {LONG_NET:g} um and over"
    print(f"\n{title}\n{'-' * len(title)}\n")
    print(long_table(matched))
    print("\nWire delay to the farthest load\n-------------------------------\n")
    print(delay_table(matched))

    repair = args.repair or next(iter(matched))
    if repair not in matched:
        sys.exit(f"no estimate named {repair}")
    print("\nSlew margin\n-----------\n")
    print(rst_table(["estimate", "nets", "slews", "understated", "margin for p99 of understated (%)",
                     "margin for p1 of all ratios (%)"], margin_lines(repair, matched[repair])))
    print()
    margins = [float(margin) for margin in args.margins.split(",")]
    counts = [limit_counts(repair, matched[repair], margin) for margin in margins]
    for name, nets in unmatched.items():
        counts.extend(estimate_counts(name, nets, margin) for margin in margins)
    print(rst_table(["estimate", "margin (%)", "held to (ns)", "estimated over", "of these extracted under "
                     f"{SLEW_LIMIT}", f"extracted at {SLEW_LIMIT} or over", "of these estimated under held"],
                    counts))


if __name__ == "__main__":
    main()
