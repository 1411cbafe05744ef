#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--miter', required=True, help='flattened miter from write_verilog')
parser.add_argument('--constraints', help='assumptions and proven invariants on the miter inputs')
parser.add_argument('--hold-pairs-except', help='assert every flop pair equal, except names matching this expression')
parser.add_argument('--out', required=True)
args = parser.parse_args()

text = open(args.miter).read()

# STATE
declared = {}
problems = []
for line in re.findall(r'^\s*reg .*$', text, re.M):
    match = re.fullmatch(r'\s*reg (\[[^\]]*\] )?(\\\S+|\w+) +(\[(\d+):(\d+)\])?;', line)
    if not match:
        problems.append(f'unread declaration: {line.strip()}')
        continue
    words = None
    if match.group(3):
        words = (int(match.group(4)), int(match.group(5)))
    declared[match.group(2)] = words

assigned = set(re.findall(r'^\s*(?:if \(.*\) )?(\\\S+) +(?:\[[^\]]*\] *)?<= ', text, re.M))
latches = set(re.findall(r'^\s*if \(.*\) (\\\S+) += ', text, re.M))

pairs = []
for name, words in sorted(declared.items()):
    if not name.startswith('\\gold.'):
        continue
    twin = '\\gate.' + name[len('\\gold.'):]
    if twin not in declared:
        print(f'note: {name} has no twin in the mutant copy and starts free', file=sys.stderr)
    elif declared[twin] != words:
        problems.append(f'{name} and {twin} differ in shape')
    elif words is not None:
        low, high = min(words), max(words)
        pairs.extend((f'{name} [{word}]', f'{twin} [{word}]') for word in range(low, high + 1))
    elif name in assigned or name in latches:
        pairs.append((name, twin))
    else:
        problems.append(f'{name} is neither a flop nor a memory')

for name in declared:
    if name.startswith('\\gate.') and '\\gold.' + name[len('\\gate.'):] not in declared:
        print(f'note: {name} has no twin in the original copy and starts free', file=sys.stderr)

if problems:
    sys.exit('mutant_miter: ' + '\n'.join(problems))
if not pairs:
    sys.exit('mutant_miter: no state found in the miter')

# MITER WITH CONSTRAINTS
# The two copies start from one arbitrary state, each flop and memory word of the mutant equal to its
# twin in the original. A flop that only one copy kept starts free.
lines = ['  initial begin']
lines += [f'    assume ({gold} == {gate} );' for gold, gate in pairs]
lines.append('  end')

# Every flop pair of the two copies is held equal as an invariant, which the proof must show too.
if args.hold_pairs_except is not None:
    skip = re.compile(args.hold_pairs_except) if args.hold_pairs_except else None
    held = [(gold, gate) for gold, gate in pairs
            if ' [' not in gold and not (skip and skip.search(gold))]
    lines.append('  always @* begin')
    lines += [f'    assert ({gold} == {gate} );' for gold, gate in held]
    lines.append('  end')
if args.constraints:
    lines.append(open(args.constraints).read())

end = text.rindex('endmodule')
with open(args.out, 'w') as out:
    out.write(text[:end] + '\n'.join(lines) + '\n' + text[end:])
print(f'{len(pairs)} state pairs held equal at the first step')
