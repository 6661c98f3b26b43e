"""Proves two combinational cones equal by trying every input value.

Reads two Verilog modules of the form that flow/eco_graft.py writes with
--cones: inputs s_N, outputs o_N, internal wires n_N, and one assign a net,
each a bitwise expression of ~, &, | and ^ over nets and 1'b0 / 1'b1. Both
modules must have the same ports. Outputs are grouped by their structural
support in the two modules together, and for each group every value of the
support's inputs is applied to both cones, 64 at a time, in a C program that
this script writes and compiles. Inputs outside a group's support cannot
change its outputs, so the run is a proof for each group.

Prints CONES EQUAL and exits 0 when every output agrees on every value,
prints CONES DIFFER with an input value that tells them apart and exits 1,
and exits 2 (CONES UNDECIDED) when a group's support is wider than --max-bits
or anything cannot be read or run.

Usage: cone_equal.py FIRST.v SECOND.v WORK_DIR [--max-bits N] [--threads N]
"""
import argparse
import os
import re
import subprocess
import sys


def undecided(message):
    print(f'CONES UNDECIDED: {message}')
    sys.exit(2)


def read_module(path):
    text = open(path).read()
    header = re.search(r'module\s+(\w+)\s*\(([^)]*)\);', text)
    if not header:
        undecided(f'{path}: no module header')
    ports = [port.strip() for port in header.group(2).split(',') if port.strip()]
    inputs = re.findall(r'^\s*input\s+(\w+)\s*;', text, re.M)
    outputs = re.findall(r'^\s*output\s+(\w+)\s*;', text, re.M)
    assigns = {}
    for left, right in re.findall(r'^\s*assign\s+(\w+)\s*=\s*(.*?)\s*;\s*$', text, re.M):
        if left in assigns:
            undecided(f'{path}: {left} is assigned twice')
        if re.search(r"[^\w\s~&|^()']", right):
            undecided(f'{path}: {left} has an operator this check does not read: {right}')
        assigns[left] = right
    body = [line for line in text.splitlines()
            if line.strip() and not re.match(r"\s*(module|input|output|wire|assign|endmodule)\b", line)]
    if body:
        undecided(f'{path}: lines this check does not read, the first: {body[0].strip()}')
    for net in outputs:
        if net not in assigns:
            undecided(f'{path}: output {net} is not assigned')
    return {'ports': ports, 'inputs': inputs, 'outputs': outputs, 'assigns': assigns}


def names_in(expression):
    return [name for name in re.findall(r"\b[A-Za-z_]\w*\b", expression) if not re.fullmatch(r"1'b[01]", name)]


def support(module, net, memo, inputs, stack=()):
    if net in memo:
        return memo[net]
    if net in inputs:
        memo[net] = frozenset([net])
        return memo[net]
    if net not in module['assigns']:
        undecided(f'net {net} has no driver')
    if net in stack:
        undecided(f'loop through {net}')
    found = set()
    for name in names_in(re.sub(r"1'b[01]", '', module['assigns'][net])):
        found |= support(module, name, memo, inputs, stack + (net,))
    memo[net] = frozenset(found)
    return memo[net]


def c_expression(expression, prefix):
    expression = expression.replace("1'b1", 'ALL').replace("1'b0", '0ull')
    return re.sub(r'\b([sno]_\d+)\b', lambda match: (match.group(1) if match.group(1).startswith('s_')
                                                     else prefix + match.group(1)), expression)


def ordered(module, nets, inputs):
    """Assigns that the nets need, each after the nets it reads."""
    order = []
    seen = set()

    def visit(net):
        if net in seen or net in inputs:
            return
        seen.add(net)
        for name in names_in(re.sub(r"1'b[01]", '', module['assigns'][net])):
            visit(name)
        order.append(net)

    for net in nets:
        visit(net)
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('first')
    parser.add_argument('second')
    parser.add_argument('work')
    parser.add_argument('--max-bits', type=int, default=36)
    parser.add_argument('--threads', type=int, default=8)
    options = parser.parse_args()

    first = read_module(options.first)
    second = read_module(options.second)
    if first['ports'] != second['ports'] or first['inputs'] != second['inputs'] \
            or first['outputs'] != second['outputs']:
        undecided('the two modules have different ports')
    inputs = set(first['inputs'])
    outputs = first['outputs']
    if not outputs:
        undecided('no outputs')

    memo_first, memo_second = {}, {}
    groups = {}
    for net in outputs:
        key = support(first, net, memo_first, inputs) | support(second, net, memo_second, inputs)
        groups.setdefault(key, []).append(net)

    os.makedirs(options.work, exist_ok=True)
    for index, (key, nets) in enumerate(sorted(groups.items(), key=lambda item: item[1][0])):
        bits = sorted(key, key=lambda name: int(name[2:]))
        if len(bits) > options.max_bits:
            undecided(f'group {index} ({len(nets)} outputs) depends on {len(bits)} inputs, more than {options.max_bits}')
        lanes = min(6, len(bits))
        outer = len(bits) - lanes
        lines = ['#include <stdint.h>', '#include <stdio.h>', '#include <stdlib.h>',
                 'typedef uint64_t u64;', '#define ALL (~0ull)', 'static int found = 0;',
                 'int main(void) {', f'  const unsigned long long outer = 1ull << {outer};',
                 '  volatile unsigned long long bad_at = ~0ull; volatile u64 bad_lanes = 0;',
                 '  #pragma omp parallel for schedule(static, 4096)',
                 '  for (unsigned long long v = 0; v < outer; v++) {',
                 '    if (found) continue;']
        lane_patterns = [0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0, 0xFF00FF00FF00FF00,
                         0xFFFF0000FFFF0000, 0xFFFFFFFF00000000]
        for position, name in enumerate(bits):
            if position < lanes:
                lines.append(f'    const u64 {name} = 0x{lane_patterns[position]:016X}ull;')
            else:
                lines.append(f'    const u64 {name} = ((v >> {position - lanes}) & 1) ? ALL : 0ull;')
        for label, module in (('a_', first), ('b_', second)):
            for net in ordered(module, nets, inputs):
                lines.append(f'    const u64 {label}{net} = {c_expression(module["assigns"][net], label)};')
        difference = ' | '.join(f'(a_{net} ^ b_{net})' for net in nets)
        lines += [f'    u64 diff = ({difference}) & ({"ALL" if lanes == 6 else f"((1ull << {1 << lanes}) - 1)"});',
                  '    if (diff) {', '      #pragma omp critical', '      { if (!found) { found = 1; bad_at = v; bad_lanes = diff; } }',
                  '    }', '  }',
                  '  if (found) { printf("DIFFER %llu %llu\\n", (unsigned long long)bad_at, (unsigned long long)bad_lanes); return 1; }',
                  '  printf("EQUAL\\n"); return 0;', '}', '']
        source = os.path.join(options.work, f'group_{index}.c')
        binary = os.path.join(options.work, f'group_{index}')
        open(source, 'w').write('\n'.join(lines))
        build = subprocess.run(['gcc', '-O2', '-fopenmp', '-o', binary, source], capture_output=True, text=True)
        if build.returncode != 0:
            undecided(f'group {index} did not compile: {build.stderr[:400]}')
        environment = dict(os.environ, OMP_NUM_THREADS=str(options.threads))
        run = subprocess.run([binary], capture_output=True, text=True, env=environment)
        words = run.stdout.split()
        if run.returncode == 0 and words == ['EQUAL']:
            print(f'group {index}: {len(nets)} outputs equal on all 2^{len(bits)} values of their inputs')
            continue
        if run.returncode == 1 and len(words) == 3 and words[0] == 'DIFFER':
            value, lane_mask = int(words[1]), int(words[2])
            lane = (lane_mask & -lane_mask).bit_length() - 1
            assignment = {name: (lane >> position) & 1 if position < lanes else (value >> (position - lanes)) & 1
                          for position, name in enumerate(bits)}
            ones = [name for name, bit in assignment.items() if bit]
            print(f'CONES DIFFER: group {index} ({", ".join(nets[:4])}...), inputs at 1: {" ".join(ones) or "none"}')
            sys.exit(1)
        undecided(f'group {index}: the program ended with {run.returncode}: {run.stdout[:200]} {run.stderr[:200]}')
    print(f'CONES EQUAL: {len(outputs)} outputs in {len(groups)} groups')


if __name__ == '__main__':
    main()
