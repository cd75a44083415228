import csv
import glob
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import pya


class CompareError(Exception):
    pass


# LAYER NAMES
# The kit's layer properties name the cell layers, the layer map of its
# technology file the layers that the DEF translation writes
def layer_names(platform):
    names = {}
    if not platform or not os.path.isdir(platform):
        return names, "no platform directory, layers are unnamed"
    sources = []
    for path in sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyt"))):
        sources.append(path)
        for entry in ElementTree.parse(path).getroot().iter("layer-map"):
            for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", entry.text or ""):
                names.setdefault((int(layer), int(datatype)), name.strip())
    for path in sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyp"))):
        sources.append(path)
        for entry in ElementTree.parse(path).getroot().iter("properties"):
            source = entry.findtext("source") or ""
            match = re.match(r"\s*(\d+)/(\d+)", source)
            if match:
                name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
                if name:
                    names[int(match.group(1)), int(match.group(2))] = name
    if not names:
        return names, f"no layer map in {platform}/KLayout, layers are unnamed"
    return names, "layer names from " + ", ".join(sources)


# READING
def read_gds(path):
    if not path or not os.path.isfile(path):
        raise CompareError(f"cannot read {path or 'an unnamed file'}: no such file")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise CompareError(f"{path}: {len(tops)} top cells, expected one")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[info.layer, info.datatype] = index
    return {"path": path, "layout": layout, "top": tops[0], "layers": layers,
            "names": {cell.cell_index(): cell.name for cell in layout.each_cell()}}


def placement_key(name, array):
    if array.is_complex():
        return [(name, "c" + str(trans)) for trans in array.each_cplx_trans()]
    if array.is_regular_array():
        return [(name, "t" + str(trans)) for trans in array.each_trans()]
    return [(name, "t" + str(array.trans))]


def placements(side, cell):
    found = Counter()
    names = side["names"]
    for inst in cell.each_inst():
        array = inst.cell_inst
        found.update(placement_key(names[array.cell_index], array))
    return found


def key_trans(key):
    text = key[1]
    if text[0] == "c":
        return pya.ICplxTrans.from_s(text[1:])
    return pya.ICplxTrans(pya.Trans.from_s(text[1:]))


# CHILD CELLS
def cell_digest(side, cell):
    digest = hashlib.sha256()
    for key in sorted(side["layers"]):
        shapes = cell.shapes(side["layers"][key])
        if shapes.is_empty():
            continue
        digest.update(f"layer {key}\n".encode())
        digest.update("\n".join(sorted(str(shape) for shape in shapes.each())).encode())
    for key, count in sorted(placements(side, cell).items()):
        digest.update(f"{key} {count}\n".encode())
    return digest.hexdigest()


def child_digests(side):
    layout = side["layout"]
    top = side["top"].cell_index()
    return {cell.name: cell_digest(side, cell) for cell in layout.each_cell() if cell.cell_index() != top}


def dirty_cells(side, changed):
    """Cells that differ, and every cell above one of them."""
    layout = side["layout"]
    dirty = set(changed)
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if any(side["names"][child] in dirty for child in cell.each_child_cell()):
            dirty.add(cell.name)
    return dirty


# FLAT CONTENT
class CellContent:
    """Flattened shapes and shape counts of child cells, kept per layer."""

    def __init__(self, side):
        self.side = side
        self.regions = {}
        self.counts = {}

    def region(self, name, key):
        if (name, key) not in self.regions:
            layout = self.side["layout"]
            index = self.side["layers"].get(key)
            cell = layout.cell(name) if layout.has_cell(name) else None
            self.regions[name, key] = (pya.Region() if cell is None or index is None
                                       else pya.Region(cell.begin_shapes_rec(index)))
        return self.regions[name, key]

    def count(self, name, key):
        if (name, key) not in self.counts:
            layout = self.side["layout"]
            index = self.side["layers"].get(key)
            total = 0
            if index is not None and layout.has_cell(name):
                cell = layout.cell(name)
                total = cell.shapes(index).size()
                for (child, _), number in placements(self.side, cell).items():
                    total += number * self.count(child, key)
            self.counts[name, key] = total
        return self.counts[name, key]

    def has_layer(self, name, key):
        return self.count(name, key) > 0


def flat_window(side, key, window):
    index = side["layers"].get(key)
    if index is None:
        return pya.Region()
    search = window.extents()
    iterator = pya.RecursiveShapeIterator(side["layout"], side["top"], index, search, True)
    return pya.Region(iterator) & window


def top_texts(shapes):
    return Counter(str(shape.text) for shape in shapes.each(pya.Shapes.STexts))


def odd_shapes(shapes):
    kinds = pya.Shapes.SEdges | pya.Shapes.SEdgePairs | pya.Shapes.SPoints | pya.Shapes.SUserObjects
    return any(True for _ in shapes.each(kinds))


# COMPARISON
def compare(before, after, names):
    start = time.time()
    layout_before, layout_after = before["layout"], after["layout"]
    if before["top"].name != after["top"].name:
        raise CompareError(f"top cells {before['top'].name} and {after['top'].name} differ")
    if abs(layout_before.dbu - layout_after.dbu) > 1e-12:
        raise CompareError(f"database units {layout_before.dbu} and {layout_after.dbu} um differ, no layer compares")
    dbu = layout_before.dbu
    summary = []

    # Child cells by content hash
    digests_before = child_digests(before)
    digests_after = child_digests(after)
    common = sorted(set(digests_before) & set(digests_after))
    changed_cells = [name for name in common if digests_before[name] != digests_after[name]]
    only_before = sorted(set(digests_before) - set(digests_after))
    only_after = sorted(set(digests_after) - set(digests_before))
    summary.append(f"child cells: {len(common)} in both, {len(changed_cells)} of them differ"
                   + (f" ({', '.join(changed_cells)})" if changed_cells else "")
                   + f", {len(only_before)} only before, {len(only_after)} only after")
    for label, cells in (("only before", only_before), ("only after", only_after)):
        if cells:
            summary.append(f"  cells {label}: {', '.join(cells[:12])}{' ...' if len(cells) > 12 else ''}")
    dirty_before = dirty_cells(before, changed_cells)
    dirty_after = dirty_cells(after, changed_cells)

    # Top placements, one key for each member of an array
    placed_before = placements(before, before["top"])
    placed_after = placements(after, after["top"])
    removed = placed_before - placed_after
    added = placed_after - placed_before
    for key in placed_before:
        if key[0] in dirty_before and key not in removed:
            removed[key] = placed_before[key]
    for key in placed_after:
        if key[0] in dirty_after and key not in added:
            added[key] = placed_after[key]
    placed_cells = Counter()
    for key, count in list(removed.items()) + list(added.items()):
        placed_cells[key[0]] += count
    summary.append(f"placements: {sum(placed_before.values())} before, {sum(placed_after.values())} after, "
                   f"{sum(removed.values())} removed or changed, {sum(added.values())} added or changed")
    if placed_cells:
        listing = ", ".join(f"{name} {count}" for name, count in placed_cells.most_common(12))
        summary.append(f"  by cell: {listing}{' ...' if len(placed_cells) > 12 else ''}")
    summary.append(f"cells and placements compared in {time.time() - start:.1f} s")

    content_before = CellContent(before)
    content_after = CellContent(after)
    top_before = Counter()
    for (name, _), count in placed_before.items():
        top_before[name] += count
    top_after = Counter()
    for (name, _), count in placed_after.items():
        top_after[name] += count

    # Layer by layer
    rows = []
    for key in sorted(set(before["layers"]) | set(after["layers"])):
        label = f"{key[0]}/{key[1]}"
        try:
            shapes_before = before["top"].shapes(before["layers"][key]) if key in before["layers"] else pya.Shapes()
            shapes_after = after["top"].shapes(after["layers"][key]) if key in after["layers"] else pya.Shapes()
            if odd_shapes(shapes_before) or odd_shapes(shapes_after):
                raise CompareError("edges, points or user objects on the top cell")
            causes = []

            top_xor = pya.Region(shapes_before) ^ pya.Region(shapes_after)
            if not top_xor.is_empty() or shapes_before.size() != shapes_after.size():
                causes.append("top shapes")
            if top_texts(shapes_before) != top_texts(shapes_after):
                causes.append("top texts")

            window = top_xor.dup()
            placed = False
            for keys, content in ((removed, content_before), (added, content_after)):
                for placement in keys:
                    if content.has_layer(placement[0], key):
                        window.insert(content.region(placement[0], key).transformed(key_trans(placement)))
                        placed = True
            if placed:
                causes.append("placements")
            if any(content_before.has_layer(name, key) or content_after.has_layer(name, key)
                   for name in changed_cells):
                causes.append("cell content")

            xor_area = 0.0
            if not window.is_empty():
                window.merge()
                difference = flat_window(before, key, window) ^ flat_window(after, key, window)
                xor_area = difference.area() * dbu * dbu

            count_before = shapes_before.size() + sum(number * content_before.count(name, key)
                                                      for name, number in top_before.items())
            count_after = shapes_after.size() + sum(number * content_after.count(name, key)
                                                    for name, number in top_after.items())
        except (RuntimeError, CompareError) as error:
            raise CompareError(f"layer {label} cannot be compared: {error}")
        # Shapes that were drawn again where the merged geometry is the same
        # (a via's landing inside a cell pin, say) leave the mask as it was
        if not causes and count_before == count_after:
            verdict = "no"
        elif xor_area > 0.0 or "top texts" in causes:
            verdict = "yes"
        else:
            verdict = "redrawn"
        rows.append({
            "layer": key[0], "datatype": key[1], "name": names.get(key, ""),
            "changed": verdict,
            "xor_area_um2": f"{xor_area:.6f}",
            "shapes_before": count_before, "shapes_after": count_after,
            "top_shapes_before": shapes_before.size(), "top_shapes_after": shapes_after.size(),
            "cause": "; ".join(causes) if causes else ("shape count" if count_before != count_after else ""),
        })
    return rows, summary


# REPORT
def main():
    start = time.time()
    before_path = globals().get("before")
    after_path = globals().get("after")
    report = globals().get("report")
    if not before_path or not after_path or not report:
        raise CompareError("give -rd before=A.gds -rd after=B.gds -rd report=OUT.csv")
    platform = globals().get("platform") or os.environ.get("PLATFORM_DIR") or \
        (os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7") if os.environ.get("FLOW_HOME") else "")
    names, name_source = layer_names(platform)

    before_side = read_gds(before_path)
    after_side = read_gds(after_path)
    print(f"compare_masks: read {before_path} and {after_path} in {time.time() - start:.1f} s")
    rows, summary = compare(before_side, after_side, names)

    columns = ["layer", "datatype", "name", "changed", "xor_area_um2", "shapes_before", "shapes_after",
               "top_shapes_before", "top_shapes_after", "cause"]
    os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
    with open(report, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)

    print(f"compare_masks: {name_source}")
    for line in summary:
        print(line)
    line_format = "{:>5} {:>3}  {:<18} {:<7} {:>14} {:>11} {:>11}  {}"
    print(line_format.format("layer", "dt", "name", "changed", "xor um2", "before", "after", "cause"))
    for row in rows:
        print(line_format.format(row["layer"], row["datatype"], row["name"][:18], row["changed"],
                                 row["xor_area_um2"], row["shapes_before"], row["shapes_after"], row["cause"]))
    changed = [row for row in rows if row["changed"] == "yes"]
    redrawn = [row for row in rows if row["changed"] == "redrawn"]
    if redrawn:
        print("redrawn, same geometry: " + ", ".join(f"{row['layer']}/{row['datatype']} {row['name']}".strip()
                                                  for row in redrawn))
    listing = ", ".join(f"{row['layer']}/{row['datatype']}" + (f" {row['name']}" if row["name"] else "")
                        for row in changed)
    print(f"masks changed: {len(changed)} of {len(rows)} layers" + (f": {listing}" if changed else ""))
    print(f"compare_masks: table in {report}, {time.time() - start:.1f} s")


try:
    main()
except CompareError as error:
    print(f"compare_masks: error: {error}")
    sys.exit(2)
