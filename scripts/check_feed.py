import argparse
import math
import os
import re
import sys
import tomllib
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.environ.get("ICC_BUILD", os.path.join(ROOT, "build", "icc"))
CONFIG = os.path.join(ROOT, "flow", "config.tcl")
SPECIFICATION = os.path.join(ROOT, "doc", "specification.rst")
COMMITTED = os.path.join(ROOT, "signoff", "icc_feed.toml")
NETS = ("VDD", "VSS")
LAYER = "TopMetal1"
# toml points carry three decimals, so a point may sit half a nanometre off its strap centre
SLACK_UM = 0.0015

results = {"passed": 0, "failed": 0}


class Miss(Exception):
    pass


# Each check runs on its own and prints one line; one that stops with an error counts as a miss.
def check(name, body):
    try:
        detail = body()
    except Miss as miss:
        results["failed"] += 1
        print(f"MISS {name}: {miss}")
        return
    except Exception as error:
        results["failed"] += 1
        print(f"MISS {name}: could not run: {error}")
        return
    results["passed"] += 1
    print(f"pass {name}: {detail}")


def cached(loader):
    store = {}

    def load(*args):
        if args not in store:
            try:
                store[args] = (loader(*args), None)
            except Exception as error:
                store[args] = (None, error)
        value, error = store[args]
        if error:
            raise error
        return value
    return load


def relative(path):
    if not os.path.isabs(path):
        return path
    shorter = os.path.relpath(path)
    return path if shorter.startswith("..") else shorter


def examples(items, count=3):
    shown = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in sorted(items)[:count])
    return shown + (" ..." if len(items) > count else "")


# feed file, held to what sign-off may read from it

@cached
def read_feed(path):
    with open(path, "rb") as handle:
        try:
            table = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise RuntimeError(f"{relative(path)}: {error}")
    problems = []
    extra = sorted(set(table) - {"power"})
    if extra:
        problems.append(f"tables besides [power]: {extra}")
    power = table.get("power")
    if not isinstance(power, dict):
        raise Miss(f"{relative(path)} has no [power] table")
    extra = sorted(set(power) - {"sources"})
    if extra:
        problems.append(f"[power] also sets {extra}, which changes what is judged")
    sources = power.get("sources")
    if not isinstance(sources, dict):
        raise Miss(f"{relative(path)} has no power.sources")
    extra = sorted(set(sources) - set(NETS))
    if extra:
        problems.append(f"sources for other nets {extra}")
    points = {}
    for net in NETS:
        entries = sources.get(net)
        if not isinstance(entries, list) or not entries:
            problems.append(f"no sources for {net}")
            continue
        points[net] = []
        for entry in entries:
            if (not isinstance(entry, list) or len(entry) != 3 or entry[0] != LAYER
                    or not all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in entry[1:])):
                problems.append(f"{net} source {entry!r} is not [\"{LAYER}\", x, y]")
                continue
            points[net].append((float(entry[1]), float(entry[2])))
    if problems:
        raise Miss(f"{relative(path)}: " + "; ".join(problems))
    return points


# feed pitch and offset of the flow

@cached
def read_config():
    with open(CONFIG) as handle:
        text = handle.read()
    values = {}
    for name in ("feed_pitch", "feed_offset"):
        found = re.findall(rf"^\s*set\s+{name}\s+(.*?)\s*$", text, re.M)
        if len(found) != 1:
            raise RuntimeError(f"{name} is set {len(found)} times in flow/config.tcl")
        try:
            values[name] = float(found[0])
        except ValueError:
            raise RuntimeError(f"unparsed value of {name} in flow/config.tcl: {found[0]}")
    if values["feed_pitch"] <= 0 or values["feed_offset"] < 0:
        raise RuntimeError(f"feed_pitch {values['feed_pitch']} and feed_offset {values['feed_offset']} make no grid")
    return values["feed_pitch"], values["feed_offset"]


# feed pitch and offset stated in the specification's section on power

HEADING_RULE = re.compile(r"([=\-~^\"'`#*+.:_])\1{2,}")
NUMBER = re.compile(r"(\d[\d,]*(?:\.\d+)?)\s*um\b")


def power_section(text):
    lines = text.splitlines()
    headings = []
    styles = []
    for index in range(1, len(lines)):
        rule = lines[index].rstrip()
        title = lines[index - 1].strip()
        if not HEADING_RULE.fullmatch(rule) or not title or HEADING_RULE.fullmatch(title):
            continue
        if len(rule) < len(title) or lines[index - 1][0].isspace():
            continue
        style = (rule[0], index >= 2 and lines[index - 2].rstrip() == rule)
        if style not in styles:
            styles.append(style)
        headings.append((index - 1, title, styles.index(style)))
    for position, (line, title, level) in enumerate(headings):
        if not re.search(r"\bpower\b", title, re.I):
            continue
        end = len(lines)
        for other_line, _, other_level in headings[position + 1:]:
            if other_level <= level:
                end = other_line
                break
        return title, "\n".join(lines[line + 2:end])
    raise Miss("the specification has no section on power, so it states no feed pitch or offset")


# Sentences that name TopMetal2 or the feed are cut into clauses at commas and semicolons, and each key phrase takes
# the nearest length in um of its clause. The rows of a table that names them count as sentences of their own.
def clauses(body):
    for paragraph in re.split(r"\n\s*\n", body):
        table = re.search(r"^\s*=+(\s+=+)+\s*$", paragraph, re.M)
        if table:
            sentences = paragraph.splitlines()
        else:
            sentences = re.split(r"(?<=\.)\s+", " ".join(paragraph.split()))
        for sentence in sentences:
            if not re.search(r"TopMetal2|\bfeed", paragraph if table else sentence, re.I):
                continue
            for clause in re.split(r"[,;]\s+", sentence):
                if re.search(r"\b(?:TopMetal1|Metal5|Metal1)\b", clause) and not re.search(r"TopMetal2|\bfeed", clause, re.I):
                    continue
                yield clause


def nearest_length(clause, start, end):
    best = None
    for number in NUMBER.finditer(clause):
        distance = max(number.start() - end, start - number.end(), 0)
        if best is None or distance < best[0]:
            best = (distance, float(number.group(1).replace(",", "")))
    return best[1] if best else None


@cached
def read_specification():
    with open(SPECIFICATION) as handle:
        title, body = power_section(handle.read())
    pitches = set()
    offsets = {"VDD": set(), "VSS": set()}
    for clause in clauses(body):
        for phrase in re.finditer(r"\bpitch\b", clause, re.I):
            if re.search(r"half\s+(?:a|the)\s*$", clause[:phrase.start()], re.I):
                continue
            value = nearest_length(clause, phrase.start(), phrase.end())
            if value is not None:
                pitches.add(value)
        for phrase in re.finditer(r"\boffset\b|\bsouth\s+edge\b", clause, re.I):
            value = nearest_length(clause, phrase.start(), phrase.end())
            if value is None:
                continue
            net = "VSS" if re.search(r"\bVSS\b", clause) and not re.search(r"\bVDD\b", clause) else "VDD"
            offsets[net].add(value)
    problems = []
    if len(pitches) != 1:
        problems.append(f"feed pitch stated as {sorted(pitches) or 'nothing'}")
    if len(offsets["VDD"]) != 1:
        problems.append(f"feed offset stated as {sorted(offsets['VDD']) or 'nothing'}")
    if len(offsets["VSS"]) > 1:
        problems.append(f"VSS feed offset stated as {sorted(offsets['VSS'])}")
    if problems:
        raise Miss(f"specification, {title}: " + "; ".join(problems))
    vss = next(iter(offsets["VSS"])) if offsets["VSS"] else None
    return title, next(iter(pitches)), next(iter(offsets["VDD"])), vss


# TopMetal1 special wires of the final DEF

def path_boxes(points, width):
    boxes = []
    half = width / 2.0
    for (x0, y0, extension0), (x1, y1, extension1) in zip(points, points[1:]):
        if x0 == x1 and y0 != y1:
            low, high = (y0 - extension0, y1 + extension1) if y0 < y1 else (y1 - extension1, y0 + extension0)
            boxes.append((x0 - half, low, x0 + half, high))
        elif y0 == y1 and x0 != x1:
            low, high = (x0 - extension0, x1 + extension1) if x0 < x1 else (x1 - extension1, x0 + extension0)
            boxes.append((low, y0 - half, high, y0 + half))
        elif (x0, y0) != (x1, y1):
            raise RuntimeError(f"diagonal special wire from ({x0}, {y0}) to ({x1}, {y1})")
    return boxes


def read_point(tokens, position, previous):
    if tokens[position] != "(":
        raise RuntimeError(f"unparsed special wiring near {' '.join(tokens[position:position + 6])}")
    close = tokens.index(")", position)
    values = tokens[position + 1:close]
    if len(values) not in (2, 3):
        raise RuntimeError(f"unparsed point ( {' '.join(values)} )")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else 0
    return (x, y, extension), close + 1


# Special wire ends are flush unless a point gives an extension, as the DEF reference has it.
def special_shapes(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    net = tokens[0]
    shapes = []
    position = 1
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and tokens[position - 1] in ("+", ";") or token == "NEW":
            position += 1
            if token == "SHIELD":
                position += 1
            layer = tokens[position]
            width = int(tokens[position + 1])
            position += 2
            points = []
            while position < len(tokens):
                token = tokens[position]
                if token == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                    position += 3
                elif token == "(":
                    point, position = read_point(tokens, position, points[-1] if points else None)
                    points.append(point)
                elif token in ("+", "NEW"):
                    break
                else:
                    position += 1
            if layer == LAYER:
                shapes.extend(path_boxes(points, width))
        elif token == "RECT" and tokens[position - 1] == "+":
            layer = tokens[position + 1]
            first, after = read_point(tokens, position + 2, None)
            second, position = read_point(tokens, after, first)
            if layer == LAYER:
                shapes.append((min(first[0], second[0]), min(first[1], second[1]),
                               max(first[0], second[0]), max(first[1], second[1])))
        elif token == "POLYGON" and tokens[position - 1] == "+" and tokens[position + 1] == LAYER:
            raise RuntimeError(f"{net} has a {LAYER} polygon, which this check does not read")
        else:
            position += 1
    return net, shapes


@cached
def read_def(path):
    units = None
    die = None
    body = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if inside:
                if re.match(r"\s*END\s+SPECIALNETS\b", line):
                    inside = False
                    break
                body.append(line)
            elif units is None and line.lstrip().startswith("UNITS"):
                units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line).group(1))
            elif die is None and line.lstrip().startswith("DIEAREA"):
                corners = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
            elif re.match(r"\s*SPECIALNETS\s+\d+\s*;", line):
                inside = True
    if units is None or die is None:
        raise RuntimeError(f"{relative(path)} has no UNITS or DIEAREA")
    if inside or not body:
        raise RuntimeError(f"{relative(path)} has no complete SPECIALNETS section")
    shapes = {}
    for statement in re.findall(r"^\s*-\s+(.*?);\s*$", "".join(body), re.M | re.S):
        net, boxes = special_shapes(statement)
        shapes.setdefault(net, []).extend(boxes)
    return units, die, shapes


# upright wires on one centre line, merged where they overlap or abut
def straps(boxes):
    lines = {}
    for x0, y0, x1, y1 in boxes:
        if y1 - y0 > x1 - x0:
            lines.setdefault((x0 + x1) / 2.0, []).append((y0, y1))
    merged = []
    for x, spans in sorted(lines.items()):
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:]:
            if start <= high:
                high = max(high, end)
            else:
                merged.append((x, low, high))
                low, high = start, end
        merged.append((x, low, high))
    return merged


def crossings(units, die, boxes, first_um, pitch_um):
    first = die[1] + first_um * units
    pitch = pitch_um * units
    points = []
    lines = straps(boxes)
    for x, low, high in lines:
        step = math.ceil((low - first) / pitch - 1e-9)
        while first + step * pitch <= high + 1e-6:
            points.append((x / units, (first + step * pitch) / units))
            step += 1
    return points, len(lines)


def match(found, wanted):
    slack = SLACK_UM
    table = {}
    for point in wanted:
        table.setdefault((round(point[0] * 1000), round(point[1] * 1000)), []).append(point)
    unmatched = []
    for x, y in found:
        key = (round(x * 1000), round(y * 1000))
        hit = None
        for dx in (0, -1, 1):
            for dy in (0, -1, 1):
                candidates = table.get((key[0] + dx, key[1] + dy))
                if candidates and abs(candidates[-1][0] - x) <= slack and abs(candidates[-1][1] - y) <= slack:
                    hit = candidates.pop()
                    break
            if hit:
                break
        if hit is None:
            unmatched.append((x, y))
    missing = [point for candidates in table.values() for point in candidates]
    return unmatched, missing


def main():
    parser = argparse.ArgumentParser(description="IR-drop feed points against the final layout")
    parser.add_argument("layout", nargs="?", default=os.path.join(BUILD, "6_final.def"), help="final DEF")
    parser.add_argument("--feed", default=COMMITTED, help="feed points that sign-off reads as [power] sources")
    arguments = parser.parse_args()
    generated = os.path.join(BUILD, "feed_points.toml")
    print(f"layout {relative(arguments.layout)}, feed points {relative(arguments.feed)}, generated {relative(generated)}")

    def feed_file():
        points = read_feed(arguments.feed)
        return ", ".join(f"{len(points[net])} {net} sources" for net in NETS) + f" on {LAYER}, nothing else"

    def feed_numbers():
        pitch, offset = read_config()
        title, stated_pitch, stated_offset, stated_vss = read_specification()
        problems = []
        if stated_pitch != pitch:
            problems.append(f"pitch {pitch:g} um in the flow, {stated_pitch:g} um in the specification")
        if stated_offset != offset:
            problems.append(f"offset {offset:g} um in the flow, {stated_offset:g} um in the specification")
        if stated_vss is not None and stated_vss != offset + pitch / 2:
            problems.append(f"first VSS strap {offset + pitch / 2:g} um in the flow, {stated_vss:g} um in the specification")
        if problems:
            raise Miss(f"specification, {title}: " + "; ".join(problems))
        return f"pitch {pitch:g} um, offset {offset:g} um, as the specification ({title}) states"

    def on_wires():
        points = read_feed(arguments.feed)
        units, _, shapes = read_def(arguments.layout)
        problems = []
        counts = []
        for net in NETS:
            boxes = shapes.get(net, [])
            if not boxes:
                raise Miss(f"{net} has no {LAYER} special wire")
            slack = SLACK_UM * units
            off = [(x, y) for x, y in points[net]
                   if not any(x0 - slack <= x * units <= x1 + slack and y0 - slack <= y * units <= y1 + slack
                              for x0, y0, x1, y1 in boxes)]
            if off:
                problems.append(f"{len(off)} of {len(points[net])} {net} sources off its {LAYER} wires, such as {examples(off)}")
            counts.append(f"{len(points[net])} {net} sources on {len(boxes)} wires")
        if problems:
            raise Miss("; ".join(problems))
        return ", ".join(counts)

    def net_crossings(net):
        def body():
            points = read_feed(arguments.feed)[net]
            pitch, offset = read_config()
            units, die, shapes = read_def(arguments.layout)
            first = offset if net == "VDD" else offset + pitch / 2
            wanted, lines = crossings(units, die, shapes.get(net, []), first, pitch)
            if not lines:
                raise Miss(f"{net} has no upright {LAYER} strap")
            repeated = sum(count - 1 for count in Counter(points).values())
            extra, missing = match(list(dict.fromkeys(points)), wanted)
            grid = f"TopMetal2 at {first:g} um + k * {pitch:g} um over {lines} {LAYER} straps"
            if extra or missing or repeated:
                problems = []
                if repeated:
                    problems.append(f"repeated sources: {repeated}")
                if missing:
                    problems.append(f"crossings without a source: {len(missing)}, such as {examples(missing)}")
                if extra:
                    problems.append(f"sources at no crossing: {len(extra)}, such as {examples(extra)}")
                raise Miss(f"{len(points)} sources, {len(wanted)} crossings ({grid}): " + "; ".join(problems))
            return f"{len(points)} sources, exactly the crossings ({grid})"
        return body

    def committed_copy():
        if not os.path.exists(generated):
            raise RuntimeError(f"no generated feed points {relative(generated)}")
        committed = read_feed(arguments.feed)
        fresh = read_feed(generated)
        problems = []
        for net in NETS:
            only_committed = Counter(committed[net]) - Counter(fresh[net])
            only_fresh = Counter(fresh[net]) - Counter(committed[net])
            for only, path in ((only_committed, arguments.feed), (only_fresh, generated)):
                if only:
                    problems.append(f"{net} points only in {relative(path)}: {sum(only.values())}, such as {examples(list(only))}")
        if problems:
            raise Miss("; ".join(problems))
        return f"{relative(arguments.feed)} holds the points of {relative(generated)}"

    check("feed file", feed_file)
    check("feed pitch and offset", feed_numbers)
    check("sources on their own net's wires", on_wires)
    for net in NETS:
        check(f"{net} crossings", net_crossings(net))
    check("committed copy", committed_copy)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        results["failed"] += 1
        print(f"MISS feed check could not run: {error}")
    print(f"{results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] or not results["passed"] else 0)
