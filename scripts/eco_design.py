import argparse
import json
import sys
from pathlib import Path

# Keys that name files of the copied folders; the specification stays at the root
FILE_KEYS = [("files",), ("inc",), ("model",), ("bench", "files"), ("bench", "inc"), ("bench", "data")]
COPIED = ("rtl/", "model/", "tb/", "tests/")


def rebase(path, source):
    if isinstance(path, list):
        return [rebase(entry, source) for entry in path]
    if not path.startswith(COPIED):
        return path
    moved = f"{source.as_posix()}/{path}"
    if not Path(moved).exists():
        sys.exit(f"{moved} is named in design.json but missing from the copy")
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path, help="patched copy, relative to the project root")
    parser.add_argument("--note", required=True)
    args = parser.parse_args()

    path = args.source / "design.json"
    design = json.loads(path.read_text())
    for keys in FILE_KEYS:
        holder = design
        for key in keys[:-1]:
            holder = holder.get(key) or {}
        if holder.get(keys[-1]) is not None:
            holder[keys[-1]] = rebase(holder[keys[-1]], args.source)

    # The bench runs from the project root, so the copy's testbench must read
    # the copy's case files, which the change may have regenerated
    rewritten = 0
    for bench in sorted((args.source / "tb").glob("*.sv")):
        text = bench.read_text()
        count = text.count('"tests/cases/')
        if count:
            bench.write_text(text.replace('"tests/cases/', f'"{args.source.as_posix()}/tests/cases/'))
            rewritten += count
    print(f"eco_design: {path} rebased, {rewritten} case file paths of the testbench rewritten")

    # JSON has no comments, so the note goes in a key of its own
    design = {"generated": args.note, **design}
    path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
