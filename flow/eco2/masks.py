"""Mask list: the GDS layers on which two layouts of one top cell differ."""

import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

SCRIPT = "flow/eco2/masks.py"
METAL_OR_VIA = re.compile(r"^(M[1-9]|V[1-9]|Pad)$", re.IGNORECASE)


class MaskError(Exception):
    pass


# Layer names

def layer_names(properties_file, technology_file):
    """(layer, datatype) -> name, from the kit's layer properties, then its
    technology's DEF layer map for the layers that the properties leave unnamed."""
    names = {}
    try:
        root = ElementTree.parse(properties_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read the layer map {properties_file}: {error}")
    for node in root.iter("properties"):
        source = node.findtext("source") or ""
        match = re.match(r"^(\d+)/(\d+)", source)
        if not match:
            continue
        text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "").strip()
        if text:
            names[(int(match.group(1)), int(match.group(2)))] = text
    if technology_file:
        try:
            technology = ElementTree.parse(technology_file).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise MaskError(f"cannot read {technology_file}: {error}")
        for node in technology.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", node.text or ""):
                names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise MaskError(f"no layer names in {properties_file}")
    return names


def layer_class(name):
    stem = re.split(r"[\s.]", name or "", maxsplit=1)[0]
    return "metal/via" if METAL_OR_VIA.match(stem) else "base"


def mask_name(name):
    return re.split(r"[\s.]", name, maxsplit=1)[0].upper().replace("PAD", "Pad")


def stack_order(mask):
    """Masks bottom up: M1, V1, M2, V2 and so on, Pad last."""
    if mask == "Pad":
        return 99
    return 2 * int(mask[1:]) - (mask[0] == "M")


# Layouts

# The hierarchies are compared rather than flat copies, since the cluster
# holds eight copies of the core. A cell's digest on a layer covers its own
# shapes and the digests and places of its children, so equal digests at the
# top mean an equal layer without flattening. Where they differ we walk down
# the differing cells and XOR their own shapes, so that shapes only cut up
# another way do not count. Merged GDS files rename cells with a '$N'
# suffix, and a child differing only by that suffix is taken as the same.
class Side:
    """One GDS file: its top cell, the cells under it and their digests."""

    def __init__(self, path, top_name):
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise MaskError(f"cannot read {path}: {error}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise MaskError(f"{path} has no cell {top_name}")
        self.cells = [self.top.cell_index()] + sorted(self.top.called_cells())
        self.names = {index: self.layout.cell(index).name for index in self.cells}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer < 0 or info.datatype < 0:
                raise MaskError(f"{path}: layer {info} has no GDS number")
            self.layers[(info.layer, info.datatype)] = index
        self.placements = {}
        self.instances = 0
        for index in self.cells:
            children = defaultdict(list)
            for instance in self.layout.cell(index).each_inst():
                children[instance.cell_index].append(placement(instance))
                self.instances += 1
            self.placements[index] = {child: digest(sorted(places)) for child, places in children.items()}
        self.own = {}
        self.digests = {}
        self.boxes = {}

    def places(self, index, child):
        """Placement text -> boxes of the instances of a child in a cell."""
        if index not in self.boxes:
            found = defaultdict(lambda: defaultdict(list))
            for instance in self.layout.cell(index).each_inst():
                found[instance.cell_index][placement(instance)].append(instance.bbox())
            self.boxes[index] = found
        return self.boxes[index].get(child, {}) if child is not None else {}

    def own_digest(self, index, key):
        if (index, key) not in self.own:
            shapes = self.layout.cell(index).shapes(self.layers[key]) if key in self.layers else None
            self.own[(index, key)] = digest(sorted(shape_text(shape) for shape in shapes.each())) if shapes and not shapes.is_empty() else ""
        return self.own[(index, key)]

    def layer_digest(self, index, key):
        """Digest of everything on one layer at and below a cell, '' if nothing."""
        if (index, key) not in self.digests:
            parts = []
            for child, places in self.placements[index].items():
                below = self.layer_digest(child, key)
                if below:
                    parts.append(below + places)
            own = self.own_digest(index, key)
            self.digests[(index, key)] = digest([own] + sorted(parts)) if own or parts else ""
        return self.digests[(index, key)]

    def children_on(self, index, key):
        """(child digest, placements digest) -> child cell, for children with shapes on the layer."""
        result = {}
        for child, places in self.placements[index].items():
            below = self.layer_digest(child, key)
            if below:
                result[(below, places, child)] = child
        return result

    def own_region(self, index, key):
        if key not in self.layers:
            return db.Region(), []
        shapes = self.layout.cell(index).shapes(self.layers[key])
        texts = sorted(str(shape.text) for shape in shapes.each(db.Shapes.STexts))
        return db.Region(shapes), texts


def placement(instance):
    text = str(instance.cplx_trans)
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text


def shape_text(shape):
    if shape.is_box():
        return "box " + str(shape.box)
    if shape.is_path():
        return "path " + str(shape.path)
    if shape.is_text():
        return "text " + str(shape.text)
    if shape.is_edge():
        return "edge " + str(shape.edge)
    return "polygon " + str(shape.polygon)


def digest(items):
    hasher = hashlib.sha1()
    for item in items:
        hasher.update(item.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


def base_name(name):
    return re.sub(r"\$\d+$", "", name)


# Comparison

def box_text(box, dbu):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} to {box.right * dbu:.3f} {box.top * dbu:.3f} um)"


def differences(old, new, key):
    """What differs on one layer, as text lines; empty when the layer is the same."""
    found = []
    seen = set()
    dbu = old.layout.dbu
    pending = [(old.top.cell_index(), new.top.cell_index())]
    while pending:
        old_cell, new_cell = pending.pop()
        if (old_cell, new_cell) in seen or old.layer_digest(old_cell, key) == new.layer_digest(new_cell, key):
            continue
        seen.add((old_cell, new_cell))
        name = new.names[new_cell]
        suspect = db.Region()
        causes = []

        # own shapes
        if old.own_digest(old_cell, key) != new.own_digest(new_cell, key):
            old_region, old_texts = old.own_region(old_cell, key)
            new_region, new_texts = new.own_region(new_cell, key)
            changed = old_region ^ new_region
            if not changed.is_empty():
                suspect += changed
                causes.append(f"own shapes ({changed.count()} polygons)")
            text_changes = sum(((Counter(old_texts) - Counter(new_texts)) + (Counter(new_texts) - Counter(old_texts))).values())
            if text_changes:
                found.append(f"{name}: {text_changes} labels differ")

        # children
        old_children = old.children_on(old_cell, key)
        new_children = new.children_on(new_cell, key)
        old_left = {entry: child for entry, child in old_children.items() if entry[:2] not in {item[:2] for item in new_children}}
        new_left = {entry: child for entry, child in new_children.items() if entry[:2] not in {item[:2] for item in old_children}}
        for new_entry, new_child in list(new_left.items()):
            match = [entry for entry, child in old_left.items()
                     if entry[1] == new_entry[1] and base_name(old.names[child]) == base_name(new.names[new_child])]
            if len(match) == 1:
                pending.append((old_left.pop(match[0]), new_child))
                del new_left[new_entry]
        by_name = defaultdict(lambda: [None, None])
        for child in old_left.values():
            by_name[base_name(old.names[child])][0] = child
        for child in new_left.values():
            by_name[base_name(new.names[child])][1] = child
        for child_name, (old_child, new_child) in sorted(by_name.items()):
            cause, boxes = placement_change(old, new, old_cell, new_cell, old_child, new_child, child_name)
            suspect += boxes
            causes.append(cause)

        # A via pad added inside a cell's pin changes no mask, so what the
        # causes cover is flattened and compared before it counts.
        if suspect.is_empty():
            continue
        changed = flat_shapes(old, old_cell, key, suspect) ^ flat_shapes(new, new_cell, key, suspect)
        changed &= suspect
        if changed.is_empty():
            continue
        listed = "; ".join(causes[:3]) + (f" and {len(causes) - 3} more" if len(causes) > 3 else "")
        count = changed.count()
        found.append(f"{name}: {count} polygon{'s' if count != 1 else ''} differ{'s' if count == 1 else ''}, {changed.area() * dbu * dbu:.4f} um2"
                     f" in {box_text(changed.bbox(), dbu)}, from {listed}")
    return found


def flat_shapes(side, cell, key, area):
    """Every shape on one layer at and below a cell that touches the area."""
    if key not in side.layers:
        return db.Region()
    shapes = db.RecursiveShapeIterator(side.layout, side.layout.cell(cell), side.layers[key], area, True)
    return db.Region(shapes)


def placement_change(old, new, old_cell, new_cell, old_child, new_child, child_name):
    """The instances of a child that were added, removed or moved: a text and their boxes."""
    old_places = old.places(old_cell, old_child)
    new_places = new.places(new_cell, new_child)
    old_count = Counter({text: len(boxes) for text, boxes in old_places.items()})
    new_count = Counter({text: len(boxes) for text, boxes in new_places.items()})
    removed = old_count - new_count
    added = new_count - old_count
    if old_child is not None and new_child is not None and not removed and not added:
        boxes = [box for places in (old_places, new_places) for items in places.values() for box in items]
        return f"instances of {child_name} in the same places, with other content", db.Region([db.Polygon(box) for box in boxes])
    boxes = [box for text in removed for box in old_places[text]] + [box for text in added for box in new_places[text]]
    return (f"instances of {child_name} ({sum(removed.values())} removed, {sum(added.values())} added)",
            db.Region([db.Polygon(box) for box in boxes]))


def compare(args):
    names = layer_names(args.layer_properties, args.technology)
    old = Side(args.old, args.top)
    new = Side(args.new, args.top)
    if old.layout.dbu != new.layout.dbu:
        raise MaskError(f"database units differ: {old.layout.dbu} and {new.layout.dbu}")
    keys = [key for key in sorted(set(old.layers) | set(new.layers))
            if (key in old.layers and old.layer_digest(old.top.cell_index(), key))
            or (key in new.layers and new.layer_digest(new.top.cell_index(), key))]
    if not keys:
        raise MaskError(f"no shapes under {args.top} in either file")
    rows = []
    for key in keys:
        name = names.get(key, "unnamed")
        found = differences(old, new, key)
        rows.append((key, name, layer_class(name) if key in names else "base", found))
    return old, new, rows


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="GDS before the change")
    parser.add_argument("new", help="GDS after the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--title", required=True, help="what is compared, e.g. 'ncc_core 1.1 to 1.2'")
    parser.add_argument("--layer-properties", default=os.path.join(platform, "asap7.lyp"))
    parser.add_argument("--technology", default=os.path.join(platform, "asap7.lyt"))
    parser.add_argument("--details", type=int, default=6, help="lines of detail a layer")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        old, new, rows = compare(args)
    except MaskError as error:
        print(f"FAIL mask list of {args.title}: {error}")
        return 1

    lines = [f"{'layer':<18} {'GDS':<7} {'class':<10} result"]
    failures = []
    masks = []
    for (layer, datatype), name, kind, found in rows:
        gds = f"{layer}/{datatype}"
        lines.append(f"{name:<18} {gds:<7} {kind:<10} {'differs' if found else 'same'}")
        lines.extend(f"    {item}" for item in found[:args.details])
        if len(found) > args.details:
            lines.append(f"    and {len(found) - args.details} more")
        if not found:
            continue
        if kind == "base":
            failures.append(f"FAIL base layer {name} {gds} differs: {found[0]}")
        elif mask_name(name) not in masks:
            masks.append(mask_name(name))
    differing = [row for row in rows if row[3]]
    summary = (f"layers compared {len(rows)}, differing {len(differing)}"
               f" ({sum(row[2] == 'metal/via' for row in differing)} metal/via, {sum(row[2] == 'base' for row in differing)} base)")
    masks.sort(key=stack_order)
    respin = f"masks a re-spin needs: {' '.join(masks) if masks else 'none'}"
    head = [
        f"# Mask list of {args.title}",
        f"# Generated by {SCRIPT}; do not edit.",
        f"# old {args.old}",
        f"# new {args.new}",
        f"# top cell {args.top}: {len(old.cells)} and {len(new.cells)} cells, {old.instances} and {new.instances} instances",
        f"# Layer names from {args.layer_properties} and {args.technology}.",
        "# Metal and via layers are M1 to M9, V1 to V9 and Pad, every datatype; all others, V0 included, are base layers.",
        "# Places are in um, in the coordinates of the cell that starts the line.",
        "",
    ]
    text = "\n".join(head + lines + ["", summary, respin]) + "\n"
    print(text, end="")
    if failures:
        print("\n".join(failures))
        return 1
    with open(args.out, "w") as file:
        file.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
