import argparse
import re
import sys

# Commands of the SDC format (2.1) and the few Tcl words that write_sdc uses
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "create_voltage_area", "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_hierarchy_separator", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition", "set_level_shifter_strategy",
    "set_level_shifter_threshold", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area",
    "set_max_capacitance", "set_max_delay", "set_max_dynamic_power", "set_max_fanout", "set_max_leakage_power",
    "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay", "set_min_porosity",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions", "set_output_delay",
    "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate",
    "set_units", "set_voltage", "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group", "sdc_version", "set", "list", "expr",
}

# An absolute or home path, a variable of the environment, or a file that a
# script would load. Hierarchical names such as u_a/u_b/Y never start with a
# slash after a blank, brace, bracket or quote.
PATH_PATTERNS = [
    (re.compile(r"(?:^|[\s{\[\"'])(/[\w.+-]+/[\w./+-]*)"), "an absolute path"),
    (re.compile(r"(?:^|[\s{\[\"'])(~[\w.-]*/\S*)"), "a home path"),
    (re.compile(r"(\$(?:::)?env\(\w+\)|\$\{?(?:FLOW_HOME|PDK_ROOT|HOME|PLATFORM_DIR)\b)"), "a variable of the environment"),
    (re.compile(r"(\S+\.(?:tcl|sdc|lib|lef|v|gz|db|odb)\b)(?!\})"), "a file name"),
]


def logical_lines(text):
    """Lines joined at a trailing backslash, with their first line number."""
    start, parts = None, []
    for number, line in enumerate(text.splitlines(), 1):
        if start is None:
            start = number
        if line.endswith("\\") and not line.endswith("\\\\"):
            parts.append(line[:-1])
            continue
        parts.append(line)
        yield start, " ".join(parts)
        start, parts = None, []
    if parts:
        yield start, " ".join(parts)


def unbraced(line):
    """The line with the text inside braces taken out, as Tcl substitutes none there."""
    while True:
        shorter = re.sub(r"\{[^{}]*\}", "{}", line)
        if shorter == line:
            return line
        line = shorter


def check(path):
    misses = []
    with open(path) as stream:
        text = stream.read()
    for number, line in logical_lines(text):
        stripped = line.strip()
        if not stripped:
            continue
        comment = stripped.startswith("#")
        if not comment:
            words = [stripped.split()[0]] + re.findall(r"\[\s*([A-Za-z_:][\w:]*)", unbraced(stripped))
            for word in words:
                if word in ("source", "read_sdc", "package", "load", "exec", "open", "namespace", "proc"):
                    misses.append(f"{path}:{number}: runs {word}, so the file does not stand alone")
                elif word not in SDC_COMMANDS:
                    misses.append(f"{path}:{number}: calls {word}, which is no SDC command")
        named = set()
        for pattern, kind in PATH_PATTERNS:
            if kind == "a file name" and comment:
                continue
            for match in pattern.finditer(stripped):
                if match.group(1) not in named:
                    named.add(match.group(1))
                    misses.append(f"{path}:{number}: names {kind}, {match.group(1)}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()
    misses = []
    for path in args.sdc:
        found = check(path)
        misses += found
        print(f"{path}: {'stands alone' if not found else f'{len(found)} misses'}")
    for miss in misses:
        print(f"MISS {miss}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
