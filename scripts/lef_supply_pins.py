"""Supply pins at the bumps and an obstruction inside the outline, for an abstract LEF.

Run with: openroad -python -no_splash -exit scripts/lef_supply_pins.py --lef LEF --database ODB [--power-config TOML]
"""

import argparse
import os
import re
import sys
import tomllib

import odb

LEF_UNITS = 1000


def text_of(value):
    return f"{value / LEF_UNITS:.3f}".rstrip("0").rstrip(".")


def clipped(rect, width, height):
    x1, y1, x2, y2 = max(rect[0], 0), max(rect[1], 0), min(rect[2], width), min(rect[3], height)
    if x1 >= x2 or y1 >= y2:
        return None
    return (x1, y1, x2, y2)


def lef_units(value):
    return round(float(value) * LEF_UNITS)


# Obstruction
# write_abstract_lef -bloat_occupied_layers obstructs the bounding box of the
# whole layout on every layer it uses, and at the top that box reached 0.023 um
# past the north edge. Every rectangle is clipped to SIZE.
def clip_obstruction(lines, width, height):
    start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        return lines, 0
    end = next((i for i in range(start + 1, len(lines)) if lines[i].strip() == "END"), None)
    if end is None:
        sys.exit("lef supply pins: OBS without END")
    kept = []
    changed = 0
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["LAYER"] and words[-1] == ";":
            kept.append(line)
        elif words[:1] == ["RECT"] and len(words) == 6 and words[-1] == ";":
            rect = tuple(lef_units(word) for word in words[1:5])
            inside = clipped(rect, width, height)
            if inside != rect:
                changed += 1
            if inside:
                indent = line[:len(line) - len(line.lstrip())]
                kept.append(f"{indent}RECT  {' '.join(text_of(value) for value in inside)} ;")
        else:
            sys.exit(f"lef supply pins: unparsed obstruction line: {line.strip()}")
    return lines[:start + 1] + kept + lines[end:], changed


def read_bumps(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        sys.exit(f"lef supply pins: {path} has no [power] sources")
    bumps = []
    for net, points in sources.items():
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                sys.exit(f"lef supply pins: unparsed source of {net}: {point}")
            bumps.append((net, point[0], float(point[1]), float(point[2])))
    return bumps


# Straps under the bumps
# Each bump is taken to the special wire of its net on its layer that holds
# its point in the routed database; a bump on no strap of its net stops the step.
def strap_rectangles(block, bumps, width, height):
    dbu = block.getDbUnitsPerMicron()
    shapes = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                rect = tuple(round(value * LEF_UNITS / dbu) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                shapes.setdefault((net.getName(), box.getTechLayer().getName()), []).append(rect)
    ports = {}
    for net, layer, x, y in bumps:
        point = (round(x * LEF_UNITS), round(y * LEF_UNITS))
        holding = [rect for rect in shapes.get((net, layer), [])
                   if rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]]
        if not holding:
            sys.exit(f"lef supply pins: bump of {net} at {x} {y} on {layer} lies on no strap of {net}")
        for rect in holding:
            inside = clipped(rect, width, height)
            if inside:
                ports.setdefault(net, {}).setdefault((layer, inside), 0)
                ports[net][(layer, inside)] += 1
    return ports


def pin_block(lines, net):
    start = next((i for i, line in enumerate(lines) if line.split() == ["PIN", net]), None)
    if start is None:
        sys.exit(f"lef supply pins: the LEF has no pin {net}")
    end = next((i for i in range(start + 1, len(lines)) if lines[i].split() == ["END", net]), None)
    if end is None:
        sys.exit(f"lef supply pins: pin {net} has no END")
    return start, end


def existing_ports(lines, start, end):
    found = set()
    layer = None
    for line in lines[start:end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and len(words) == 6:
            found.add((layer, tuple(lef_units(word) for word in words[1:5])))
    return found


def add_ports(lines, ports):
    added = {}
    for net, rectangles in sorted(ports.items()):
        start, end = pin_block(lines, net)
        uses = [line.split()[1] for line in lines[start:end] if line.split()[:1] == ["USE"]]
        if uses not in (["POWER"], ["GROUND"]):
            sys.exit(f"lef supply pins: pin {net} is not a supply pin (USE {' '.join(uses) or 'missing'})")
        present = existing_ports(lines, start, end)
        new = []
        for layer, rect in sorted(rectangles, key=lambda item: (item[0], item[1][0], item[1][1])):
            if (layer, rect) in present:
                continue
            new += ["    PORT", f"      LAYER {layer} ;", f"        RECT  {' '.join(text_of(value) for value in rect)} ;", "    END"]
            added[net] = added.get(net, 0) + 1
        lines = lines[:end] + new + lines[end:]
    return lines, added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract LEF, rewritten in place unless --out is given")
    parser.add_argument("--out", help="LEF to write")
    parser.add_argument("--database", required=True, help="routed database the abstract was written from")
    parser.add_argument("--power-config", help="sign-off configuration whose [power] sources are the bumps")
    args = parser.parse_args()

    for path in (args.lef, args.database, args.power_config):
        if path and not os.path.isfile(path):
            sys.exit(f"lef supply pins: cannot read {path}")
    with open(args.lef) as handle:
        lines = handle.read().split("\n")
    text = "\n".join(lines)
    if not re.search(r"^UNITS\s+DATABASE MICRONS 1000 ;\s+END UNITS", text, re.M):
        sys.exit("lef supply pins: the LEF does not state DATABASE MICRONS 1000")
    if len(re.findall(r"^MACRO ", text, re.M)) != 1:
        sys.exit("lef supply pins: the LEF does not hold exactly one macro")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", text, re.M)
    if origin and (float(origin.group(1)) or float(origin.group(2))):
        sys.exit("lef supply pins: the macro's ORIGIN is not 0 0")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        sys.exit("lef supply pins: the LEF has no SIZE")
    width, height = lef_units(size.group(1)), lef_units(size.group(2))

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    if (die.xMin(), die.yMin()) != (0, 0) or round(die.dx() * LEF_UNITS / dbu) != width or round(die.dy() * LEF_UNITS / dbu) != height:
        sys.exit(f"lef supply pins: the die of {args.database} is not the LEF's outline {size.group(1)} x {size.group(2)}")

    lines, changed = clip_obstruction(lines, width, height)
    print(f"lef supply pins: {changed} obstruction rectangles clipped to the outline {size.group(1)} x {size.group(2)} um")

    if args.power_config:
        bumps = read_bumps(args.power_config)
        ports = strap_rectangles(block, bumps, width, height)
        lines, added = add_ports(lines, ports)
        for net in sorted(ports):
            count = sum(1 for bump in bumps if bump[0] == net)
            layers = sorted({layer for layer, _ in ports[net]})
            print(f"lef supply pins: {net} {count} bumps on {len(ports[net])} straps ({', '.join(layers)}), "
                  f"{added.get(net, 0)} new ports")

    out = args.out or args.lef
    with open(out + ".tmp", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(out + ".tmp", out)


if __name__ == "__main__":
    main()
