"""A level's hand-off GDS read back against its LEF and routed database.

Run with: openroad -python -no_splash -exit scripts/gds_read.py --gds GDS --lef LEF --tech-lef LEF
          --layer-map LYT --database ODB [--block-gds NAME=GDS ...] [--empty PATTERN]
"""

import argparse
import collections
import os
import re
import sys

import klayout.db as kdb
import odb

failed = False


def finding(text):
    print(text)


def fail(text):
    global failed
    failed = True
    print(f"FAIL {text}")


def stop(text):
    print(f"FAIL {text}")
    print("gds read: FAIL")
    sys.exit(1)


def microns(value):
    return f"{value:.3f}"


def box_text(box):
    return f"({microns(box.left)}, {microns(box.bottom)}) to ({microns(box.right)}, {microns(box.top)})"


def read_lef(path, routing):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        stop(f"{path} holds {len(macros)} macros, wanted one")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", text, re.M)
    if not size:
        stop(f"{path} has no SIZE")
    x, y = (-float(origin.group(1)) + 0.0, -float(origin.group(2)) + 0.0) if origin else (0.0, 0.0)
    outline = kdb.DBox(x, y, x + float(size.group(1)), y + float(size.group(2)))
    layers = set(re.findall(r"^\s*LAYER (\S+) ;", text, re.M))
    pins = set(re.findall(r"^\s*PIN (\S+)", text, re.M))
    return macros[0], outline, sorted(layers & routing, key=lambda name: int(name[1:]) if name[1:].isdigit() else 0), pins


def routing_layers(path):
    text = open(path).read()
    return set(re.findall(r"^LAYER (\S+)\s+TYPE ROUTING ;", text, re.M))


# Layer names
# The kit's KLayout technology maps LEF layers to GDS layers for the flow's
# DEF to GDS step; the same map names the layers here.
def layer_names(path):
    text = open(path).read()
    block = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not block:
        stop(f"no LEF/DEF layer map in {path}")
    names = {}
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", block.group(1)):
        names[(int(layer), int(datatype))] = name
    if not names:
        stop(f"the layer map of {path} holds no entry")
    return names


# Front-end layers have no LEF name; the kit's layer properties describe them.
def layer_descriptions(path):
    text = open(path).read()
    return {(int(layer), int(datatype)): description.strip()
            for layer, datatype, description in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]*)</name>", text)}


def count_shapes(layout, cell):
    counts = collections.Counter()
    cells = [cell.cell_index()] + list(cell.called_cells())
    for index in cells:
        for layer in layout.layer_indexes():
            counts[layer] += layout.cell(index).shapes(layer).size()
    return counts, len(cells)


def orient_trans(orient):
    rotation, mirror = {
        "R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
        "MX": (0, True), "MXR90": (1, True), "MY": (2, True), "MYR90": (3, True),
    }[orient]
    return rotation, mirror


def reference_places(layout, top, names):
    places = collections.defaultdict(list)
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name not in names:
            continue
        array = instance.cell_inst
        if array.is_regular_array():
            fail(f"{cell.name} is referenced as an array of {array.na} x {array.nb}")
            continue
        trans = instance.dcplx_trans
        if not trans.is_ortho() or abs(trans.mag - 1.0) > 1e-9:
            fail(f"{cell.name} is referenced at a magnification or an angle ({trans})")
            continue
        name = instance.property(1)
        places[cell.name].append({
            "name": str(name).replace("\\", "") if name is not None else None,
            "place": (round(trans.disp.x * 1000), round(trans.disp.y * 1000), round(trans.angle / 90) % 4, trans.is_mirror()),
        })
    return places


def place_text(place):
    x, y, rotation, mirror = place
    orient = {(0, False): "R0", (1, False): "R90", (2, False): "R180", (3, False): "R270",
              (0, True): "MX", (1, True): "MXR90", (2, True): "MY", (3, True): "MYR90"}[(rotation, mirror)]
    return f"({x / 1000:.3f}, {y / 1000:.3f}) {orient}"


def block_placements(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    scale = 1000 / block.getDbUnitsPerMicron()
    wanted = collections.defaultdict(dict)
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        transform = inst.getTransform()
        offset = transform.getOffset()
        rotation, mirror = orient_trans(transform.getOrient())
        wanted[master.getName()][inst.getName().replace("\\", "")] = (
            round(offset[0] * scale), round(offset[1] * scale), rotation, mirror)
    name = block.getName()
    odb.dbDatabase.destroy(db)
    return name, wanted


# Macros at their places
# Every instance of a block master (memories, partitions) must be one
# reference in the top cell with the instance's origin and orientation.
def check_placements(layout, top, wanted):
    found = reference_places(layout, top, set(wanted))
    for master in sorted(wanted):
        places = wanted[master]
        references = found.get(master, [])
        variants = [cell.name for cell in layout.each_cell() if cell.name.startswith(master + "$")]
        if variants:
            fail(f"{master} has variant cells in the GDS: {', '.join(variants[:4])}")
        cell = layout.cell(master)
        if cell is None:
            fail(f"{master}: {len(places)} instances in the database, no cell of that name in the GDS")
            continue
        parents = [layout.cell(index).name for index in cell.each_parent_cell()]
        if parents != [top.name]:
            fail(f"{master} is referenced from {', '.join(parents) or 'no cell'}, not from {top.name} alone")
        unmatched = []
        matched = 0
        named = {reference["name"]: reference["place"] for reference in references if reference["name"]}
        left = collections.Counter(reference["place"] for reference in references)
        for name, place in sorted(places.items()):
            if name in named and named[name] != place:
                unmatched.append(f"{name} at {place_text(named[name])}, database {place_text(place)}")
            elif left[place] > 0:
                left[place] -= 1
                matched += 1
            else:
                unmatched.append(f"{name} has no reference at {place_text(place)}")
        extra = [place_text(place) for place, count in left.items() for _ in range(count)]
        finding(f"{master}: {len(places)} instances in the database, {len(references)} references in {top.name}, "
                f"{matched} at their instance's place and orientation")
        if unmatched or extra or len(references) != len(places):
            fail(f"{master} references differ from the database: "
                 f"{'; '.join(unmatched[:4] + [f'reference at {place} matches no instance' for place in extra[:4]])}")


# A block's layout inside the level
# Reading the block's own GDS gives the reference. Its cells keep their names
# in the merge, so each is compared by name, shape count by layer.
def check_block_content(layout, name, path):
    if not os.path.isfile(path):
        fail(f"{name}: its own GDS {path} is missing")
        return
    own = kdb.Layout()
    try:
        own.read(path)
    except RuntimeError as error:
        fail(f"{name}: its own GDS does not read: {error}")
        return
    own_tops = own.top_cells()
    if [cell.name for cell in own_tops] != [name]:
        fail(f"{name}: its own GDS has top cells {', '.join(cell.name for cell in own_tops)}")
        return
    merged = layout.cell(name)
    if merged is None:
        return
    own_top = own_tops[0]
    finding(f"{name}: box {box_text(merged.dbbox())} in the GDS, {box_text(own_top.dbbox())} in its own GDS")
    if merged.dbbox() != own_top.dbbox():
        fail(f"{name}: its box differs from its own GDS")

    different = []
    doubled = []
    missing = []
    total = [0, 0]
    own_cells = [own_top.cell_index()] + list(own_top.called_cells())
    for index in own_cells:
        cell = own.cell(index)
        copy = layout.cell(cell.name)
        if copy is None:
            missing.append(cell.name)
            continue
        own_counts = {}
        for layer in own.layer_indexes():
            info = own.get_info(layer)
            own_counts[(info.layer, info.datatype)] = cell.shapes(layer).size()
        copy_counts = {}
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            copy_counts[(info.layer, info.datatype)] = copy.shapes(layer).size()
        keys = {key for key, count in list(own_counts.items()) + list(copy_counts.items()) if count}
        own_total = sum(own_counts.get(key, 0) for key in keys)
        copy_total = sum(copy_counts.get(key, 0) for key in keys)
        total[0] += own_total
        total[1] += copy_total
        if all(copy_counts.get(key, 0) == own_counts.get(key, 0) for key in keys) \
                and copy.child_instances() == cell.child_instances():
            continue
        if copy.child_instances() == cell.child_instances() == 0 and own_total \
                and all(copy_counts.get(key, 0) == 2 * own_counts.get(key, 0) for key in keys) \
                and same_geometry(own, cell, layout, copy):
            doubled.append(cell.name)
            continue
        different.append(f"{cell.name} ({copy_total} shapes and {copy.child_instances()} references, "
                         f"{own_total} and {cell.child_instances()} in its own GDS)")
    finding(f"{name}: {len(own_cells)} cells in its own GDS with {total[0]} shapes, the same cells in the GDS "
            f"hold {total[1]}; {len(own_cells) - len(missing) - len(different) - len(doubled)} are the same")
    if doubled:
        finding(f"{name}: {len(doubled)} cells hold every shape twice in the GDS, with the same geometry "
                f"({', '.join(doubled[:3])}), because the merge adds the block's GDS to the cells of the same "
                f"name that it has already read (the kit's cell library, and vias of the same name)")
    if missing:
        fail(f"{name}: cells of its own GDS missing from the GDS: {', '.join(missing[:4])}")
    if different:
        fail(f"{name}: cells differ from its own GDS: {'; '.join(different[:4])}")


def same_geometry(own, cell, layout, copy):
    for layer in own.layer_indexes():
        info = own.get_info(layer)
        other = layout.find_layer(info.layer, info.datatype)
        if other is None:
            return False
        first = kdb.Region(cell.shapes(layer))
        second = kdb.Region(copy.shapes(other))
        if not (first ^ second).is_empty():
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the level's hand-off LEF")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for the routing layers")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--layer-properties", help="the kit's KLayout layer properties, for names of other layers")
    parser.add_argument("--database", required=True, help="the routed database the GDS was written from")
    parser.add_argument("--block-gds", action="append", default=[], metavar="NAME=GDS",
                        help="a hardened block's own GDS, to compare with its layout in this one")
    parser.add_argument("--empty", default="fake.*",
                        help="cells that may be empty: memories that the kit ships without layout")
    args = parser.parse_args()

    for path in (args.gds, args.lef, args.tech_lef, args.layer_map, args.database):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    if failed:
        stop("inputs missing")

    macro, outline, lef_layers, lef_pins = read_lef(args.lef, routing_layers(args.tech_lef))
    names = layer_names(args.layer_map)
    descriptions = layer_descriptions(args.layer_properties) if args.layer_properties else {}
    design, placements = block_placements(args.database)
    if design != macro:
        fail(f"the database holds {design}, not {macro}")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        stop(f"the GDS does not read: {error}")
    tops = layout.top_cells()
    finding(f"GDS {args.gds}: {layout.cells()} cells, top cells {', '.join(cell.name for cell in tops)}, "
            f"database unit {layout.dbu} um")

    # Top cell
    if len(tops) != 1:
        fail(f"the GDS has {len(tops)} top cells, wanted one")
    top = layout.cell(macro)
    if top is None or top not in tops:
        fail(f"the top cell is not named {macro}, the LEF's macro")
        top = tops[0]
    else:
        finding(f"top cell {top.name}, as the LEF's macro")

    # Box against the LEF's outline
    # The die outline that the flow writes on DIEAREA must be the LEF's. Shapes
    # may stand past it (cell rails at the last row, strap ends); each layer's
    # overhang is listed, since a neighbour abutting that edge must leave room.
    box = top.dbbox()
    finding(f"GDS box {box_text(box)}, LEF outline {box_text(outline)}")
    outline_layer = next((key for key, name in names.items() if name == "DIEAREA"), None)
    outline_index = layout.find_layer(*outline_layer) if outline_layer else None
    if outline_index is None or not top.shapes(outline_index).size():
        fail("the top cell has no DIEAREA outline")
    else:
        die = top.dbbox(outline_index)
        finding(f"DIEAREA {outline_layer[0]}/{outline_layer[1]} in the top cell: {box_text(die)}")
        if die != outline:
            fail("the DIEAREA outline differs from the LEF's")
    if not (box.contains(outline.p1) and box.contains(outline.p2)):
        fail("the GDS box does not cover the LEF's outline")
    reach = collections.defaultdict(float)
    for layer in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        layer_box = top.dbbox(layer)
        if layer_box.empty():
            continue
        past = {"west": outline.left - layer_box.left, "south": outline.bottom - layer_box.bottom,
                "east": layer_box.right - outline.right, "north": layer_box.top - outline.top}
        past = {edge: amount for edge, amount in past.items() if amount > 1e-6}
        if not past:
            continue
        info = layout.get_info(layer)
        name = names.get((info.layer, info.datatype), descriptions.get((info.layer, info.datatype), "unnamed"))
        finding(f"past the outline on {info.layer}/{info.datatype} ({name}): "
                f"{', '.join(f'{amount:.3f} um {edge}' for edge, amount in past.items())}")
        for edge, amount in past.items():
            reach[edge] = max(reach[edge], amount)
    finding(f"GDS box against the LEF's outline: "
            f"{', '.join(f'{amount:.3f} um past the {edge} edge' for edge, amount in reach.items()) or 'the same'}")

    # Layers
    counts, cell_count = count_shapes(layout, top)
    present = set()
    for layer in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        info = layout.get_info(layer)
        name = names.get((info.layer, info.datatype), descriptions.get((info.layer, info.datatype), "unnamed"))
        if counts[layer]:
            present.add(name.split(".")[0])
        finding(f"layer {info.layer}/{info.datatype} ({name}): {counts[layer]} shapes")
    finding(f"shape counts are per cell definition, each of the {cell_count} cells under {top.name} counted once")
    absent = [layer for layer in lef_layers if layer not in present]
    finding(f"routing layers with LEF pins or obstructions: {', '.join(lef_layers)}; absent from the GDS: {', '.join(absent) or 'none'}")
    if absent:
        fail(f"LEF layers without shapes in the GDS: {', '.join(absent)}")

    # Pin labels
    labels = set()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if names.get((info.layer, info.datatype), "").endswith(".LABEL"):
            for shape in top.shapes(layer).each(kdb.Shapes.STexts):
                labels.add(shape.text_string)
    unlabelled = sorted(lef_pins - labels)
    finding(f"pin labels in {top.name}: {len(lef_pins) - len(unlabelled)} of the LEF's {len(lef_pins)} pins have one")
    if unlabelled:
        fail(f"LEF pins without a label in the GDS: {len(unlabelled)}, {', '.join(unlabelled[:4])}")

    # Cells without layout
    empty = [cell for cell in layout.each_cell() if cell.is_empty()]
    allowed = [cell for cell in empty if re.fullmatch(args.empty, cell.name)]
    for cell in allowed:
        finding(f"empty cell {cell.name}: {cell.parent_cells()} parent cells; the kit ships this memory with LEF "
                f"and Liberty only, so the flow merges it as an empty cell")
    others = [cell.name for cell in empty if cell not in allowed]
    if others:
        fail(f"empty cells that should hold a layout: {', '.join(others[:6])}")

    # Placements and merged blocks
    check_placements(layout, top, placements)
    for item in args.block_gds:
        name, _, path = item.partition("=")
        check_block_content(layout, name, path)

    print(f"gds read {macro}: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
