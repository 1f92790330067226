import collections
import re
import sys

netlist_in, sdf_in, netlist_out = sys.argv[1:4]

# Icarus looks up each SDF instance by a linear search of the top module, which takes hours on a flat
# netlist of 100,000 cells, so the delays are written into the netlist as instance parameters instead.
def late(triple):
    values = [float(value) for value in triple.split(':') if value]
    return max(values) if values else None

def unescape(name):
    return name.replace('\\', '')

sdf = open(sdf_in).read()
paths = collections.defaultdict(dict)
for cell in re.finditer(r'\(INSTANCE ([^)\s]+)\)\s*\(DELAY\s*\(ABSOLUTE\n(.*?)\n   \)', sdf, flags=re.S):
    instance = unescape(cell.group(1))
    for path in re.finditer(r'^    \(IOPATH (?:\((?:posedge|negedge) )?(\w+)\)? (\w+) \(([^)]*)\) \(([^)]*)\)\)$', cell.group(2), flags=re.M):
        start, end, rise, fall = path.groups()
        old_rise, old_fall = paths[instance].get((start, end), (None, None))
        rise = max(filter(lambda value: value is not None, (late(rise), old_rise)), default=None)
        fall = max(filter(lambda value: value is not None, (late(fall), old_fall)), default=None)
        paths[instance][(start, end)] = (rise, fall)

# A wire delay is added to every path from the pin that it reaches. Wires into pins without a path
# (flop data, clock gate enable) keep no delay.
wires = collections.defaultdict(float)
for wire in re.finditer(r'\(INTERCONNECT \S+ (\S+) \(([^)]*)\) \(([^)]*)\)\)', sdf):
    pin = re.split(r'(?<!\\)\.', wire.group(1))
    if len(pin) > 1:
        delay = max(late(wire.group(2)) or 0.0, late(wire.group(3)) or 0.0)
        wires[(unescape('.'.join(pin[:-1])), pin[-1])] = delay

def parameters(instance):
    settings = []
    for (start, end), (rise, fall) in paths[instance].items():
        wire = wires.get((instance, start), 0.0)
        if rise is not None:
            settings.append(f'.{start}_{end}_RISE({rise + wire:.4f})')
        if fall is not None:
            settings.append(f'.{start}_{end}_FALL({fall + wire:.4f})')
    return settings

annotated = 0
def instance_line(match):
    global annotated
    master, escape, name, rest = match.groups()
    if not master.startswith('sg13g2_') or name not in paths:
        return match.group(0)
    annotated += 1
    return f' {master} #({", ".join(parameters(name))}) {escape}{name}{rest}'

netlist = open(netlist_in).read()
netlist = re.sub(r'^ (\w+) (\\?)(\S+)( +\()', instance_line, netlist, flags=re.M)
open(netlist_out, 'w').write(netlist)
print(f'{annotated} cells annotated, {len(paths)} cells in the SDF, {len(wires)} wire delays')
