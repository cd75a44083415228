#!/usr/bin/env python3
import argparse
import re
import sys


def sections(lines):
    """Line ranges of the DEF sections that the splice reads."""
    found = {}
    for number, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS)\s+(\d+)\s*;", line)
        if match:
            found[match.group(1)] = [number, None, int(match.group(2))]
        match = re.match(r"^END\s+(VIAS|NETS|SPECIALNETS|COMPONENTS)\b", line)
        if match:
            found[match.group(1)][1] = number
    for name in ("VIAS", "NETS", "COMPONENTS"):
        if name not in found or found[name][1] is None:
            raise ValueError(f"no complete {name} section")
    return found


def entries(lines, start, end):
    """Entries of a section as (name, lines), in file order."""
    result = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match:
            current = [match.group(1).replace("\\", ""), [line]]
            result.append(current)
        elif current is not None:
            current[1].append(line)
        elif line.strip():
            raise ValueError(f"line outside an entry: {line.rstrip()}")
    for name, body in result:
        if not body[-1].rstrip().endswith(";"):
            raise ValueError(f"entry {name} does not end with a semicolon")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    start = open(arguments.start).read().splitlines(keepends=True)
    routed = open(arguments.routed).read().splitlines(keepends=True)
    changed = [line.strip() for line in open(arguments.nets) if line.strip()]
    start_sections = sections(start)
    routed_sections = sections(routed)

    # SAME CELLS
    # The change moves no cell, so both files must list the same components
    start_components = start[start_sections["COMPONENTS"][0]:start_sections["COMPONENTS"][1]]
    routed_components = routed[routed_sections["COMPONENTS"][0]:routed_sections["COMPONENTS"][1]]
    if start_components != routed_components:
        raise ValueError("the routing session changed the components")

    # CHANGED NETS
    # The routing session held every other net as special wiring, so only
    # the changed nets are taken from it, and the rest of the start DEF
    # stays line for line
    routed_nets = dict(entries(routed, routed_sections["NETS"][0], routed_sections["NETS"][1]))
    missing = [name for name in changed if name not in routed_nets]
    if missing:
        raise ValueError(f"changed nets missing from the routed DEF: {' '.join(missing)}")
    start_entries = entries(start, start_sections["NETS"][0], start_sections["NETS"][1])
    start_names = {name for name, _ in start_entries}
    new_nets = [name for name in changed if name not in start_names]

    net_lines = []
    replaced = 0
    for name, body in start_entries:
        if name in routed_nets and name in changed:
            net_lines.extend(routed_nets[name])
            replaced += 1
        else:
            net_lines.extend(body)
    for name in new_nets:
        net_lines.extend(routed_nets[name])
    net_count = len(start_entries) + len(new_nets)

    # VIAS
    # The router may define vias of its own for the new wires
    start_vias = entries(start, start_sections["VIAS"][0], start_sections["VIAS"][1])
    start_via_names = {name for name, _ in start_vias}
    routed_vias = entries(routed, routed_sections["VIAS"][0], routed_sections["VIAS"][1])
    added_vias = [(name, body) for name, body in routed_vias if name not in start_via_names]
    via_lines = [line for _, body in start_vias for line in body]
    via_lines += [line for _, body in added_vias for line in body]

    # WRITE
    vias_start, vias_end, _ = start_sections["VIAS"]
    nets_start, nets_end, _ = start_sections["NETS"]
    if not vias_end < nets_start:
        raise ValueError("VIAS must come before NETS")
    output = start[:vias_start]
    output.append(f"VIAS {len(start_vias) + len(added_vias)} ;\n")
    output += via_lines
    output += start[vias_end:nets_start]
    output.append(f"NETS {net_count} ;\n")
    output += net_lines
    output += start[nets_end:]
    with open(arguments.output, "w") as stream:
        stream.writelines(output)
    print(f"metal_splice: {replaced} nets rerouted, {len(new_nets)} nets added, "
          f"{len(added_vias)} vias added, {net_count} nets in all")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"metal_splice: {error}", file=sys.stderr)
        sys.exit(1)
