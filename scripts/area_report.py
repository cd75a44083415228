import argparse
import collections
import csv
import re
import sys

from cell_report import ReportError, read_lefs

FUNCTIONS = ["registers", "hold_muxes", "qn_inverters", "arithmetic", "selection", "logic",
             "clock_gates", "buffers", "ties", "physical"]

# Cell kinds by master name, first match wins
KINDS = [
    (re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)"), "registers"),
    (re.compile(r"^ICG"), "clock_gates"),
    (re.compile(r"^(BUF|HB)"), "buffers"),
    (re.compile(r"^TIE"), "ties"),
    (re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)"), "physical"),
    (re.compile(r"^(FA|HA|MAJ|XOR|XNOR)"), "arithmetic"),
    (re.compile(r"^(AO|OA|A2O|O2A)"), "selection"),
]

REGISTER_OUTPUTS = {"Q", "QN"}
REGISTER_DATA = "D"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def unit_of(name):
    name = name.lstrip("\\")
    if "/" not in name:
        return None
    return name.split("/", 1)[0]


def kind_of(master, blocks):
    if master in blocks:
        return "macros"
    for pattern, kind in KINDS:
        if pattern.match(master):
            return kind
    return "logic"


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise ReportError(f"{path}: {len(modules)} modules, expected one flat module")
    body = text.split(";", 1)[1]
    instances = []
    for master, name, pins in INSTANCE.findall(body):
        if master in ("wire", "input", "output", "inout", "assign", "module", "endmodule"):
            continue
        instances.append((master, name, dict(CONNECTION.findall(pins))))
    if not instances:
        raise ReportError(f"{path}: no instances read")
    return instances


def classify(instances, masters, output_pins):
    blocks = {name for name, (area, cls) in masters.items() if cls.startswith("BLOCK")}
    kinds = {}
    driver = {}
    readers = collections.defaultdict(list)
    for master, name, pins in instances:
        if master not in masters:
            raise ReportError(f"{name}: master {master} not in the LEF files")
        kinds[name] = kind_of(master, blocks)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in output_pins.get(master, ()):
                driver[net] = name
            else:
                readers[net].append(name)

    registers = {name: pins for master, name, pins in instances
                 if kinds[name] == "registers" and REGISTER_DATA in pins}
    register_nets = {}
    for name, pins in registers.items():
        for pin in REGISTER_OUTPUTS:
            if pins.get(pin):
                register_nets[pins[pin]] = name
    pins_of = {name: pins for master, name, pins in instances}

    # Inverters right behind a register's QN
    inverted = {}
    for master, name, pins in instances:
        if kinds[name] == "logic" and master.startswith("INV") and pins.get("A") in register_nets:
            kinds[name] = "qn_inverters"
            inverted[pins["Y"]] = register_nets[pins["A"]]

    # A cell on a register's D that reads the register back holds its value
    for name, pins in registers.items():
        cell = driver.get(pins[REGISTER_DATA])
        if cell is None or kinds.get(cell) not in ("selection", "logic"):
            continue
        inputs = {net for pin, net in pins_of[cell].items() if pin not in output_pins.get(master_of(instances, cell), ())}
        if any(register_nets.get(net) == name or inverted.get(net) == name for net in inputs):
            kinds[cell] = "hold_muxes"
    return kinds, driver, registers


_masters_by_name = {}


def master_of(instances, name):
    if not _masters_by_name:
        _masters_by_name.update({instance: master for master, instance, pins in instances})
    return _masters_by_name[name]


def assign_units(instances, kinds, driver, registers):
    # Named cells keep their unit; the rest go to the unit of the nearest
    # register or named cell that they feed, searched back from each D pin
    units = {}
    pins_of = {name: pins for master, name, pins in instances}
    output_nets = collections.defaultdict(set)
    for net, name in driver.items():
        output_nets[name].add(net)
    frontier = []
    for master, name, pins in instances:
        unit = unit_of(name)
        if unit is not None:
            units[name] = unit
            frontier.append(name)
    while frontier:
        following = []
        for name in frontier:
            outputs = output_nets.get(name, set())
            for pin, net in pins_of[name].items():
                if net in outputs:
                    continue
                source = driver.get(net)
                if source is None or source in units:
                    continue
                units[source] = units[name]
                following.append(source)
        frontier = following
    for master, name, pins in instances:
        units.setdefault(name, "top")
    return units


def read_output_pins(paths):
    output_pins = collections.defaultdict(set)
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    output_pins[name].add(pin.group(1))
    return output_pins


HEADINGS = {"registers": "Registers", "hold_muxes": "Hold muxes", "qn_inverters": "QN inverters",
            "arithmetic": "Arithmetic", "selection": "Selection", "logic": "Other logic",
            "clock_gates": "Clock gates", "buffers": "Buffers", "ties": "Ties"}


def write_table(path, counts, areas, columns):
    order = sorted(counts, key=lambda unit: -sum(areas[unit].values()))
    total = sum(areas.values(), collections.Counter())
    number = sum(counts.values(), collections.Counter())
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Unit"]
    lines += [f"     - {HEADINGS[kind]}" for kind in columns] + ["     - Total"]
    for unit in order + ["all"]:
        count = number if unit == "all" else counts[unit]
        area = total if unit == "all" else areas[unit]
        lines.append(f"   * - {unit}")
        for kind in columns:
            lines.append(f"     - {area[kind]:.1f} ({count[kind]})" if count[kind] else "     - ")
        lines.append(f"     - {sum(area.values()):.1f}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True, help="CSV by unit and function")
    parser.add_argument("--table", help="the same as a reStructuredText list-table, area in um2")
    args = parser.parse_args()

    try:
        masters, _ = read_lefs(args.lef)
        output_pins = read_output_pins(args.lef)
        instances = read_netlist(args.netlist)
        kinds, driver, registers = classify(instances, masters, output_pins)
        units = assign_units(instances, kinds, driver, registers)
    except (OSError, ReportError) as error:
        print(f"MISS {error}")
        return 1

    counts = collections.defaultdict(lambda: collections.Counter())
    areas = collections.defaultdict(lambda: collections.Counter())
    for master, name, pins in instances:
        kind = kinds[name]
        if kind in ("macros", "physical"):
            continue
        counts[units[name]][kind] += 1
        areas[units[name]][kind] += masters[master][0]

    columns = [kind for kind in FUNCTIONS if kind != "physical"]
    total_area = sum(sum(area.values()) for area in areas.values())
    with open(args.report, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["unit"] + [f"{kind}_count" for kind in columns] + [f"{kind}_um2" for kind in columns] + ["total_um2"])
        order = sorted(counts, key=lambda unit: -sum(areas[unit].values()))
        for unit in order + ["all"]:
            if unit == "all":
                count = sum(counts.values(), collections.Counter())
                area = sum(areas.values(), collections.Counter())
            else:
                count, area = counts[unit], areas[unit]
            writer.writerow([unit] + [count[kind] for kind in columns] +
                            [f"{area[kind]:.1f}" for kind in columns] + [f"{sum(area.values()):.1f}"])
    if args.table:
        write_table(args.table, counts, areas, columns)
    everything = sum(areas.values(), collections.Counter())
    number = sum(counts.values(), collections.Counter())
    print(f"standard cells {total_area:.1f} um2 in {sum(number.values())} cells")
    for kind in columns:
        print(f"  {kind:13s} {number[kind]:7d} {everything[kind]:9.1f} um2 {100 * everything[kind] / total_area:5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
