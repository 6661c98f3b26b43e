"""Writes a copy of a flat netlist without its scan outputs.

The reference of the equivalence check ties scan_out to zero while the
stitched chains drive it, so the compared copy loses the port, its
declaration and its assigns. The nets stay as internal wires. Stops unless
scan_out is the last port, declared once and assigned at least once.

Usage: strip_scan_out.py NETLIST OUT
"""
import re
import sys

netlist, out = sys.argv[1:3]
text = open(netlist).read()
text, ports = re.subn(r',\s*scan_out\)', ')', text, count=1)
text, declared = re.subn(r'^\s*output \[\d+:0\] scan_out;\n', '', text, count=1, flags=re.M)
text, assigned = re.subn(r'^\s*assign scan_out\[\d+\] = .*;\n', '', text, flags=re.M)
if ports != 1 or declared != 1 or assigned == 0:
    sys.exit(f'{netlist}: scan_out not found as the last port, one declaration and its assigns')
open(out, 'w').write(text)
print(f'strip_scan_out: {assigned} scan outputs taken off')
