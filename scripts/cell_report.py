import argparse
import csv
import os
import re
import sys

SLVT_LIMIT = 25.0
TARGET_UTILIZATION = 66.0
UTILIZATION_TOLERANCE = 1.0  # percentage points
TARGET_RATIO = 1.5
RATIO_TOLERANCE = 1.0  # percent of the ratio

# Fill and decap are spacers in the kit's LEF, the taps are well taps
SKIPPED_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "ENDCAP PRE", "ENDCAP POST"}

# Spare cells are named spare_NN_<kind>_<k> by the flow, with one tie cell
# spare_NN_tie an island; they are counted apart from the design's cells,
# except those that the connection list of a metal-only change (SPARE_USED)
# puts to use, which are logic of the design
SPARE_NAME = re.compile(r"^spare_\d+_")
LIST_HEADER = ["instance", "pin", "net", "function"]
SPARE_SHARE = (0.5, 2.0)  # percent of the standard-cell area, the specification's budget


class ReportError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise ReportError(f"{path}: macro {name} has no SIZE or CLASS")
            masters[name] = (float(size.group(1)) * float(size.group(2)), " ".join(kind.group(1).split()))
        for match in re.finditer(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    if not masters:
        raise ReportError("no macros in the LEF files")
    return masters, sites


def read_used_spares(path):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or [field.strip() for field in rows[0]] != LIST_HEADER:
        raise ReportError(f"{path}: header {rows[0] if rows else 'missing'}, expected {','.join(LIST_HEADER)}")
    used = set()
    connections = 0
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) < len(LIST_HEADER) or not all(field.strip() for field in row[:3]):
            raise ReportError(f"{path} line {number}: unparsed '{','.join(row)}'")
        connections += 1
        if row[0].startswith("spare_"):
            used.add(row[0].strip())
    if connections == 0:
        raise ReportError(f"{path} lists no connections")
    return used


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise ReportError(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())

    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
        _, site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x) / dbu, int(y) / dbu, int(count_x), int(count_y),
                     int(step_x or 0) / dbu, int(step_y or 0) / dbu))
    if not rows:
        raise ReportError(f"{path}: no ROW statements")

    components = []
    for statement in section.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if len(tokens) < 3 or tokens[0] != "-":
            raise ReportError(f"{path}: unparsed component '{' '.join(tokens[:6])}'")
        components.append((tokens[1], tokens[2]))
    if len(components) != int(section.group(1)):
        raise ReportError(f"{path}: {len(components)} components, the header says {section.group(1)}")
    return {"die": (x1 - x0, y1 - y0), "rows": rows, "components": components}


def core_area(design, sites):
    xs, ys = [], []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise ReportError(f"site {site} is in no LEF")
        width, height = sites[site]
        span_x = width if count_x == 1 else (count_x - 1) * step_x + width
        span_y = height if count_y == 1 else (count_y - 1) * step_y + height
        xs += [x, x + span_x]
        ys += [y, y + span_y]
    return (max(xs) - min(xs)) * (max(ys) - min(ys))


def classify(design, masters, spares=None, used=frozenset()):
    cells, slvt, cell_area, macro_area = 0, 0, 0.0, 0.0
    for name, master in design["components"]:
        if master not in masters:
            raise ReportError(f"component {name} has the master {master}, which is in no LEF")
        area, kind = masters[master]
        plain_name = name.replace("\\", "")
        if kind.startswith("BLOCK"):
            macro_area += area
        elif kind in SKIPPED_CLASSES:
            continue
        elif spares is not None and SPARE_NAME.match(plain_name) and plain_name not in used:
            spares.append((name, master, area))
        else:
            cells += 1
            cell_area += area
            slvt += master.endswith("_SL")
    return cells, slvt, cell_area, macro_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True, help="CSV table to write")
    arguments = parser.parse_args()

    masters, sites = read_lefs(arguments.lef)
    floorplan = read_def(arguments.floorplan)
    final = read_def(arguments.final)
    used_list = os.environ.get("SPARE_USED", "")
    used = read_used_spares(used_list) if used_list else set()
    missing = used - {name.replace("\\", "") for name, _ in final["components"]}
    if missing:
        raise ReportError(f"{used_list} uses {len(missing)} spares that {arguments.final} lacks: "
                          f"{', '.join(sorted(missing))}")

    # START UTILIZATION
    # Standard cells of the scan netlist and macros over the core, as the
    # floorplan is sized
    cells, _, cell_area, macro_area = classify(floorplan, masters)
    core = core_area(floorplan, sites)
    utilization = 100.0 * (cell_area + macro_area) / core

    # SLVT SHARE
    # Over the design's cells; the spares are all RVT and would dilute it
    spares = []
    final_cells, slvt, final_area, _ = classify(final, masters, spares, used)
    if final_cells == 0:
        raise ReportError(f"{arguments.final} has no standard cells")
    slvt_share = 100.0 * slvt / final_cells

    # SPARE CELLS
    spare_area = sum(area for _, _, area in spares)
    spare_share = 100.0 * spare_area / (final_area + spare_area)
    spare_slvt = sum(master.endswith("_SL") for _, master, _ in spares)

    # OUTLINE
    width, height = final["die"]
    ratio = width / height
    ratio_error = 100.0 * (ratio / TARGET_RATIO - 1.0)

    rows = [
        ("SLVT share of cells", f"{slvt_share:.2f}%", f"{slvt} of {final_cells} cells",
         f"at most {SLVT_LIMIT:.0f}%", slvt_share <= SLVT_LIMIT),
        ("Start utilization", f"{utilization:.2f}%",
         f"{cell_area:.1f} um2 of {cells} cells and {macro_area:.1f} um2 of macros over {core:.1f} um2 of core",
         f"{TARGET_UTILIZATION:.0f}% +- {UTILIZATION_TOLERANCE:.0f}",
         abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE),
        ("Outline ratio", f"{ratio:.4f}", f"die {width:.3f} x {height:.3f} um, {ratio_error:+.2f}% from 3:2",
         f"1.5 +- {RATIO_TOLERANCE:.0f}%", abs(ratio_error) <= RATIO_TOLERANCE),
    ]
    if used:
        spare_detail = (f"{len(spares)} free spares of {spare_area:.1f} um2 beside {final_cells} design cells of"
                        f" {final_area:.1f} um2 with {len(used)} used spares among them, {spare_slvt} SLVT")
    else:
        spare_detail = (f"{len(spares)} spares of {spare_area:.1f} um2 beside {final_cells} design cells of"
                        f" {final_area:.1f} um2, {spare_slvt} SLVT")
    rows.append(("Spare cells", f"{spare_share:.2f}%", spare_detail,
                 f"{SPARE_SHARE[0]}% to {SPARE_SHARE[1]}% of standard-cell area",
                 SPARE_SHARE[0] <= spare_share <= SPARE_SHARE[1]))
    if floorplan["die"] != final["die"]:
        rows.append(("Outline kept", "no", f"floorplan die {floorplan['die'][0]:.3f} x {floorplan['die'][1]:.3f} um",
                     "same as floorplan", False))

    misses = 0
    with open(arguments.report, "w") as stream:
        stream.write("figure,value,detail,limit,verdict\n")
        for figure, value, detail, limit, passed in rows:
            verdict = "pass" if passed else "fail"
            stream.write(f"{figure},{value},{detail},{limit},{verdict}\n")
            print(f"{'ok  ' if passed else 'MISS'} {figure}: {value} ({detail}; limit {limit})")
            misses += not passed
    print(f"cell_report: {misses} misses, final standard-cell area {final_area:.1f} um2"
          f" and {spare_area:.1f} um2 of {'free ' if used else ''}spares, table in {arguments.report}")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError, ValueError) as error:
        print(f"cell_report: error: {error}", file=sys.stderr)
        sys.exit(2)
