import argparse
import re
import sys

# Added cells are named by the step that made them. A cell whose name is in no
# synthesized netlist is taken by the first class whose pattern matches.
CLASSES = [
    ("clock tree", r"clkbuf_|clk_|(\w+_)?clock_"),
    ("port buffers", r"(input|output)\d+$"),
    ("slew, capacitance and fanout buffers", r"(load_slew|wire|max_cap|fanout)\d+$|(\w+_)?scan_enable_buffer_\d+$"),
    ("placement and setup rebuffering", r"(rebuffer|split)\d+$"),
    ("rebuilt logic", r"(remap|clone)\d+$"),
    ("hold cells", r"hold\d+$"),
    ("antenna buffers and loads", r"(antbuf|antload)\d+$"),
]
TIE_MASTER = re.compile(r"__conb_\d+$")
DIODE_MASTER = re.compile(r"__diode_\d+$")
PHYSICAL_MASTER = re.compile(r"__(tap|fill|decap)\w*$")
# Spare clusters are laid in by the flow on purpose and counted by the spare check.
SPARE_NAME = re.compile(r"spare_\d+_[a-z]+$")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    header = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not header or not end or end.start() < header.end():
        raise InputError(f"{path}: no COMPONENTS section")

    components = {}
    line = text.count("\n", 0, header.end()) + 1
    for statement in text[header.end():end.start()].split(";"):
        first = line + statement.count("\n", 0, len(statement) - len(statement.lstrip()))
        line += statement.count("\n")
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*$", statement, re.S)
        if not match:
            raise InputError(f"{path}:{first}: cannot parse the component '{' '.join(statement.split())[:80]}'")
        components[unescape(match.group(1))] = match.group(2)

    if len(components) != int(header.group(1)):
        raise InputError(f"{path}: COMPONENTS gives {header.group(1)}, the section holds {len(components)}")
    return components


# Statements of a flat gate-level netlist: declarations, assigns and cell instances
DECLARATION = re.compile(r"(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam)\b")
MODULE = re.compile(r"(endmodule\s+)?module\s+\S+")
INSTANCE = re.compile(r"([\w$]+)\s+(#\s*\(.*\)\s*)?(\\\S+|[\w$]+)\s*(\[[^\]]*\]\s*)?\((.*)\)$", re.S)


def read_instances(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    instances = set()
    line = 1
    modules = 0
    for statement in text.split(";"):
        first = line + statement.count("\n", 0, len(statement) - len(statement.lstrip()))
        line += statement.count("\n")
        body = statement.strip()
        body = re.sub(r"^endmodule\b\s*", "", body)
        if not body:
            continue
        if MODULE.match(body):
            modules += 1
            continue
        if DECLARATION.match(body):
            continue
        match = INSTANCE.match(body)
        if not match:
            raise InputError(f"{path}:{first}: cannot parse '{' '.join(body.split())[:80]}'")
        instances.add(unescape(match.group(3)))

    if not modules:
        raise InputError(f"{path}: no module")
    return instances


def classify(name, master):
    if SPARE_NAME.match(name):
        return "spare cells (not counted)"
    if PHYSICAL_MASTER.search(master):
        return "tap, fill and decap (not counted)"
    if DIODE_MASTER.search(master):
        return "antenna diodes (not counted)"
    for label, pattern in CLASSES:
        if re.match(pattern, name):
            return label
    if TIE_MASTER.search(master):
        return "tie cells"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Counts the cells that the layout added to the synthesized top.")
    parser.add_argument("def_file", metavar="DEF", help="routed layout")
    parser.add_argument("netlists", metavar="NETLIST", nargs="+", help="synthesized netlist, and an ECO's too")
    parser.add_argument("--max", type=int, required=True, help="most repair cells allowed")
    parser.add_argument("--copy-prefix", default="eco_",
                        help="prefix of synthesized cells that an ECO copied into the layout")
    try:
        args = parser.parse_args()
    except SystemExit as stop:
        sys.exit(1 if stop.code else 0)

    try:
        components = read_components(args.def_file)
        synthesized = set()
        for path in args.netlists:
            synthesized |= read_instances(path)
    except InputError as error:
        print(f"FAIL input: {error}")
        sys.exit(1)

    counts = {label: 0 for label, _ in CLASSES}
    counts |= {"tie cells": 0, "other": 0}
    left_out = {"antenna diodes (not counted)": 0, "tap, fill and decap (not counted)": 0,
                "spare cells (not counted)": 0}
    others = []
    kept = 0
    for name, master in components.items():
        if name in synthesized or (name.startswith(args.copy_prefix) and name[len(args.copy_prefix):] in synthesized):
            kept += 1
            continue
        label = classify(name, master)
        if label in left_out:
            left_out[label] += 1
            continue
        counts[label] += 1
        if label == "other":
            others.append(name)

    print(f"{'synthesized cells, macros and scan flops':45s} {kept:7d}")
    for label, count in counts.items():
        print(f"{label:45s} {count:7d}" + (f"   {', '.join(sorted(others)[:5])}" if label == "other" and others else ""))
    for label, count in left_out.items():
        print(f"{label:45s} {count:7d}")

    total = sum(counts.values())
    verdict = "PASS" if total <= args.max else "FAIL"
    print(f"{verdict} repair cells: {total} added to the synthesized top, at most {args.max}")
    sys.exit(0 if verdict == "PASS" else 1)


main()
