import json
import sys
import tomllib


def core_period(config):
    with open(config, "rb") as file:
        return tomllib.load(file)["vars"]["core_period_ns"]


if sys.argv[1] == "--period":
    print(core_period(sys.argv[2]))
    sys.exit(0)

source, config, target = sys.argv[1:4]
with open(source) as file:
    design = json.load(file)

period = float(core_period(config))
clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(clocks) != 1:
    sys.exit(f"{source}: no single core_clk entry")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period

with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
