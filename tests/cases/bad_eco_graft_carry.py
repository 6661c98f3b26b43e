"""Bad case of the ECO's equivalence check: the saturation flag of color 0
loads the data of color 1's flag.

Reads the compared netlist (scan outputs already taken off), ties the data
input of u_upd.in_sat[0] to the net on the data input of u_upd.in_sat[1],
and writes the copy over it.

Usage: bad_eco_graft_carry.py NETLIST
"""
import re
import sys

netlist = sys.argv[1]
text = open(netlist).read()


def data_net(bit):
    match = re.search(r'\\u_upd\.in_sat\[' + bit + r'\]\S*\s*\([^;]*?\.D\(([^()]+)\)', text, re.S)
    if not match:
        sys.exit(f'{netlist}: no data input of u_upd.in_sat[{bit}]')
    return match.group(1).strip()


own, other = data_net('0'), data_net('1')
if own == other:
    sys.exit(f'{netlist}: both flags already load {own}')
flop = re.compile(r'(\\u_upd\.in_sat\[0\]\S*\s*\([^;]*?)\.D\(' + re.escape(own) + r'\)', re.S)
text, count = flop.subn(lambda match: match.group(1) + f'.D({other})', text)
if count != 1:
    sys.exit(f'{netlist}: u_upd.in_sat[0] loads {own} {count} times, not once')
open(netlist, 'w').write(text)
print(f'bad_eco_graft_carry: u_upd.in_sat[0] loads {other}, the data of color 1\'s flag, in place of {own}')
