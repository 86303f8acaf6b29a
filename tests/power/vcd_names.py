import re
import shutil
import sys

# Power analysis reads a flat name such as u_ol/ol_data[5]$_DFF_P_ as a path through the
# hierarchy with a bit select unless its dividers and brackets are escaped, and the dump gives
# such names bare or with the Verilog escape. Only the header is rewritten.
SPECIAL = re.compile(rb"([/\[\]])")


def escaped(name):
    return SPECIAL.sub(rb"\\\1", name.lstrip(b"\\"))


source_path, copy_path = sys.argv[1:3]
with open(source_path, "rb") as source, open(copy_path, "wb") as copy:
    for line in source:
        words = line.split()
        if words[:2] == [b"$scope", b"module"]:
            words[2] = escaped(words[2])
            line = b" ".join(words) + b"\n"
        elif words[:1] == [b"$var"] and words[4].startswith(b"\\"):
            words[4] = escaped(words[4])
            line = b" ".join(words) + b"\n"
        copy.write(line)
        if words[:1] == [b"$enddefinitions"]:
            break
    shutil.copyfileobj(source, copy, 1 << 24)
