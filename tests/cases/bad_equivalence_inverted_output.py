#!/usr/bin/env python3
import re
import sys

PORT = "ahb_hreadyout"

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

# DRIVER OF THE PORT
drivers = list(re.finditer(r"\.(Y|QN|Q)\(" + re.escape(PORT) + r"\)", text))
if len(drivers) != 1:
    sys.exit(f"{path}: {len(drivers)} cell outputs drive {PORT}, expected one")
pin = drivers[0]
text = text[:pin.start()] + f".{pin.group(1)}(bad_equivalence_net)" + text[pin.end():]

# NEW INVERTER IN FRONT OF THE PORT
cut = text.rindex("endmodule")
text = (text[:cut] + " INVx1_ASAP7_75t_L bad_equivalence_inverter (.A(bad_equivalence_net),\n"
        f"    .Y({PORT}));\n" + text[cut:])
first_wire = text.index("\n wire ")
text = text[:first_wire] + "\n wire bad_equivalence_net;" + text[first_wire:]

with open(path, "w") as handle:
    handle.write(text)
print(f"{PORT}: now driven through an added inverter")
