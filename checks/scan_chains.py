#!/usr/bin/env python3
import pathlib
import sys

CHAINS = 8

chains_file = pathlib.Path(sys.argv[1])
out_file = pathlib.Path(sys.argv[2])

# HEADER
# The list states the inversion of a stage in its header: SI takes the QN of
# the flop before it, so the data inverts once a stage.
lines = chains_file.read_text().splitlines()
if not lines or not lines[0].startswith("#"):
    sys.exit(f"{chains_file}: no header line")
if "inverts at every stage" in lines[0]:
    stage_inversion = 1
else:
    sys.exit(f"{chains_file}: the header gives no inversion: {lines[0]}")

# FLOPS
flops = [[] for _ in range(CHAINS)]
for number, line in enumerate(lines[1:], start=2):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
        sys.exit(f"{chains_file}:{number}: unparsed line: {line}")
    chain, position, name = int(fields[0]), int(fields[1]), fields[2]
    if chain >= CHAINS:
        sys.exit(f"{chains_file}:{number}: chain {chain} has no scan port")
    if position != len(flops[chain]):
        sys.exit(f"{chains_file}:{number}: chain {chain} position {position} out of order")
    flops[chain].append(name)

for chain, names in enumerate(flops):
    print(f"chain {chain}: {len(names)} flops listed")

# INCLUDE
# A chain that the list leaves out gets length 0, which the testbench fails.
longest = max(len(names) for names in flops) or 1
out = [
    f"localparam int StageInversion = {stage_inversion};",
    f"localparam int MaxLength = {longest};",
    "localparam int ListedLength [Chains] = '{" + ", ".join(str(len(names)) for names in flops) + "};",
    "",
    "logic flop_qn [Chains][MaxLength];",
    "",
    "task automatic sample_flops();",
]
for chain, names in enumerate(flops):
    for position, name in enumerate(names):
        out.append(f"  flop_qn[{chain}][{position}] = dut.\\{name} .QN;")
out.append("endtask")
out_file.parent.mkdir(parents=True, exist_ok=True)
out_file.write_text("\n".join(out) + "\n")
