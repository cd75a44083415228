#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
PART_NAME = re.compile(rb"crestone_dpd\w*")
TOLERANCE_UM = 0.0005

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


def read_pin_table(path):
    pins = {}
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        pins[row["port"]] = (row["layer"], tuple(float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um")))
    if not pins:
        sys.exit(f"{path} holds no pins")
    return pins


def read_die(path):
    with open(path) as handle:
        head = handle.read(20000)
    design = re.search(r"^DESIGN (\S+) ;", head, re.M)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", head)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", head)
    if not (design and units and area):
        sys.exit(f"{path}: no DESIGN, UNITS or two-point DIEAREA in its header")
    scale = int(units.group(1))
    return design.group(1), tuple(int(value) / scale for value in area.groups())


# NAMES
# A view may name its own part, and a timing model its library, but nothing
# of another part
def check_names(design, files):
    allowed = {design.encode()} | {f"{design}_{mode}_{corner}".encode() for mode in MODES for corner in CORNERS}
    for path in files:
        found = set()
        with open(path, "rb") as handle:
            tail = b""
            while True:
                chunk = handle.read(1 << 24)
                if not chunk:
                    break
                block = tail + chunk
                cut = max(block.rfind(b"\n"), 0)
                found.update(PART_NAME.findall(block[:cut]))
                tail = block[cut:]
            found.update(PART_NAME.findall(tail))
        foreign = sorted(name.decode() for name in found - allowed)
        if foreign:
            miss(f"{os.path.basename(path)} names {', '.join(foreign)}, not only {design}")
        elif design.encode() not in found:
            miss(f"{os.path.basename(path)} does not name {design}")
        else:
            print(f"read back {os.path.basename(path)}: names {design} and nothing of another part")


# LIBERTY
def check_liberty(design, path, pins):
    text = open(path).read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if cells != [design]:
        miss(f"{os.path.basename(path)} holds cells {cells}, not only {design}")
    names = set(re.findall(r'(?<![\w])pin\s*\(\s*"?([^")\s]+)"?\s*\)', text))
    missing = sorted(set(pins) - names)
    extra = sorted(names - set(pins))
    for name in missing:
        miss(f"{os.path.basename(path)} has no pin {name} of the pin table")
    for name in extra:
        miss(f"{os.path.basename(path)} has pin {name}, which the pin table does not hold")
    if not missing and not extra:
        print(f"read back {os.path.basename(path)}: cell {design}, {len(names)} pins, the same as the pin table")


# ABSTRACT
def check_lef(design, path, pins, die):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}", text, re.M | re.S)
    if not macro:
        miss(f"{os.path.basename(path)} holds no macro {design}")
        return
    body = macro.group(1)
    before = len(misses)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    width, height = die[2] - die[0], die[3] - die[1]
    if not size or abs(float(size.group(1)) - width) > TOLERANCE_UM or abs(float(size.group(2)) - height) > TOLERANCE_UM:
        miss(f"{os.path.basename(path)} size {size.groups() if size else None}, the DEF die is {width:.3f} by {height:.3f} um")
    found = {}
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        name, pin_body = block.groups()
        if re.search(r"USE (POWER|GROUND) ;", pin_body):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin_body)
        if len(shapes) != 1:
            miss(f"{os.path.basename(path)} pin {name} has {len(shapes)} shapes, not one")
            continue
        layer, *box = shapes[0]
        found[name] = (layer, tuple(float(value) for value in box))
    for name, (layer, box) in sorted(pins.items()):
        if name not in found:
            miss(f"{os.path.basename(path)} has no pin {name} of the pin table")
            continue
        found_layer, found_box = found[name]
        if found_layer != layer or any(abs(a - b) > TOLERANCE_UM for a, b in zip(found_box, box)):
            miss(f"{os.path.basename(path)} pin {name} on {found_layer} at {found_box}, the pin table has {layer} at {box}")
    for name in sorted(set(found) - set(pins)):
        miss(f"{os.path.basename(path)} has pin {name}, which the pin table does not hold")
    if len(misses) == before:
        print(f"read back {os.path.basename(path)}: macro {design}, {width:.3f} by {height:.3f} um as the DEF die, "
              f"{len(found)} pins at their pin table places and layers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    pins = read_pin_table(args.pins)
    def_design, die = read_die(args.def_file)
    if def_design != args.design:
        miss(f"{args.def_file} is the layout of {def_design}, not of {args.design}")

    views = {
        "lef": os.path.join(args.views, f"{args.design}.lef"),
        "netlist": os.path.join(args.views, f"{args.design}.v"),
        "spef": os.path.join(args.views, f"{args.design}.spef"),
    }
    for mode in MODES:
        views[f"sdc {mode}"] = os.path.join(args.views, f"{args.design}_{mode}.sdc")
        for corner in CORNERS:
            views[f"liberty {mode} {corner}"] = os.path.join(args.views, f"{args.design}_{mode}_{corner}.lib")
    absent = [path for path in views.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in absent:
        miss(f"missing or empty {path}")
    if absent:
        return 1

    strays = sorted(set(glob.glob(os.path.join(args.views, "*"))) - set(views.values())
                    - {os.path.join(args.views, name) for name in ("logs", "readback.txt", f"{args.design}.gds")})
    for path in strays:
        miss(f"{path} is no view of {args.design}")

    check_names(args.design, list(views.values()))
    for key, path in views.items():
        if key.startswith("liberty"):
            check_liberty(args.design, path, pins)
    check_lef(args.design, views["lef"], pins, die)

    if misses:
        print(f"check_views: {len(misses)} misses")
        return 1
    print(f"check_views: views of {args.design} name only it, pins as {os.path.basename(args.pins)}, outline as the DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
