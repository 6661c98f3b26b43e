"""Puts the released scan chains into a netlist synthesized from the patched RTL.

Every flop that the released layout chains becomes its scan twin, with scan
enable and scan input as the released chain list gives them, and each scan
output is driven by the last flop of its chain again. Flops that only the new
netlist has stay plain: the ECO stage swaps and stitches them after placement.
"""
import re
import sys

new_netlist, chain_file, out_file = sys.argv[1:4]

chains = {}
for line in open(chain_file):
    if line.startswith('#') or not line.strip():
        continue
    chain, position, name = line.split()
    chains.setdefault(int(chain), []).append((int(position), name))
for chain in chains.values():
    chain.sort()
    if [position for position, _ in chain] != list(range(len(chain))):
        sys.exit(f'{chain_file}: chain positions are not 0 to {len(chain) - 1}')

text = open(new_netlist).read()
flop = re.compile(r'^(  )(DFF([HL])QNx(\d+)_ASAP7_75t_(L|R|SL)) (\\\S+|\S+)(\s*\(\n)(.*?)(\n  \);)', re.M | re.S)

# Output net of every flop, by its name without the escape
qn_net = {}
for match in flop.finditer(text):
    name = match.group(6).lstrip('\\')
    pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', match.group(8)))
    if 'QN' not in pins:
        sys.exit(f'{name} has no QN connection')
    qn_net[name] = pins['QN'].strip()

scan_input = {}
for index, chain in chains.items():
    previous = f'scan_in[{index}]'
    for _, name in chain:
        if name not in qn_net:
            sys.exit(f'chained flop {name} is not in {new_netlist}')
        scan_input[name] = previous
        previous = qn_net[name]

def swap(match):
    indent, _, edge, drive, flavour, escaped, opening, body, closing = match.groups()
    name = escaped.lstrip('\\')
    if name not in scan_input:
        return match.group(0)
    master = f'SDF{edge}x{drive}_ASAP7_75t_{flavour}'
    return f'{indent}{master} {escaped}{opening}{body},\n    .SE(scan_en),\n    .SI({scan_input[name]}){closing}'

text, count = flop.subn(swap, text)
swapped = sum(1 for match in flop.finditer(text))
chained = len(scan_input)

# Scan outputs: the tie cells of the new netlist give way to the chain ends
for index, chain in chains.items():
    tie = re.compile(r'^  TIELOx1_ASAP7_75t_L \S+\s*\(\s*\.L\(scan_out\[' + str(index) + r'\]\)\s*\);\n', re.M)
    text, removed = tie.subn('', text)
    if removed != 1:
        sys.exit(f'scan_out[{index}] has {removed} tie cells in {new_netlist}')
    last = qn_net[chain[-1][1]]
    text = text.replace('\nendmodule', f'\n  assign scan_out[{index}] = {last};\nendmodule', 1)

# Gates of the new netlist take names of their own, so that none pairs by name
# with an unrelated gate of the released layout. Flops and clock gates keep
# their register and instance names.
text, renamed = re.subn(r'^(  \w+ )(_\d+_)(\s*\()', r'\1eco\2\3', text, flags=re.M)

open(out_file, 'w').write(text)
print(f'{chained} flops chained as released, {swapped} flops left plain, {len(chains)} chains, {renamed} gates renamed')
