#!/usr/bin/env python3
import pathlib
import re
import sys

source_dir = pathlib.Path(sys.argv[1])
out_dir = pathlib.Path(sys.argv[2])
own_models = set(sys.argv[3:])  # cells that have a model of the project's own
out_dir.mkdir(parents=True, exist_ok=True)

# The kit's own models, with gate-level flops that turn X on an unknown clock edge.
# dff.v beside them redefines some flops behaviourally and is left out.
sources = sorted(source_dir.glob("asap7sc7p5t_*.v")) + [source_dir / "empty.v"]
text = "".join(path.read_text() for path in sources)
if "module " not in text:
    sys.exit(f"no cell models in {source_dir}")
blocks = re.findall(r"^(?:primitive|module) .*?^end(?:primitive|module)\b", text, re.M | re.S)

# The primitives are shared, so only the first file holds them.
for index, flavour in enumerate(["R", "L", "SL"]):
    kept = []
    for block in blocks:
        block = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", block)
        name = block.split()[1].split("(")[0]
        if (block.startswith("primitive") and index > 0) or name in own_models:
            continue
        kept.append(block)
    (out_dir / f"asap7_{flavour}.v").write_text("`timescale 1ns / 1ps\n\n" + "\n\n".join(kept) + "\n")
