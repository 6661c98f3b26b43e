"""Bad case of the cone check: two outputs of the grafted cone trade places.

Copies the released cone that flow/eco_graft.py writes with the assigns of
o_0 and o_1 (u_upd.in_stress[0] and [1]) exchanged.

Usage: bad_cone_swap.py RELEASED_CONE OUT
"""
import re
import sys

source, out = sys.argv[1:3]
text = open(source).read()
first = re.search(r'^  assign o_0 = (.*);$', text, re.M)
second = re.search(r'^  assign o_1 = (.*);$', text, re.M)
if not first or not second or first.group(1) == second.group(1):
    sys.exit(f'{source}: no two different assigns of o_0 and o_1')
text = text.replace(first.group(0), '  assign o_0 = @SWAP@;', 1)
text = text.replace(second.group(0), f'  assign o_1 = {first.group(1)};', 1)
text = text.replace('  assign o_0 = @SWAP@;', f'  assign o_0 = {second.group(1)};', 1)
open(out, 'w').write(text)
print('bad_cone_swap: o_0 and o_1 exchanged')
