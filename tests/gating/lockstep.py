import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

MODES = ("gated", "open")
GATE_CELL = re.compile(r"\bICG\w*_ASAP7_75t_\w+")
GATE_INSTANCE = re.compile(r"^\s*dpd_clock_gate\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.M)
GATE_LINE = re.compile(r"^gating: gate (\S+)$")
CLOSED_LINE = re.compile(r"^gating: gate (\S+) closed (\d+) of (\d+) edges$")
ASSERTION_LINE = re.compile(r"^gating: assertion (\S+) failed at cycle (\d+)$")


def bench_runs(design_path, tests):
    plusargs = json.loads(Path(design_path).read_text())["bench"]["plusargs"]
    runs = {}
    for entry in plusargs:
        words = entry.split()
        name = words[0].removeprefix("+test=")
        if name in tests:
            runs[name] = words
    missing = [test for test in tests if test not in runs]
    if missing:
        sys.exit(f"lockstep: {', '.join(missing)} not among the bench runs of {design_path}")
    return [(test, runs[test]) for test in tests]


def leaf(path):
    return re.sub(r"\[\d+\]", "", path.rsplit(".", 1)[-1])


# RTL SCAN
# Every clock gate must be a dpd_clock_gate, since the probe is bound to
# that module. The instance names in rtl/ must match those elaborated.
def scan_rtl(rtl_dir, problems):
    names = set()
    for source in sorted(Path(rtl_dir).glob("*.sv")):
        text = source.read_text()
        if source.name != "dpd_clock_gate.sv":
            for number, line in enumerate(text.splitlines(), 1):
                if GATE_CELL.search(line.split("//")[0]):
                    problems.append(f"{source}:{number} places a clock gate cell outside dpd_clock_gate")
        names.update(GATE_INSTANCE.findall(text))
    return names


def simulate(command, plusargs, log_path):
    start = time.monotonic()
    with open(log_path, "w") as log:
        status = subprocess.run(command + plusargs, stdout=log, stderr=subprocess.STDOUT).returncode
    return status, time.monotonic() - start


def read_log(log_path):
    bench = []
    gates = []
    closed = {}
    failures = {}
    activity = ""
    for line in Path(log_path).read_text(errors="replace").splitlines():
        if "gating" not in line:
            bench.append(line)
        elif match := CLOSED_LINE.match(line):
            closed[match[1]] = (int(match[2]), int(match[3]))
        elif match := GATE_LINE.match(line):
            gates.append(match[1])
        elif match := ASSERTION_LINE.match(line):
            failures.setdefault(match[1], match[2])
        elif line.startswith("gating: cycles"):
            activity = line.removeprefix("gating: ")
    return bench, gates, closed, failures, activity


def first_difference(first, second):
    for number, (line_a, line_b) in enumerate(zip(first, second)):
        if line_a != line_b:
            return number
    return None if len(first) == len(second) else min(len(first), len(second))


def compare_traces(test, gated_path, open_path, problems):
    traces = []
    for path in (gated_path, open_path):
        if not path.exists():
            problems.append(f"{test}: no trace {path}")
            return 0, {}
        traces.append(path.read_text().splitlines())
    gated, opened = traces

    cycles = sum(1 for line in gated if not line.startswith("end "))
    if cycles == 0:
        problems.append(f"{test}: the trace of the gated run is empty")
    number = first_difference(gated, opened)
    if number is not None:
        gated_line = gated[number] if number < len(gated) else "(end of trace)"
        open_line = opened[number] if number < len(opened) else "(end of trace)"
        problems.append(f"{test}: trace differs from the open run at cycle {number + 1}: "
                        f"gated '{gated_line}', open '{open_line}'")

    counts = {}
    if gated and gated[-1].startswith("end "):
        words = gated[-1].split()[1:]
        counts = {name: int(value) for name, value in zip(words[0::2], words[1::2])}
    if counts.get("capture_busy", 0) == 0:
        problems.append(f"{test}: no cycle with capture_busy high, so the run tests no capture")
    return cycles, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulation command before the plusargs")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--gates", default="tests/gating/gates.txt")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant", help="gate held closed in the gated runs")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    command = shlex.split(args.simulate)
    problems = []

    expected = [line.strip() for line in Path(args.gates).read_text().splitlines() if line.strip()]
    rtl_names = scan_rtl(args.rtl, problems)
    listed_names = {leaf(path) for path in expected}
    for name in sorted(rtl_names - listed_names):
        problems.append(f"{args.rtl}/ has a dpd_clock_gate {name} that {args.gates} does not list")
    for name in sorted(listed_names - rtl_names):
        problems.append(f"{args.gates} lists {name}, which no dpd_clock_gate in {args.rtl}/ is called")

    closed_total = {path: 0 for path in expected}
    rows = []

    # RUNS
    for test, plusargs in bench_runs(args.design, args.tests):
        run_dir = out / test
        run_dir.mkdir(exist_ok=True)
        results = {}
        for mode in MODES:
            extra = [f"+gating_mode={mode}", f"+gating_trace={run_dir / mode}.trace"]
            if args.plant and mode == "gated":
                extra.append(f"+gating_plant={args.plant}")
            status, seconds = simulate(command, plusargs + extra, run_dir / f"{mode}.log")
            bench, gates, closed, failures, activity = read_log(run_dir / f"{mode}.log")
            results[mode] = (status, seconds, bench, gates, closed)
            print(f"gating: {test} {mode}: exit {status}, {seconds:.1f} s, {activity or 'no activity line'}")

            for name, cycle in failures.items():
                problems.append(f"{test} {mode}: assertion {name} failed, first at cycle {cycle}")
            if status != 0:
                tail = [line for line in bench if line.strip()][-4:]
                problems.append(f"{test} {mode}: exit status {status}: " + " | ".join(tail))
            last = next((line for line in reversed(bench) if line.startswith("BENCH ")), "no BENCH line")
            if last != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in bench):
                problems.append(f"{test} {mode}: {last}")
            for path in sorted(set(gates) - set(expected)):
                problems.append(f"gate {path} is elaborated but not in {args.gates}")
            for path in sorted(set(expected) - set(gates)):
                problems.append(f"gate {path} of {args.gates} is not elaborated")
            if len(gates) != len(set(gates)):
                problems.append(f"{test} {mode}: a gate is listed twice in the log")
            if mode == "open":
                for path, (count, edges) in closed.items():
                    if count:
                        problems.append(f"{test}: gate {path} closed {count} of {edges} edges in the open run")
            else:
                for path, (count, _) in closed.items():
                    closed_total[path] = closed_total.get(path, 0) + count

        gated_bench, open_bench = results["gated"][2], results["open"][2]
        number = first_difference(gated_bench, open_bench)
        if number is not None:
            problems.append(f"{test}: bench output differs from the open run at line {number + 1}")
        cycles, counts = compare_traces(test, run_dir / "gated.trace", run_dir / "open.trace", problems)
        seconds = results["gated"][1] + results["open"][1]
        rows.append((test, cycles, counts, seconds))

    # SUMMARY
    print()
    print(f"{'run':<14}{'cycles':>9}{'capture':>9}{'gram':>9}{'solver':>9}{'seconds':>9}")
    for test, cycles, counts, seconds in rows:
        print(f"{test:<14}{cycles:>9}{counts.get('capture_busy', 0):>9}{counts.get('gram_busy', 0):>9}"
              f"{counts.get('solver_busy', 0):>9}{seconds:>9.1f}")
    print()
    print("closed edges in the gated runs:")
    for path in expected:
        print(f"  {path:<44}{closed_total.get(path, 0):>10}")
        if closed_total.get(path, 0) == 0:
            problems.append(f"gate {path} never closed in the gated runs: "
                            "it saves nothing there and they do not test it")

    print()
    problems = list(dict.fromkeys(problems))
    for problem in problems:
        print(f"MISS {problem}")
    if problems:
        print(f"GATING FAIL: {len(problems)} problems in {len(rows)} runs")
        return 1
    compared = sum(cycles for _, cycles, _, _ in rows)
    print(f"GATING PASS: {len(rows)} runs, {compared} cycles of outputs equal with every gate open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
