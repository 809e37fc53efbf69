"""A copy of a hand-off LEF with the faults that the read-back must find."""

import argparse
import re


def rect_of(line):
    return [float(word) for word in line.split()[1:5]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="LEF, changed in place")
    parser.add_argument("--move-pin", help="signal pin whose first rectangle moves north by 0.048 um")
    parser.add_argument("--drop-supply-at", nargs=3, metavar=("LAYER", "X", "Y"),
                        help="supply pin rectangles on LAYER that hold the point are removed")
    parser.add_argument("--drop-strap", metavar="LAYER",
                        help="the largest rectangle on LAYER of the first supply pin is removed")
    parser.add_argument("--obstruction-past", metavar="LAYER",
                        help="the first obstruction rectangle on LAYER reaches 1 um past the north edge")
    args = parser.parse_args()
    lines = open(args.lef).read().split("\n")

    # Pin a track off
    if args.move_pin:
        start = lines.index(f"  PIN {args.move_pin}")
        row = next(i for i in range(start, len(lines)) if lines[i].split()[:1] == ["RECT"])
        x1, y1, x2, y2 = rect_of(lines[row])
        lines[row] = f"        RECT  {x1:.3f} {y1 + 0.048:.3f} {x2:.3f} {y2 + 0.048:.3f} ;"

    # Supply rectangles removed at a point
    if args.drop_supply_at:
        layer, x, y = args.drop_supply_at[0], float(args.drop_supply_at[1]), float(args.drop_supply_at[2])
        kept = []
        current = None
        supply = False
        dropped = 0
        for line in lines:
            words = line.split()
            if words[:1] in (["PIN"], ["OBS"]):
                supply = False
            elif words[:1] == ["USE"]:
                supply = words[1] in ("POWER", "GROUND")
            elif words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and supply and current == layer:
                x1, y1, x2, y2 = rect_of(line)
                if x1 <= x <= x2 and y1 <= y <= y2:
                    dropped += 1
                    continue
            kept.append(line)
        if not dropped:
            raise SystemExit(f"break_lef: no supply rectangle on {layer} holds {x} {y}")
        text = "\n".join(kept)
        text = re.sub(r"\n *PORT\n *LAYER \S+ ;\n *END(?=\n)", "", text)
        lines = text.split("\n")

    # A whole strap taken out of the supply pins
    if args.drop_strap:
        start = next(i for i, line in enumerate(lines) if line.strip() in ("USE POWER ;", "USE GROUND ;"))
        end = next(i for i in range(start, len(lines)) if lines[i].split()[:1] == ["END"] and len(lines[i].split()) == 2)
        current = None
        largest = None
        for i in range(start, end):
            words = lines[i].split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == args.drop_strap:
                x1, y1, x2, y2 = rect_of(lines[i])
                if largest is None or (x2 - x1) * (y2 - y1) > largest[0]:
                    largest = ((x2 - x1) * (y2 - y1), i)
        if largest is None:
            raise SystemExit(f"break_lef: the first supply pin has no rectangle on {args.drop_strap}")
        print(f"break_lef: removed from {lines[end].split()[1]}: {lines[largest[1]].strip()}")
        del lines[largest[1]]

    # Obstruction past the north edge
    if args.obstruction_past:
        height = float(re.search(r"SIZE \S+ BY (\S+) ;", "\n".join(lines)).group(1))
        start = next(i for i, line in enumerate(lines) if line.strip() == "OBS")
        layer = lines.index(f"    LAYER {args.obstruction_past} ;", start)
        x1, y1, x2, y2 = rect_of(lines[layer + 1])
        lines[layer + 1] = f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {height + 1.0:.3f} ;"

    open(args.lef, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
