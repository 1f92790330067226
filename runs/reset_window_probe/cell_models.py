import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Icarus rejects the kit's edge-sensitive and ifnone paths and checks no timing. Each specify block becomes
# one plain path for every input and output pair that the kit lists, with its delays as parameters that the
# netlist sets for each instance, and the checks go.
def plain_paths(match):
    pairs = []
    for start, end in re.findall(r'\((?:posedge|negedge)?\s*(\w+)\s*=>\s*\(\s*(\w+)\s*:', match.group(0)):
        if (start, end) not in pairs:
            pairs.append((start, end))
    if not pairs:
        return ''
    parameters = ''.join(f'\tparameter real {start}_{end}_RISE = 0.0;\n\tparameter real {start}_{end}_FALL = 0.0;\n'
                         for start, end in pairs)
    paths = ''.join(f'\t\t({start} => {end}) = ({start}_{end}_RISE, {start}_{end}_FALL);\n' for start, end in pairs)
    return f'{parameters}\tspecify\n{paths}\tendspecify'

text = re.sub(r'[ \t]*specify\b.*?endspecify', plain_paths, text, flags=re.S)
text = re.sub(r'^\s*wire delayed_.*\n', '', text, flags=re.M)
text = text.replace('delayed_', '')

# delays are given in ps
text = text.replace('`timescale 1ns/10ps', '`timescale 1ns/1ps')
open(target, 'w').write(text)
