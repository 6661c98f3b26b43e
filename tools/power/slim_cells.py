#!/usr/bin/env python3
import pathlib
import re
import sys

# Cell models for a traced gate-level run, from the kit's models as
# checks/cell_models.py copies them. The timing checks drive the delayed
# inputs in an event simulator, so they become plain assignments here. Only
# the cell pins are traced, which is all that the power analysis reads, and
# keeps the simulator's trace code small enough to compile.
source_dir = pathlib.Path(sys.argv[1])
out_dir = pathlib.Path(sys.argv[2])
out_dir.mkdir(parents=True, exist_ok=True)


# The simulator updates a flop's state table at once, like a blocking
# assignment, so another process could sample the new value at the same edge.
# Each table becomes a clocked process with a nonblocking update instead.
FLOPS = {
    "altos_dff": ("posedge {1}", "{2}"),
    "altos_dff_r": ("posedge {1} or posedge {3}", "{3} ? 1'b0 : {2}"),
    "altos_dff_s": ("posedge {1} or posedge {3}", "{3} ? 1'b1 : {2}"),
    "altos_dff_sr_0": ("posedge {1} or posedge {3} or posedge {4}", "{4} ? 1'b0 : {3} ? 1'b1 : {2}"),
    "altos_dff_sr_1": ("posedge {1} or posedge {3} or posedge {4}", "{3} ? 1'b1 : {4} ? 1'b0 : {2}"),
}


def clocked(match):
    events, value = FLOPS[match.group(1)]
    q, _, *inputs = [name.strip() for name in match.group(2).split(",")]
    return (f"\treg {q}_state;\n\talways @({events.format(q, *inputs)}) {q}_state <= {value.format(q, *inputs)};\n"
            f"\tassign {q} = {q}_state;\n")


def slim(block):
    if not block.startswith("module") or "(" not in block.split("\n")[0]:
        return block
    ports = re.match(r"module \w+\s*\(([^)]*)\)", block).group(1).replace(" ", "").split(",")
    delayed = [name for name in ports if re.search(rf"\bdelayed_{name}\b", block)]
    block = re.sub(r"\n\s*// Timing\n.*?endspecify\n", "\n", block, flags=re.S)
    if "specify" in block:
        sys.exit(f"timing section left in {block.split()[1]}")
    block = re.sub(rf"\t({'|'.join(FLOPS)}) \(([^)]*)\);\n", clocked, block)
    if re.search(rf"\b({'|'.join(FLOPS)})\b\s*(\w+\s*)?\(", block):
        sys.exit(f"flop table left in {block.split()[1]}")
    assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    block = re.sub(r"(\n(\t(?:input|output)[^\n]*\n)+)", r"\1\t/*verilator tracing_off*/\n", block, count=1)
    if "tracing_off" not in block:
        sys.exit(f"no port declarations in {block.split()[1]}")
    return re.sub(r"\nendmodule$", "\n" + assigns + "\t/*verilator tracing_on*/\nendmodule", block)

for path in sorted(source_dir.glob("asap7_*.v")):
    text = path.read_text()
    blocks = re.findall(r"^(?:primitive|module) .*?^end(?:primitive|module)\b", text, re.M | re.S)
    if not blocks:
        sys.exit(f"no cell models in {path}")
    out = "`timescale 1ns / 1ps\n\n" + "\n\n".join(slim(block) for block in blocks) + "\n"
    (out_dir / path.name).write_text(out)
