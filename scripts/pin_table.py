#!/usr/bin/env python3
import argparse
import math
import re
import sys

PIN = re.compile(r"- (\S+) \+ NET \S+(?P<special> \+ SPECIAL)?.*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                 r"\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;", re.S)
HEADER = "port,layer,x0_um,y0_um,x1_um,y1_um"
TRACKS = re.compile(r"^\s*make_tracks\s+(\S+)\s+-x_offset\s+([\d.]+)\s+-x_pitch\s+([\d.]+)"
                    r"\s+-y_offset\s+([\d.]+)\s+-y_pitch\s+([\d.]+)", re.M)
SIDES = ("west", "south", "east", "north")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    section = text[text.index("\nPINS "):text.index("END PINS")]
    declared = int(re.search(r"PINS (\d+) ;", section).group(1))

    rows = []
    for block in section.split("\n    - ")[1:]:
        block = "- " + block
        if "+ SPECIAL" in block.split("\n")[0]:
            continue
        match = PIN.search(block)
        if not match:
            sys.exit(f"unparsed pin: {block.splitlines()[0]}")
        name, _, layer, x0, y0, x1, y1, x, y, orient = match.groups()
        if orient != "N":
            sys.exit(f"pin {name} is placed {orient}, only N is read")
        x, y = int(x), int(y)
        box = [(x + int(x0)) / units, (y + int(y0)) / units, (x + int(x1)) / units, (y + int(y1)) / units]
        rows.append((name, layer, *box))

    special = section.count("+ SPECIAL")
    if len(rows) + special != declared:
        sys.exit(f"read {len(rows)} signal and {special} supply pins of the {declared} declared")
    return rows


def read_table(path):
    rows = []
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if line.startswith("#") or line == HEADER:
            continue
        fields = line.split(",")
        try:
            if len(fields) != 6:
                raise ValueError
            rows.append((fields[0], fields[1], *(float(value) for value in fields[2:])))
        except ValueError:
            sys.exit(f"{path} line {number}: unparsed '{line}'")
    if not rows:
        sys.exit(f"{path} holds no pins")
    return rows


def read_tracks(path):
    tracks = {}
    for layer, x_offset, x_pitch, y_offset, y_pitch in TRACKS.findall(open(path).read()):
        tracks.setdefault(layer, (float(x_offset), float(x_pitch), float(y_offset), float(y_pitch)))
    return tracks


def side_of(box, width, height):
    x0, y0, x1, y1 = box
    touched = [side for side, touches in zip(SIDES, (x0 == 0, y0 == 0, x1 == width, y1 == height)) if touches]
    return touched[0] if len(touched) == 1 else None


def spread(pins, length, window, track, min_gap, group_gap):
    """Pin centres along one side of the new die, in the order of the old.

    pins holds (name, old centre) in order along the side, length the old and
    the new side length, window the stretch that the centres may use and
    track the grid (offset, pitch) that they snap to.
    """
    old_length, new_length = length
    low, high = window
    offset, pitch = track

    def snap(value, rounding=round):
        return offset + rounding(round((value - offset) / pitch, 6)) * pitch

    def steps(value):
        return round(value / pitch) * pitch

    # Groups are runs of pins closer than group_gap
    groups = [[pins[0]]]
    for previous, pin in zip(pins, pins[1:]):
        if pin[1] - previous[1] > group_gap:
            groups.append([])
        groups[-1].append(pin)

    # A group keeps its 1.x spacing where the window allows; where it does
    # not, its gaps above the smallest shrink in proportion
    first, last = snap(low, math.ceil), snap(high, math.floor)
    placed = []
    for group in groups:
        offsets = [steps(centre - group[0][1]) for _, centre in group]
        if offsets[-1] > last - first:
            least = [index * min_gap for index in range(len(group))]
            if least[-1] > last - first:
                sys.exit(f"{len(group)} pins from {group[0][0]} do not fit {low:.3f} to {high:.3f} um")
            scale = (last - first - least[-1]) / (offsets[-1] - least[-1])
            offsets = [steps(floor + (value - floor) * scale) for floor, value in zip(least, offsets)]
        centre = (group[0][1] + group[-1][1]) / 2 * new_length / old_length
        placed.append([centre - offsets[-1] / 2, offsets, group])

    # Into the window and apart by group_gap, from the low end and then back
    # from the high one
    for index, entry in enumerate(placed):
        floor = first if index == 0 else placed[index - 1][0] + placed[index - 1][1][-1] + group_gap
        entry[0] = max(entry[0], floor)
    for index in reversed(range(len(placed))):
        ceiling = last if index == len(placed) - 1 else placed[index + 1][0] - group_gap
        placed[index][0] = min(placed[index][0], ceiling - placed[index][1][-1])

    centres = []
    for start, offsets, group in placed:
        start = min(max(snap(start), first), snap(last - offsets[-1], math.floor))
        centres += [(name, start + value) for (name, _), value in zip(group, offsets)]
    if centres[0][1] < first - 1e-6 or centres[-1][1] > last + 1e-6:
        sys.exit(f"the pins do not fit {low:.3f} to {high:.3f} um")
    return centres


def derive(rows, die, windows, tracks, group_gap):
    old_width = max(row[4] for row in rows)
    old_height = max(row[5] for row in rows)
    width, height = die

    by_side = {side: [] for side in SIDES}
    for name, layer, *box in rows:
        side = side_of(box, old_width, old_height)
        if side is None:
            sys.exit(f"pin {name} does not touch one edge of the {old_width:.3f} x {old_height:.3f} um die")
        across = side in ("north", "south")
        centre = (box[0] + box[2]) / 2 if across else (box[1] + box[3]) / 2
        by_side[side].append((centre, name, layer, box))

    derived = []
    for side, pins in by_side.items():
        if not pins:
            sys.exit(f"no pin on the {side} side, so the old die is unknown")
        pins.sort()
        across = side in ("north", "south")
        layers = {layer for _, _, layer, _ in pins}
        if len(layers) != 1 or next(iter(layers)) not in tracks:
            sys.exit(f"the {side} pins use {sorted(layers)}, one layer of the track file expected")
        layer = next(iter(layers))
        x_offset, x_pitch, y_offset, y_pitch = tracks[layer]
        track = (x_offset, x_pitch) if across else (y_offset, y_pitch)

        old_length, new_length = (old_width, width) if across else (old_height, height)
        half = (pins[0][3][2] - pins[0][3][0]) / 2 if across else (pins[0][3][3] - pins[0][3][1]) / 2
        low, high = windows.get(side, (0.0, new_length))
        min_gap = min(b[0] - a[0] for a, b in zip(pins, pins[1:])) if len(pins) > 1 else 0.0
        centres = spread([(name, centre) for centre, name, _, _ in pins], (old_length, new_length),
                         (low + half, high - half), track, min_gap, group_gap)

        for (centre, name, layer, box), (_, new) in zip(pins, centres):
            depth = box[3] - box[1] if across else box[2] - box[0]
            if side == "south":
                edges = [new - half, 0.0, new + half, depth]
            elif side == "north":
                edges = [new - half, height - depth, new + half, height]
            elif side == "west":
                edges = [0.0, new - half, depth, new + half]
            else:
                edges = [width - depth, new - half, width, new + half]
            derived.append((name, layer, *edges))

        # Same order, the smallest 1.x spacing at least, on the die
        news = [new for _, new in centres]
        if any(b - a < min_gap - 1e-6 for a, b in zip(news, news[1:])) or news[0] - half < -1e-9 or news[-1] + half > new_length + 1e-9:
            sys.exit(f"the {side} pins lost their order or spacing")
    return derived


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", help="DEF whose pins make the table")
    parser.add_argument("--source", help="release and commit of the DEF, for the note")
    parser.add_argument("--table", help="table of another die to derive this one from")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die of the derived table, um")
    parser.add_argument("--window", nargs=3, action="append", default=[], metavar=("SIDE", "LOW", "HIGH"),
                        help="stretch of a side that its pins keep to, um from the west or south corner")
    parser.add_argument("--tracks", help="track file of the kit")
    parser.add_argument("--group-gap", type=float, default=4.0, help="um between pins that starts a new group")
    args = parser.parse_args()

    if args.table:
        if args.def_file or not args.die or not args.tracks:
            parser.error("--table takes --die and --tracks and no DEF")
        windows = {}
        for side, low, high in args.window:
            if side not in SIDES:
                parser.error(f"--window side {side}, one of {', '.join(SIDES)} expected")
            windows[side] = (float(low), float(high))
        rows = derive(read_table(args.table), args.die, windows, read_tracks(args.tracks), args.group_gap)
        limits = "".join(f", {side} pins within {low:.3f} to {high:.3f} um" for side, (low, high) in windows.items())
        note = (f"from {args.table} for the die of {args.die[0]:.3f} x {args.die[1]:.3f} um{limits};"
                f" every pin keeps its side, layer and order, every group its spacing where it fits")
    else:
        if not args.def_file or not args.source:
            parser.error("a DEF and --source, or --table")
        rows = read_def(args.def_file)
        note = f"from {args.source}"

    print(f"# generated by scripts/pin_table.py {note}; rebuild with it, do not edit")
    print(HEADER)
    for name, layer, *box in sorted(rows):
        print(",".join([name, layer] + [f"{value:.3f}" for value in box]))


if __name__ == "__main__":
    main()
