import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies a routed DEF with hold buffers added that no step of the flow made.")
parser.add_argument("def_file")
parser.add_argument("copy")
parser.add_argument("count", type=int)
args = parser.parse_args()

try:
    text = open(args.def_file).read()
except OSError as error:
    sys.exit(f"cannot read {args.def_file}: {error.strerror}")

header = re.search(r"^COMPONENTS\s+(\d+)\s*;\n", text, re.M)
if not header:
    sys.exit(f"{args.def_file}: no COMPONENTS section")

added = "".join(f"    - hold{900000 + index} sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 0 0 ) N ;\n"
                for index in range(args.count))
total = int(header.group(1)) + args.count
with open(args.copy, "w") as copy:
    copy.write(text[:header.start()] + f"COMPONENTS {total} ;\n" + added + text[header.end():])
print(f"added {args.count} hold buffers, {total} components")
