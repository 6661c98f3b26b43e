#!/usr/bin/env python3
import re
import sys

# The simulator writes one top instance for each package beside the bench,
# while the power analysis reads a single top instance. Keep the header and
# the named instance. Primitives inside the cell models come out as unnamed
# instances ($unnamedudp2), which the reader cannot parse and which hold no
# pins, so they are dropped.
source, target, top = sys.argv[1:4]
header = []
kept = []
state = "header"
skip_end = None
with open(source) as saif:
    for line in saif:
        if state == "header":
            if line.startswith(" (INSTANCE "):
                state = "skip"
            else:
                header.append(line)
                continue
        if state == "skip" and re.match(rf" \(INSTANCE {re.escape(top)}\s*$", line):
            state = "keep"
        if state != "keep":
            continue
        if skip_end is not None:
            if line.rstrip("\n") == skip_end:
                skip_end = None
            continue
        unnamed = re.match(r"(\s*)\(INSTANCE [^A-Za-z_]", line)
        if unnamed:
            skip_end = unnamed.group(1) + ")"
            continue
        kept.append(line)
        if line.rstrip() == " )":
            state = "done"
if state != "done":
    sys.exit(f"{source}: no complete instance {top}")
with open(target, "w") as out:
    out.writelines(header)
    out.writelines(kept)
    out.write(")\n")
