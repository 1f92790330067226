import argparse
import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

DESIGN = "icc"
LAYER_PROPERTIES = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
TILE = 200.0


# The kit's layer table lists the layers bottom up, so every entry ahead of Metal1 lies below it (Cont included).
def front_end_layers():
    layers = {}
    for entry in tree.parse(LAYER_PROPERTIES).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        if name.split(".")[0] == "Metal1":
            break
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if match:
            layers[(int(match.group(1)), int(match.group(2)))] = name
    return layers


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(DESIGN)
    if top is None:
        sys.exit(f"FAIL {path} holds no cell {DESIGN}")
    return layout, top


# shapes of A XOR B on one layer, counted in tiles on several threads
def xor_count(a, b, layer, threads):
    processor = db.TilingProcessor()
    processor.tile_size(TILE, TILE)
    processor.dbu = a[0].dbu
    processor.threads = threads
    for name, (layout, top) in (("a", a), ("b", b)):
        index = layout.find_layer(*layer)
        if index is None:
            index = layout.layer(*layer)
        processor.input(name, layout, top.cell_index(), index)
    differences = db.Region()
    processor.output("o", differences)
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"xor {layer[0]}/{layer[1]}")
    differences.merge()
    return differences


def main():
    parser = argparse.ArgumentParser(description="XOR of the layers below Metal1 of two layouts")
    parser.add_argument("a0", help="GDS of revision A0")
    parser.add_argument("b0", help="GDS of revision B0")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    layers = front_end_layers()
    if "Cont.drawing" not in layers.values() or "Activ.drawing" not in layers.values():
        print(f"FAIL the layer table {LAYER_PROPERTIES} gave no Activ or Cont")
        return 1
    a0 = read(options.a0)
    b0 = read(options.b0)

    present = set()
    for layout, top in (a0, b0):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
    compared = sorted(layer for layer in layers if layer in present)
    if not compared:
        print("FAIL no layer below Metal1 in either layout")
        return 1

    failed = 0
    for layer in compared:
        differences = xor_count(a0, b0, layer, options.threads)
        count = differences.count()
        print(f"xor {layers[layer]} {layer[0]}/{layer[1]} differences: {count}")
        if count:
            box = differences.bbox()
            print(f"  first at ({box.left * a0[0].dbu:.3f}, {box.bottom * a0[0].dbu:.3f}) um")
            failed += 1
    skipped = sorted(present - set(layers))
    print(f"not compared, at or above Metal1 or outside the kit's table: {' '.join(f'{l}/{d}' for l, d in skipped)}")
    if failed:
        print(f"FAIL {failed} of {len(compared)} layers below Metal1 differ")
        return 1
    print(f"pass xor: {len(compared)} layers below Metal1 equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
