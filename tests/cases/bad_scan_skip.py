#!/usr/bin/env python3
# Netlist copy in which chain 3 skips one flop, so it is one flop short and its output inverts.
import re
import sys

CHAIN = 3
POSITION = 1000

netlist_file, chains_file, bad_file = sys.argv[1:4]

names = {}
for line in open(chains_file):
    fields = line.split()
    if len(fields) == 3 and fields[0] == str(CHAIN):
        names[int(fields[1])] = fields[2]
skipped = names[POSITION]
follower = names[POSITION + 1]

text = open(netlist_file).read()


def si_pin(name):
    # The instance from its escaped name up to the end of its pin list
    match = re.search(r"\\" + re.escape(name) + r" \s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"{name} is not in {netlist_file}")
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    if not pin:
        sys.exit(f"{name} has no SI connection")
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)


skipped_net = si_pin(skipped)[2]
start, end, follower_net = si_pin(follower)
text = text[:start] + skipped_net + text[end:]
open(bad_file, "w").write(text)
print(f"chain {CHAIN}: SI of {follower} moved from {follower_net} to {skipped_net}, skipping {skipped}")
