import argparse
import fnmatch
import io
import json
import re
import shlex
import shutil
import subprocess
import sys
import tarfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CLASSES = ("open", "load", "inferred")
KINDS = ("gated", "open", "reference", "netlist")
GATE_CELL = re.compile(r"\bICG\w*_ASAP7_75t_\w+")
GATE_INSTANCE = re.compile(r"^\s*dpd_clock_gate\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.M)
NETLIST_GATE = re.compile(r"^\s*(ICG\w*_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(\s*$")

# Instance of the kit cell inside dpd_clock_gate
WRAPPED_CELL = "u_cell"

LOG_LINES = {
    "gate": re.compile(r"^gating: gate (\S+)$"),
    "forced": re.compile(r"^gating: gate (\S+) forced open$"),
    "closed": re.compile(r"^gating: gate (\S+) closed (\d+) of (\d+) edges$"),
    "assertion": re.compile(r"^gating: assertion (\S+) failed at cycle (\d+)$"),
    "assertions": re.compile(r"^gating: assertions failed (\d+) times$"),
    "activity": re.compile(r"^gating: cycles (\d+), (.*)$"),
    "mode": re.compile(r"^gating: mode (\w+)$"),
    "trace": re.compile(r"^gating: trace of (\d+) cycles$"),
    "plant": re.compile(r"^gating: plant holds (\S+) closed from cycle (\d+)$"),
    "kept": re.compile(r"^gating: plant kept (\d+) edges from (\S+), cycles (\d+) to (\d+)$"),
}


def leaf(path):
    return re.sub(r"\[\d+\]", "", path.rsplit(".", 1)[-1])


def unit_of(gate_path):
    scope = re.split(r"[./]", gate_path.removeprefix("dut."))[:-1]
    return scope[0] if scope else "top"


def cell_of(gate_path):
    return f"{gate_path}.{WRAPPED_CELL}"


def bench_runs(design_path, tests):
    plusargs = json.loads(Path(design_path).read_text())["bench"]["plusargs"]
    runs = {}
    for entry in plusargs:
        words = entry.split()
        runs[words[0].removeprefix("+test=")] = words
    missing = [test for test in tests if test not in runs]
    if missing:
        sys.exit(f"lockstep: {', '.join(missing)} not among the bench runs of {design_path}")
    return {test: runs[test] for test in tests}


# GATE CLASSES
# open and load lines name gates of the RTL by their elaborated path,
# inferred lines give patterns of instance paths in the netlist.
def read_classes(gates_path, problems):
    classes = {}
    patterns = []
    for number, line in enumerate(Path(gates_path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in CLASSES:
            problems.append(f"{gates_path}:{number}: cannot read '{line.strip()}', "
                            f"expected a class ({', '.join(CLASSES)}) and a gate")
            continue
        kind, name = words
        if kind == "inferred":
            patterns.append(name)
        elif name in classes:
            problems.append(f"{gates_path}:{number}: {name} is listed twice")
        else:
            classes[name] = kind
    return classes, patterns


# RTL SCAN
# Every clock gate of the RTL must be a dpd_clock_gate, since the classes
# name its instances.
def scan_rtl(rtl_dir, gates_path, classes, problems):
    names = set()
    cells = set()
    sources = sorted(Path(rtl_dir).glob("*.sv"))
    if not sources:
        problems.append(f"no RTL in {rtl_dir}/")
    for source in sources:
        text = source.read_text()
        for number, line in enumerate(text.splitlines(), 1):
            found = GATE_CELL.findall(line.split("//")[0])
            if found and source.name != "dpd_clock_gate.sv":
                problems.append(f"{source}:{number} places a clock gate cell outside dpd_clock_gate")
            cells.update(found)
        names.update(GATE_INSTANCE.findall(text))

    listed = {}
    for path in classes:
        listed.setdefault(leaf(path), []).append(path)
    for name in sorted(names - set(listed)):
        problems.append(f"{rtl_dir}/ has a dpd_clock_gate {name} that is in no class of {gates_path}")
    for name in sorted(set(listed) - names):
        problems.append(f"{gates_path} lists {', '.join(listed[name])}, "
                        f"which no dpd_clock_gate in {rtl_dir}/ is called")
    return cells


# NETLIST SCAN
# A gate of the RTL keeps its path in the netlist, with / between the
# levels, and the gates that the synthesis adds match the inferred patterns.
def scan_netlist(netlist_path, problems):
    gates = {}
    for number, line in enumerate(Path(netlist_path).read_text(errors="replace").splitlines(), 1):
        if "ICG" not in line:
            continue
        match = NETLIST_GATE.match(line)
        if not match:
            problems.append(f"{netlist_path}:{number}: cannot read '{line.strip()}' as a clock gate instance")
            continue
        gates["dut." + match[2].removeprefix("\\")] = match[1]
    if not gates:
        problems.append(f"{netlist_path} has no clock gate cell")
    return gates


def classify_netlist(gates, classes, patterns, problems):
    rows = []
    rtl_gates = set()
    for path, cell in gates.items():
        kinds = []
        gate = path.replace("/", ".").removesuffix("." + WRAPPED_CELL)
        if gate in classes:
            kinds.append(classes[gate])
            rtl_gates.add(gate)
        else:
            gate = path
        if any(fnmatch.fnmatchcase(path, pattern) for pattern in patterns):
            kinds.append("inferred")
        if not kinds:
            problems.append(f"netlist gate {path} is in no class")
        elif len(kinds) > 1:
            problems.append(f"netlist gate {path} is in two classes, {' and '.join(kinds)}")
        rows.append((path, cell, kinds[0] if len(kinds) == 1 else "none", unit_of(gate)))
    for gate in sorted(set(classes) - rtl_gates):
        problems.append(f"gate {gate} of the RTL is not in the netlist")
    return rows


# REFERENCE RTL
# The reference comes from git at every check, so that a tree without the
# release commit fails here instead of comparing the RTL with itself.
def take_reference(commit, folder, top, parameters, problems):
    if shutil.which("git") is None:
        problems.append(f"git is not installed, so the reference RTL of {commit} cannot be taken")
        return None
    check = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}"],
                           capture_output=True, text=True)
    if check.returncode != 0:
        problems.append(f"commit {commit} of the reference RTL is not in this repository")
        return None
    archive = subprocess.run(["git", "archive", "--format=tar", commit, "rtl", "design.json"], capture_output=True)
    if archive.returncode != 0:
        problems.append(f"git archive of {commit} failed: {archive.stderr.decode(errors='replace').strip()}")
        return None

    source = folder / "source"
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(source, filter="data")
    files = [source / name for name in json.loads((source / "design.json").read_text())["files"]]
    files += sorted((source / "rtl" / "macros").glob("*.v"))
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        problems.append(f"the reference RTL of {commit} lacks {', '.join(missing)}")
        return None
    if top:
        design = json.loads((source / "design.json").read_text())
        wrapper = write_wrapper(folder / "wrapper.sv", top, parameters, design["top"], source, design["files"], problems)
        if wrapper is None:
            return None
        files.append(wrapper)
    (folder / "rtl.f").write_text("".join(f"{path.resolve()}\n" for path in files))
    print(f"gating: reference RTL {commit} ({check.stdout.strip()}) in {source}")
    return check.stdout.strip()


# REFERENCE TOP OF A PART
# A part that the reference predates runs the reference's own top with the
# part's parameters, under the part's top name and with the same ports.
def write_wrapper(path, top, parameters, reference_top, source, files, problems):
    header = None
    for name in files:
        text = re.sub(r"/\*.*?\*/", "", (source / name).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        match = re.search(rf"\bmodule\s+{reference_top}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\);", text, re.S)
        if match:
            header = match[1]
            break
    if header is None:
        problems.append(f"no module {reference_top} in the reference RTL, so it cannot stand in for {top}")
        return None
    ports = [re.findall(r"\w+", declaration)[-1] for declaration in header.split(",") if declaration.strip()]
    overrides = ", ".join(f".{name}({value})" for name, value in (entry.split("=", 1) for entry in parameters))
    connections = ",\n".join(f"    .{port}({port})" for port in ports)
    declarations = "\n".join(f"  {line.strip()}" for line in header.splitlines() if line.strip())
    path.write_text(f"// {top} of the reference RTL, written by the gating check.\n"
                    f"module {top} (\n{declarations}\n);\n\n"
                    f"  {reference_top} #({overrides}) u_reference (\n{connections}\n  );\n\n"
                    f"endmodule\n")
    print(f"gating: reference top {top} is {reference_top} #({overrides}), {len(ports)} ports, in {path}")
    return path


def write_binds(path, cells):
    path.write_text("".join(f"`gating_bind({cell})\n" for cell in sorted(cells)))
    return str(path)


# RUNS
class Run:
    def __init__(self, kind, test, command, plusargs, folder):
        self.kind = kind
        self.test = test
        self.command = command
        self.plusargs = plusargs
        self.log = folder / f"{kind}.log"
        self.trace = folder / f"{kind}.trace"
        self.status = None
        self.seconds = 0.0
        self.timed_out = False
        self.result = None
        self.lines = None

    def start(self, timeout):
        start = time.monotonic()
        arguments = self.command + self.plusargs + [f"+gating_trace={self.trace}"]
        with open(self.log, "w") as log:
            try:
                self.status = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT,
                                             timeout=timeout).returncode
            except subprocess.TimeoutExpired:
                self.timed_out = True
                self.status = -1
        self.seconds = time.monotonic() - start
        return self

    @property
    def label(self):
        return f"{self.test} {self.kind}"


def read_log(run, problems):
    result = {"bench": [], "gates": [], "forced": set(), "closed": {}, "assertions": {},
              "activity": {}, "trace": None, "kept": None}
    for line in run.log.read_text(errors="replace").splitlines():
        if not line.startswith("gating:"):
            result["bench"].append(line)
            continue
        kind, match = next(((kind, match) for kind, pattern in LOG_LINES.items()
                            if (match := pattern.match(line))), (None, None))
        if kind is None:
            problems.append(f"{run.label}: cannot read the log line '{line}'")
        elif kind == "gate":
            result["gates"].append(match[1])
        elif kind == "forced":
            result["forced"].add(match[1])
        elif kind == "closed":
            result["closed"][match[1]] = (int(match[2]), int(match[3]))
        elif kind == "assertion":
            result["assertions"].setdefault(match[1], match[2])
        elif kind == "activity":
            words = match[2].split()
            result["activity"] = {name: int(value) for name, value in zip(words[0::2], words[1::2])}
        elif kind == "trace":
            result["trace"] = int(match[1])
        elif kind == "kept":
            result["kept"] = (int(match[1]), match[2], int(match[3]), int(match[4]))
    return result


def read_trace(run, problems):
    if not run.trace.exists():
        problems.append(f"{run.label}: no trace {run.trace}")
        return None
    lines = run.trace.read_text().splitlines()
    if not lines:
        problems.append(f"{run.label}: the trace is empty")
        return None
    if run.result["trace"] != len(lines):
        ended = run.result["trace"] if run.result["trace"] is not None else "an unknown number of"
        problems.append(f"{run.label}: the trace has {len(lines)} cycles, the run ended after {ended}")
    return lines


def judge_run(run, problems):
    run.result = result = read_log(run, problems)
    if run.timed_out:
        problems.append(f"{run.label}: timed out after {run.seconds:.0f} s")
    elif run.status != 0:
        tail = [line for line in result["bench"] if line.strip()][-4:]
        problems.append(f"{run.label}: exit status {run.status}: " + " | ".join(tail))
    last = next((line for line in reversed(result["bench"]) if line.startswith("BENCH ")), "no BENCH line")
    if last != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in result["bench"]):
        problems.append(f"{run.label}: {last}")
    for name, cycle in result["assertions"].items():
        problems.append(f"{run.label}: assertion {name} failed, first at cycle {cycle}")
    if len(result["gates"]) != len(set(result["gates"])):
        problems.append(f"{run.label}: a gate is listed twice in the log")
    run.lines = read_trace(run, problems)


def check_elaborated(run, expected, problems):
    seen = set(run.result["gates"])
    for path in sorted(seen - expected):
        problems.append(f"{run.label}: gate {path} is elaborated but in no class")
    for path in sorted(expected - seen):
        problems.append(f"{run.label}: gate {path} is not elaborated")


def check_plant(run, name, cell_path, problems):
    kept = run.result["kept"]
    if kept is None or kept[1] != cell_path:
        problems.append(f"{run.label}: the plant {name} names no gate of the run")
        return
    print(f"gating: {run.label}: {name} held closed from cycle {kept[2]} to {kept[3]}, "
          f"keeping {kept[0]} edges that its enable passed")
    if kept[0] == 0:
        problems.append(f"{run.label}: the plant {name} kept no edge from its registers")


def compare(test, relation, names, runs, problems):
    first, second = (run.lines for run in runs)
    if first is None or second is None:
        return 0
    for number, (line_a, line_b) in enumerate(zip(first, second)):
        if line_a != line_b:
            problems.append(f"{test}: trace differs {relation} at cycle {number + 1}: "
                            f"{names[0]} '{line_a}', {names[1]} '{line_b}'")
            return 0
    if len(first) != len(second):
        problems.append(f"{test}: trace differs {relation} in length: {names[0]} {len(first)} cycles, "
                        f"{names[1]} {len(second)}")
        return 0
    return len(first)


# SUMMARIES
def report_runs(tests, runs):
    kinds = [kind for kind in KINDS if any(run.kind == kind for run in runs)]
    print()
    print(f"{'run':<14}{'cycles':>9}{'capture':>9}{'gram':>9}{'solver':>9}" + "".join(f"{kind:>11}" for kind in kinds))
    for test in tests:
        own = {run.kind: run for run in runs if run.test == test}
        activity = own["gated"].result["activity"]
        print(f"{test:<14}{len(own['gated'].lines or []):>9}{activity.get('capture_busy', 0):>9}"
              f"{activity.get('gram_busy', 0):>9}{activity.get('solver_busy', 0):>9}"
              + "".join(f"{own[kind].seconds:>10.1f}s" if kind in own else f"{'-':>11}" for kind in kinds))
    for kind in kinds:
        print(f"gating: {kind} runs took {sum(run.seconds for run in runs if run.kind == kind):.1f} s")


def report_rtl_gates(classes, runs, problems):
    closed = {}
    for run in runs:
        if run.kind == "gated":
            for path, (count, _) in run.result["closed"].items():
                closed[path] = closed.get(path, 0) + count
    print()
    print("closed edges of the RTL gates in the runs as built:")
    for path, kind in classes.items():
        count = closed.get(cell_of(path), 0)
        print(f"  {kind:<6}{path:<48}{count:>10}")
        if count == 0:
            problems.append(f"gate {path} never closed in the runs as built: "
                            "it saves nothing there and they do not test it")


def report_netlist(out, rows, runs, problems):
    edges = {}
    for run in runs:
        if run.kind == "netlist":
            for path, (count, total) in run.result["closed"].items():
                closed, passed = edges.get(path, (0, 0))
                edges[path] = (closed + count, passed + total - count)
    tests = [run.test for run in runs if run.kind == "netlist"]

    units = sorted({row[3] for row in rows}, key=lambda unit: (unit != "top", unit))
    print()
    print(f"clock gates of the netlist: {len(rows)}")
    print(f"  {'unit':<14}" + "".join(f"{kind:>10}" for kind in CLASSES) + f"{'closed':>12}{'opened':>12}")
    for unit in units:
        members = [row for row in rows if row[3] == unit]
        counts = [sum(1 for row in members if row[2] == kind) for kind in CLASSES]
        closed = sum(edges.get(row[0], (0, 0))[0] for row in members)
        passed = sum(edges.get(row[0], (0, 0))[1] for row in members)
        print(f"  {unit:<14}" + "".join(f"{count:>10}" for count in counts) + f"{closed:>12}{passed:>12}")
    counts = [sum(1 for row in rows if row[2] == kind) for kind in CLASSES]
    print(f"  {'all':<14}" + "".join(f"{count:>10}" for count in counts))

    listing = out / "netlist_gates.txt"
    with open(listing, "w") as file:
        file.write(f"# class unit cell gate, then edges closed and passed in {' '.join(tests)}\n")
        for path, cell, kind, unit in sorted(rows, key=lambda row: (row[3], row[0])):
            closed, passed = edges.get(path, (0, 0))
            file.write(f"{kind} {unit} {cell} {path} {closed} {passed}\n")
    print(f"every gate with its class: {listing}")

    for path, _, kind, _ in rows:
        closed, passed = edges.get(path, (0, 0))
        if kind == "inferred" and (closed == 0 or passed == 0):
            state = "open" if closed == 0 else "closed"
            problems.append(f"netlist gate {path} stayed {state} in the netlist runs, which do not test it")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="run of the RTL as it stands, before the plusargs")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--gates", default="tests/gating/gates.txt")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--open", action="store_true", help="also run with the open class forced open")
    parser.add_argument("--reference", help="commit of the reference RTL")
    parser.add_argument("--reference-simulate", help="run of the reference RTL, which reads OUT/reference/rtl.f")
    parser.add_argument("--reference-top", help="top of the part, when the reference RTL has no top of that name")
    parser.add_argument("--reference-parameter", action="append", default=[], help="NAME=VALUE of the part, given to the reference top")
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--netlist-simulate", help="run of the netlist")
    parser.add_argument("--netlist-tests", nargs="*", default=[])
    parser.add_argument("--plant", help="gate held closed in the runs of the RTL as it stands")
    parser.add_argument("--netlist-plant", help="gate held closed in the netlist runs")
    parser.add_argument("--plant-cycle", type=int, default=0, help="clk_dsp cycle from which a plant holds")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=1500, help="seconds for one simulation")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    # CLASSES AND SOURCES
    classes, patterns = read_classes(args.gates, problems)
    rtl_cells = scan_rtl(args.rtl, args.gates, classes, problems)
    open_cells = {cell_of(path) for path, kind in classes.items() if kind == "open"}
    (out / "open.txt").write_text("".join(f"{path}\n" for path in sorted(open_cells)))

    netlist_rows = []
    if args.netlist_simulate:
        if args.netlist and Path(args.netlist).is_file():
            netlist_gates = scan_netlist(args.netlist, problems)
            netlist_rows = classify_netlist(netlist_gates, classes, patterns, problems)
            netlist_binds = write_binds(out / "netlist_binds.sv", set(netlist_gates.values()))
        else:
            problems.append(f"no netlist {args.netlist}, so the gates of the synthesis are not checked")
    reference = None
    if args.reference_simulate:
        (out / "reference").mkdir(exist_ok=True)
        reference = take_reference(args.reference, out / "reference", args.reference_top, args.reference_parameter, problems)

    # SIMULATIONS
    tests = bench_runs(args.design, args.tests)
    netlist_tests = bench_runs(args.design, args.netlist_tests) if netlist_rows else {}
    strays = [test for test in netlist_tests if test not in tests]
    if strays:
        sys.exit(f"lockstep: the netlist tests {', '.join(strays)} are not among the tests")
    rtl_command = shlex.split(args.simulate) + [write_binds(out / "rtl_binds.sv", rtl_cells)]
    plants = {}
    if args.plant:
        plants["gated"] = (args.plant, cell_of(args.plant) if args.plant in classes else args.plant)
    if args.netlist_plant:
        plants["netlist"] = (args.netlist_plant, args.netlist_plant)

    runs = []
    for test, plusargs in tests.items():
        folder = out / test
        folder.mkdir(exist_ok=True)
        wanted = {"gated": (rtl_command, ["+gating_mode=gated"])}
        if args.open:
            wanted["open"] = (rtl_command, ["+gating_mode=open", f"+gating_open={out / 'open.txt'}"])
        if reference:
            wanted["reference"] = (shlex.split(args.reference_simulate), [])
        if test in netlist_tests:
            wanted["netlist"] = (shlex.split(args.netlist_simulate) + [netlist_binds], [])
        for kind, (command, extra) in wanted.items():
            if kind in plants:
                extra = extra + [f"+gating_plant={plants[kind][1]}", f"+gating_plant_cycle={args.plant_cycle}"]
            runs.append(Run(kind, test, command, plusargs + extra, folder))

    # The netlist runs take far longer than the others, so they go first.
    runs.sort(key=lambda run: run.kind != "netlist")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for run in pool.map(lambda run: run.start(args.timeout), runs):
            print(f"gating: {run.label}: exit {run.status}, {run.seconds:.1f} s", flush=True)

    # JUDGEMENT
    netlist_cells = {row[0] for row in netlist_rows}
    for run in runs:
        judge_run(run, problems)
        if run.kind in plants:
            check_plant(run, *plants[run.kind], problems)
        if run.kind in ("gated", "open"):
            check_elaborated(run, {cell_of(path) for path in classes}, problems)
        if run.kind == "netlist":
            check_elaborated(run, netlist_cells, problems)
        if run.kind == "gated" and run.result["activity"].get("capture_busy", 0) == 0:
            problems.append(f"{run.test}: no cycle with capture_busy high, so the run tests no capture")
        if run.kind == "open":
            for path in sorted(open_cells - run.result["forced"]):
                problems.append(f"{run.label}: gate {path} was not forced open")
            for path in sorted(run.result["forced"] - open_cells):
                problems.append(f"{run.label}: gate {path} was forced open but is not of the open class")
            for path, (count, edges) in run.result["closed"].items():
                if count and path in open_cells:
                    problems.append(f"{run.test}: gate {path} closed {count} of {edges} edges in the open run")

    equal = dict.fromkeys(KINDS, 0)
    for test in tests:
        own = {run.kind: run for run in runs if run.test == test}
        gated = own["gated"]
        if "open" in own:
            if gated.result["bench"] != own["open"].result["bench"]:
                problems.append(f"{test}: bench output differs between the gated and the open run")
            equal["open"] += compare(test, "from the open run", ("gated", "open"), (gated, own["open"]), problems)
        if "reference" in own:
            equal["reference"] += compare(test, f"from the RTL of {args.reference}", ("RTL", args.reference),
                                          (gated, own["reference"]), problems)
        if "netlist" in own:
            equal["netlist"] += compare(test, "between the RTL and the netlist", ("RTL", "netlist"),
                                        (gated, own["netlist"]), problems)

    # SUMMARY
    report_runs(tests, runs)
    report_rtl_gates(classes, runs, problems)
    if netlist_rows:
        report_netlist(out, netlist_rows, runs, problems)

    print()
    problems = list(dict.fromkeys(problems))
    for problem in problems:
        print(f"MISS {problem}")
    if problems:
        print(f"GATING FAIL: {len(problems)} problems in {len(runs)} runs")
        return 1
    checked = []
    if args.open:
        checked.append(f"{equal['open']} cycles with the open class forced open")
    if reference:
        checked.append(f"{equal['reference']} cycles against the RTL of {args.reference}")
    if netlist_tests:
        checked.append(f"{equal['netlist']} cycles of the netlist in {len(netlist_tests)} tests")
    print(f"GATING PASS: {len(tests)} tests, outputs equal over " + ", ".join(checked))
    return 0


if __name__ == "__main__":
    sys.exit(main())
