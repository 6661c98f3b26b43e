import argparse
import json
import sys
import tomllib


def core_period(config):
    with open(config, "rb") as file:
        return tomllib.load(file)["vars"]["core_period_ns"]


if sys.argv[1] == "--period":
    print(core_period(sys.argv[2]))
    sys.exit(0)

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("config")
parser.add_argument("target")
parser.add_argument("--sources", nargs=2, metavar=("FROM", "TO"), help="move every source file to another tree")
parser.add_argument("--add", action="append", default=[], help="RTL file that the level adds")
parser.add_argument("--macro", action="append", default=[], help="NAME=MODEL of a memory that the level adds")
arguments = parser.parse_args()

with open(arguments.source) as file:
    text = file.read()
if arguments.sources:
    old, new = arguments.sources
    if old not in text:
        sys.exit(f"{arguments.source}: no file under {old}")
    text = text.replace(old, new)
design = json.loads(text)

# A level with a period of its own sets it in [vars] of its configuration.
with open(arguments.config, "rb") as file:
    variables = tomllib.load(file).get("vars", {})
if "core_period_ns" in variables:
    period = float(variables["core_period_ns"])
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"{arguments.source}: no single core_clk entry")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period

for path in arguments.add:
    if path in design["files"]:
        sys.exit(f"{path} is already a source")
    design["files"].append(path)
design["files"].sort()
for entry in arguments.macro:
    name, model = entry.split("=", 1)
    design["macros"].append({"name": name, "model": [model]})

with open(arguments.target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
