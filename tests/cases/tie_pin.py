import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies a netlist with one pin of one instance tied to a constant.")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("value", help="a constant such as 1'b0")
chosen = parser.add_mutually_exclusive_group(required=True)
chosen.add_argument("--pin", nargs=2, metavar=("INSTANCE", "PIN"), help="the instance named as in the netlist")
chosen.add_argument("--net", help="a net, such as a port, that exactly one pin connects to")
args = parser.parse_args()

with open(args.netlist) as source:
    statements = source.read().split(";")

header = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\(")
connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")

found = []
for index, statement in enumerate(statements):
    match = header.match(statement)
    if not match:
        continue
    name = match.group(2).lstrip("\\")
    for pin, net in connection.findall(statement):
        net = net.strip().lstrip("\\")
        if args.pin is not None and [name, pin] == args.pin:
            found.append((index, name, pin, net))
        elif args.net is not None and net == args.net:
            found.append((index, name, pin, net))

if len(found) != 1:
    sys.exit(f"{len(found)} pins match, one expected")

index, name, pin, net = found[0]
statements[index] = re.sub(r"\.%s\s*\([^()]*\)" % pin, lambda _: f".{pin}({args.value})", statements[index])

with open(args.copy, "w") as copy:
    copy.write(";".join(statements))
print(f"{name}/{pin} on {net} tied to {args.value}")
