import argparse
import re
import sys

CHAIN_COUNT = 16
MAX_DEPTH = 24

# Cells that a chain may pass on its way: scan flops enter at SI and leave
# at QN (inverted), lockup latches pass D to Q, buffers and inverters A to Y
STAGE_INPUTS = {"SDF": "SI", "DLL": "D"}
STAGE_OUTPUTS = {"SDF": ("QN", 1), "DLL": ("Q", 0)}
REPEATERS = {"BUF": 0, "HB": 0, "INV": 1, "CKINV": 1}

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*$")


class ChainError(Exception):
    pass


def family(master, table):
    for prefix in sorted(table, key=len, reverse=True):
        if master.startswith(prefix):
            return prefix
    return None


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    body = re.search(r"^\s*module\s+\w+\s*\(.*?\);(.*)^\s*endmodule", text, re.S | re.M)
    if not body:
        raise ChainError(f"{path}: no module")
    instances = {}
    loads = {}
    aliases = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            target, source = (name.strip() for name in assign.groups())
            aliases.setdefault(source, []).append(target)
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise ChainError(f"{path}: unparsed statement '{statement[:80]}'")
        master, name, connections = match.groups()
        pins = {pin: (net or "").strip() for pin, net in CONNECTION.findall(connections)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if net:
                loads.setdefault(net, []).append((name, pin))
    return instances, loads, aliases


def next_stage(net, instances, loads, aliases):
    # Breadth-first through repeaters from one net to the next scan stage or
    # scan output; exactly one must be found
    found = []
    frontier = [(net, 0)]
    seen = set()
    for _ in range(MAX_DEPTH):
        following = []
        for current, parity in frontier:
            if (current, parity) in seen:
                continue
            seen.add((current, parity))
            # A cell may drive the port's own net, with no assign to it
            if current.startswith("scan_out["):
                found.append(("port", current, parity))
            for port in aliases.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, parity))
            for name, pin in loads.get(current, []):
                master = instances[name][0]
                stage = family(master, STAGE_INPUTS)
                if stage and pin == STAGE_INPUTS[stage]:
                    found.append(("stage", name, parity))
                    continue
                repeater = family(master, REPEATERS)
                if repeater and pin == "A":
                    output = instances[name][1].get("Y")
                    if output:
                        following.append((output, parity ^ REPEATERS[repeater]))
        frontier = following
        if not frontier:
            break
    unique = sorted(set(found))
    if len(unique) != 1:
        raise ChainError(f"net {net} reaches {len(unique)} scan stages or outputs: {unique[:4]}")
    return unique[0]


def trace(path):
    instances, loads, aliases = read_netlist(path)
    chains = []
    for index in range(CHAIN_COUNT):
        net = f"scan_in[{index}]"
        parity = 0
        flops = []
        latches = 0
        while True:
            kind, name, step_parity = next_stage(net, instances, loads, aliases)
            parity ^= step_parity
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise ChainError(f"chain {index} ends at {name}")
                break
            master, pins = instances[name]
            stage = family(master, STAGE_OUTPUTS)
            pin, inverts = STAGE_OUTPUTS[stage]
            parity ^= inverts
            if stage == "SDF":
                flops.append((name, parity))
            else:
                latches += 1
            net = pins.get(pin)
            if not net:
                raise ChainError(f"chain {index}: {name} has no {pin} net")
            if len(flops) > len(instances):
                raise ChainError(f"chain {index} loops")
        chains.append({"flops": flops, "inversion": parity, "latches": latches})
    return chains, instances


def write_chains(chains, path):
    with open(path, "w") as stream:
        for index, chain in enumerate(chains):
            stream.write(f"chain {index} {len(chain['flops'])} {chain['inversion']} {chain['latches']}\n")
        for index, chain in enumerate(chains):
            for position, (name, parity) in enumerate(chain["flops"]):
                stream.write(f"flop {index} {position} {parity} {name}\n")


def read_chains(path):
    chains = [None] * CHAIN_COUNT
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "chain":
                chains[int(fields[1])] = {"length": int(fields[2]), "inversion": int(fields[3]), "flops": []}
            elif fields[0] == "flop":
                chains[int(fields[1])]["flops"].append((fields[4], int(fields[3])))
            else:
                raise ChainError(f"{path}: unparsed line '{line.strip()}'")
    if None in chains:
        raise ChainError(f"{path}: fewer than {CHAIN_COUNT} chains")
    return chains


def write_bench_files(chains, lengths_path, checks_path):
    # The lengths go to the testbench as data and the stage checks as an
    # include, since a hierarchical name can only be written in the source
    with open(lengths_path, "w") as stream:
        for chain in chains:
            stream.write(f"{len(chain['flops'])} {chain['inversion']}\n")
    with open(checks_path, "w") as stream:
        for index, chain in enumerate(chains):
            for position, (name, parity) in enumerate(chain["flops"]):
                reference = name + " " if name.startswith("\\") else name
                stream.write(f"check_stage({index}, {position}, 1'b{parity}, dut.{reference}.QN);\n")


def perturb(netlist, case, chains, output):
    # Each line of the case edits the SI connection of chain stages:
    # "swap CHAIN A B" exchanges two stages' SI nets, "tie CHAIN A" ties one low
    with open(netlist) as stream:
        text = stream.read()
    edits = {}
    with open(case) as stream:
        for line in stream:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            chain = chains[int(fields[1])]["flops"]
            if fields[0] == "swap":
                first, second = (chain[int(value)][0] for value in fields[2:4])
                edits[first] = second
                edits[second] = first
            elif fields[0] == "tie":
                edits[chain[int(fields[2])][0]] = None
            else:
                raise ChainError(f"{case}: unparsed line '{line.strip()}'")
    nets = {}
    for name in edits:
        match = re.search(re.escape(name) + r"\s*\([^;]*?\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", text)
        if not match:
            raise ChainError(f"{netlist}: no SI pin on {name}")
        nets[name] = match.group(1).strip()
    for name, partner in edits.items():
        new_net = "1'b0" if partner is None else nets[partner]
        pattern = re.compile(r"(" + re.escape(name) + r"\s*\([^;]*?\.SI\()\s*(\\\S+\s|[^()\s]+)\s*(\))")
        text, count = pattern.subn(lambda match: match.group(1) + new_net + (" " if new_net.startswith("\\") else "") + match.group(3), text, count=1)
        if count != 1:
            raise ChainError(f"{netlist}: SI of {name} not rewritten")
    with open(output, "w") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trace", help="trace the chains of a netlist")
    command.add_argument("netlist")
    command.add_argument("--chains", required=True, help="chain file to write")
    command = commands.add_parser("bench", help="write the testbench files from a chain file")
    command.add_argument("chains")
    command.add_argument("--lengths", required=True)
    command.add_argument("--checks", required=True)
    command = commands.add_parser("perturb", help="write a netlist with the chain edits of a case file")
    command.add_argument("netlist")
    command.add_argument("case")
    command.add_argument("--chains", required=True)
    command.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if arguments.command == "trace":
        chains, _ = trace(arguments.netlist)
        write_chains(chains, arguments.chains)
        lengths = [len(chain["flops"]) for chain in chains]
        print(f"scan chains: {len(chains)} of {lengths} flops, "
              f"{sum(chain['latches'] for chain in chains)} lockup latches, "
              f"inversions {[chain['inversion'] for chain in chains]}")
    elif arguments.command == "bench":
        write_bench_files(read_chains(arguments.chains), arguments.lengths, arguments.checks)
    else:
        perturb(arguments.netlist, arguments.case, read_chains(arguments.chains), arguments.output)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ChainError, OSError, ValueError, IndexError) as error:
        print(f"scan_chains: error: {error}", file=sys.stderr)
        sys.exit(2)
