"""Bad case of the ECO's equivalence check: the saturation flag of color 0
takes the carry of color 1.

Reads the ECO's netlist before the layout and the graft's report, which names
the released net that each flag loads, ties u_upd.in_sat[0] to the net of
u_upd.in_sat[1], and writes the copy that the check compares: without the
scan outputs, as the reference has none.

Usage: bad_eco_graft_carry.py TARGET_V GRAFT_TXT OUT_V
"""
import re
import sys

target, report, out = sys.argv[1:4]

carry = {}
for line in open(report):
    match = re.match(r'eco_graft: u_upd\.in_sat\[(\d)\]\S* takes released net (\S+) \(as is\)', line)
    if match:
        carry[int(match.group(1))] = match.group(2)
if 0 not in carry or 1 not in carry or carry[0] == carry[1]:
    sys.exit(f'{report}: no two distinct carries for colors 0 and 1')

text = open(target).read()
flop = re.compile(r'(\\u_upd\.in_sat\[0\]\S*\s*\((?:[^;]*?))\.D\(' + re.escape(carry[0]) + r'\)', re.S)
text, count = flop.subn(lambda match: match.group(1) + f'.D({carry[1]})', text)
if count != 1:
    sys.exit(f'{target}: u_upd.in_sat[0] loads {carry[0]} {count} times, not once')

# The scan outputs leave the port list, their declaration and their assigns
text, ports = re.subn(r',\s*scan_out\)', ')', text, count=1)
text, declared = re.subn(r'^\s*output \[\d+:0\] scan_out;\n', '', text, count=1, flags=re.M)
text, assigned = re.subn(r'^\s*assign scan_out\[\d+\] = .*;\n', '', text, flags=re.M)
if ports != 1 or declared != 1 or assigned == 0:
    sys.exit(f'{target}: scan_out not found as the last port, one declaration and its assigns')

open(out, 'w').write(text)
print(f'bad_eco_graft_carry: u_upd.in_sat[0] loads {carry[1]}, the carry of color 1, in place of {carry[0]}')
