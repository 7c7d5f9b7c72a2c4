#!/usr/bin/env python3
"""Mask comparison of two GDS files"""

import argparse
import re
import sys
import time
from collections import Counter

import klayout.db as db

# rows printed whether or not either file draws them
STACK = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(0, 9)]


def read_names(lyp_path):
    """Layer names of the layer properties file, by (layer, datatype): 'M1' for drawing, 'M1 pin' for others."""
    names = {}
    with open(lyp_path) as handle:
        text = handle.read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)@", text):
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(.*)", name)
        number = re.match(r"(\d+)/(\d+)", source.strip())
        if not match or not number:
            continue
        words = match.group(3).split()
        label = words[0] if words[1:] == ["drawing"] else " ".join(words)
        names[(int(number.group(1)), int(number.group(2)))] = label
    return names


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"masks: FAIL cannot read {path}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        sys.exit(f"masks: FAIL {path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def geometry(shape):
    """The shape without its properties, so that a net name alone is no change."""
    if shape.is_box():
        return "box " + str(shape.box)
    if shape.is_path():
        return "path " + str(shape.path)
    if shape.is_text():
        return "text " + str(shape.text)
    if shape.is_edge():
        return "edge " + str(shape.edge)
    return "polygon " + str(shape.polygon)


def shape_keys(cell, layer):
    if layer is None:
        return Counter()
    return Counter(geometry(shape) for shape in cell.shapes(layer).each())


def instance_keys(layout, cell):
    return Counter(instance_key(layout, inst) for inst in cell.each_inst())


def flat_region(layout, cell, layer, clip=None):
    if layer is None:
        return db.Region()
    if clip is None:
        return db.Region(cell.begin_shapes_rec(layer))
    return db.Region(db.RecursiveShapeIterator(layout, cell, layer, clip, True))


def instance_key(layout, inst):
    return (layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.da), str(inst.db))


class Side:
    """One layout, its top cell's instances and its cells by name."""

    def __init__(self, path):
        self.layout, self.top = read_layout(path)
        self.instances = Counter(instance_key(self.layout, inst) for inst in self.top.each_inst())
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}
        self.extra = []

    def keep_extra(self, keys):
        """Note the instances that the other side lacks, with each placement of an array."""
        wanted = Counter(keys)
        for inst in self.top.each_inst():
            key = instance_key(self.layout, inst)
            if wanted[key] > 0:
                wanted[key] -= 1
                self.extra.append((inst.cell_index, list(inst.cell_inst.each_cplx_trans())))

    def layer(self, key):
        return self.layout.find_layer(*key)

    def extra_region(self, layer):
        region = db.Region()
        if layer is None:
            return region
        for cell_index, placements in self.extra:
            shapes = db.Region(self.layout.cell(cell_index).begin_shapes_rec(layer))
            if not shapes.is_empty():
                for trans in placements:
                    region += shapes.transformed(trans)
        return region


def compare_layer(base, eco, key, changed_cells):
    """XOR area in dbu squared and the count of text changes on one layer."""
    base_layer = base.layer(key)
    eco_layer = eco.layer(key)

    # Fall back to a flat XOR where a cell below the top differs in its instances or on this layer.
    for name, change in changed_cells.items():
        if change == "instances" or shape_keys(base.cells[name], base_layer) != shape_keys(eco.cells[name], eco_layer):
            xor = flat_region(base.layout, base.top, base_layer) ^ flat_region(eco.layout, eco.top, eco_layer)
            return xor.area(), 0

    # The XOR can only lie where the top's own shapes or its instances differ.
    base_shapes = shape_keys(base.top, base_layer)
    eco_shapes = shape_keys(eco.top, eco_layer)
    texts = sum(count for shape, count in ((base_shapes - eco_shapes) + (eco_shapes - base_shapes)).items()
                if shape.startswith("text "))
    clip = db.Region()
    for side, layer, own, other in ((base, base_layer, base_shapes, eco_shapes), (eco, eco_layer, eco_shapes, base_shapes)):
        if layer is None:
            continue
        extra = own - other
        if extra:
            for shape in side.top.shapes(layer).each():
                if extra[geometry(shape)] > 0 and not shape.is_text():
                    extra[geometry(shape)] -= 1
                    clip.insert(shape.polygon)
        clip += side.extra_region(layer)
    if clip.is_empty():
        return 0, texts
    clip.merge()
    xor = flat_region(base.layout, base.top, base_layer, clip) & clip
    xor ^= flat_region(eco.layout, eco.top, eco_layer, clip) & clip
    return xor.area(), texts


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("eco", help="GDS of the change")
    parser.add_argument("--lyp", required=True, help="layer properties file, for the layer names")
    parser.add_argument("--held", default="", help="layers that must not change, such as 'V5 M6 V6 M7'")
    parser.add_argument("--out", help="file for the table as well")
    args = parser.parse_args()
    started = time.time()

    names = read_names(args.lyp)
    numbers = {name: key for key, name in names.items()}
    missing = [name for name in STACK if name not in numbers]
    if missing:
        sys.exit(f"masks: FAIL {args.lyp} does not name {' '.join(missing)}")
    held = args.held.replace(",", " ").split()
    unknown = [name for name in held if name not in numbers]
    if unknown:
        sys.exit(f"masks: FAIL unknown held layers: {' '.join(unknown)}")

    print(f"masks: reading {args.base} and {args.eco}", flush=True)
    base = Side(args.base)
    eco = Side(args.eco)
    if base.top.name != eco.top.name:
        sys.exit(f"masks: FAIL the top cells differ: {base.top.name} and {eco.top.name}")
    dbu = base.layout.dbu
    if abs(eco.layout.dbu - dbu) > 1e-12:
        sys.exit(f"masks: FAIL the database units differ: {dbu} and {eco.layout.dbu}")

    # instances and cells that differ between the two
    only_base = base.instances - eco.instances
    only_eco = eco.instances - base.instances
    base.keep_extra(only_base.elements())
    eco.keep_extra(only_eco.elements())
    changed_cells = {}
    all_keys = layer_keys(base.layout) | layer_keys(eco.layout)
    for name, cell in base.cells.items():
        other = eco.cells.get(name)
        if name == base.top.name or other is None:
            continue
        if instance_keys(base.layout, cell) != instance_keys(eco.layout, other):
            changed_cells[name] = "instances"
        elif any(shape_keys(cell, base.layer(key)) != shape_keys(other, eco.layer(key)) for key in all_keys):
            changed_cells[name] = "shapes"
    print(f"masks: {sum(only_base.values())} instances only in the base, {sum(only_eco.values())} only in the change,"
          f" {len(changed_cells)} cells changed", flush=True)

    keys = layer_keys(base.layout) | layer_keys(eco.layout) | {numbers[name] for name in STACK}
    rows = []
    for key in sorted(keys):
        name = names.get(key, f"{key[0]}/{key[1]}")
        present = base.layer(key) is not None or eco.layer(key) is not None
        if not present:
            rows.append((name, key, "absent", 0.0, 0))
            continue
        area, texts = compare_layer(base, eco, key, changed_cells)
        state = "changed" if area > 0 or texts else "unchanged"
        rows.append((name, key, state, area * dbu * dbu, texts))

    lines = [f"{'layer':<12} {'gds':<8} {'state':<10} {'xor_um2':>12} {'texts':>6}"]
    for name, key, state, area, texts in rows:
        lines.append(f"{name:<12} {f'{key[0]}/{key[1]}':<8} {state:<10} {area:>12.6f} {texts:>6}")
    changed = sorted({name.split()[0] for name, _, state, _, _ in rows if state == "changed"})
    lines.append(f"changed layers: {' '.join(changed) if changed else 'none'}")
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f"# {args.base} against {args.eco}\n")
            handle.write("\n".join(lines) + "\n")

    faults = [f"held layer {name} changed" for name in held
              if any(state == "changed" and key[0] == numbers[name][0] for _, key, state, _, _ in rows)]
    for fault in faults:
        print(f"masks: FAIL {fault}")
    print(f"masks: compared {len(rows)} layers in {time.time() - started:.1f} s")
    if faults:
        sys.exit(1)
    if held:
        print(f"masks: PASS held layers unchanged: {' '.join(held)}")


if __name__ == "__main__":
    main()
