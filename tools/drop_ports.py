import re
import sys

source, target, top = sys.argv[1:4]
ports = set(sys.argv[4:])
text = open(source).read()

header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"{source}: no module {top}")
names = [name.strip() for name in header.group(1).split(",")]
missing = ports - set(names)
if missing:
    sys.exit(f"{source}: {top} has no port {' '.join(sorted(missing))}")
kept = ", ".join(name for name in names if name not in ports)
body_start = header.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]

# Each dropped output becomes an inner wire, so its driver stays connected.
for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")

text = text[:header.start(1)] + kept + text[header.end(1):body_start] + body + text[body_end:]
open(target, "w").write(text)
