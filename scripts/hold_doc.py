import argparse
import csv
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SHARE_LIMIT = 7.0
NEAR_LIMIT = 10.0

# Pairs in the order the requirements list them; the rest follow sorted
PAIR_ORDER = {
    "func": [("clk_dsp", "clk_dsp"), ("clk_dsp", "clk_slv"), ("clk_slv", "clk_dsp"),
             ("clk_slv", "clk_slv"), ("clk_orx", "clk_orx"), ("clk_orx", "clk_dsp"),
             ("clk_dsp", "clk_orx")],
    "shift": [("scan_clk", "scan_clk")],
}

# Shift-mode capture paths by the former domains of launch and capture. Every
# pair here must be found at every corner.
DOMAINS = ("clk_dsp", "clk_slv", "clk_orx")
DOMAIN_PAIRS = [("clk_dsp", "clk_dsp"), ("clk_slv", "clk_slv"), ("clk_orx", "clk_orx"),
                ("clk_dsp", "clk_slv"), ("clk_slv", "clk_dsp"), ("clk_orx", "clk_dsp"),
                ("clk_dsp", "clk_orx")]
DOMAIN_ROWS = ("domain", "domain_macro")


def read_fragments(report_dir):
    rows = {}
    for mode in MODES:
        for corner in CORNERS:
            path = report_dir / "hold" / f"{mode}_{corner}.csv"
            if not path.exists():
                sys.exit(f"missing {path}: mode {mode} at {corner} was not timed")
            with path.open() as stream:
                entries = list(csv.DictReader(stream))
            if not entries:
                sys.exit(f"{path} has no rows")
            for entry in entries:
                if entry["mode"] != mode or entry["corner"] != corner:
                    sys.exit(f"{path}: row of another session: {entry}")
                for field in ("endpoints", "failing", "near", "buffers"):
                    entry[field] = int(entry[field])
                entry["buffer_area_um2"] = float(entry["buffer_area_um2"])
                entry["worst_ps"] = float(entry["worst_ps"]) if entry["worst_ps"] else None
            rows[mode, corner] = entries
    return rows


def read_buffers(report_dir):
    path = report_dir / "hold_buffers.csv"
    if not path.exists():
        sys.exit(f"missing {path}: the buffer count did not run")
    with path.open() as stream:
        entries = list(csv.DictReader(stream))
    kinds = [entry for entry in entries if entry["origin"] != "all"]
    totals = {entry["master"]: entry for entry in entries if entry["origin"] == "all"}
    if "all" not in totals or "standard cells" not in totals or "spare cells" not in totals:
        sys.exit(f"{path} lacks its totals")
    return kinds, totals


def mode_files(constraints, mode):
    """The mode's SDC and every project constraint file that it sources."""
    files = [constraints / f"{mode}.sdc"]
    for path in files:
        for line in path.read_text().splitlines():
            match = re.match(r"\s*source\s+(\S+)", line)
            if match and match.group(1).startswith(constraints.name + "/"):
                sourced = constraints / Path(match.group(1)).name
                if sourced not in files:
                    files.append(sourced)
    return files


def hold_exceptions(files):
    """set_false_path -hold lines with the comment above each, by clock pair or port."""
    exceptions = []
    for path in files:
        comment = []
        for line in path.read_text().splitlines():
            stripped = line.strip()
            if stripped.startswith("#"):
                comment.append(stripped.lstrip("#").strip())
                continue
            if stripped.startswith("set_false_path") and "-hold" in stripped:
                reason = " ".join(comment) or "no reason given in the constraints"
                clocks = re.search(r"-from \[get_clocks \{?(\w+)\}?\] -to \[get_clocks \{?(\w+)\}?\]", stripped)
                ports = re.search(r"-from \[get_ports \{?([^}\]]+)\}?\]", stripped)
                if clocks:
                    exceptions.append(("pair", clocks.groups(), reason, path.name))
                elif ports:
                    exceptions.append(("ports", tuple(ports.group(1).split()), reason, path.name))
            comment = []
    return exceptions


def slack_text(entry):
    if entry["worst_ps"] is None:
        return "-"
    text = f"{entry['worst_ps']:+.1f}"
    if entry["row"] in ("macro", "domain_macro") or entry["worst_start_kind"] == "macro":
        text += " (estimate)"
    return text


def merge(entries):
    """One row from several of disjoint endpoints (a pair and its lockup latches)."""
    timed = [entry for entry in entries if entry["worst_ps"] is not None]
    worst = min(timed, key=lambda entry: entry["worst_ps"])
    merged = dict(worst)
    for field in ("endpoints", "failing", "near", "buffers"):
        merged[field] = sum(entry[field] for entry in entries)
    merged["buffer_area_um2"] = sum(entry["buffer_area_um2"] for entry in entries)
    merged["row"] = "pair"
    return merged


def table_row(label, entry):
    return [label, slack_text(entry), f"``{entry['worst_endpoint']}``" if entry["worst_endpoint"] else "-",
            f"{entry['near']} of {entry['endpoints']}", str(entry["buffers"]), f"{entry['buffer_area_um2']:.2f}"]


def corner_rows(mode, entries, exceptions):
    """Table rows of one mode at one corner, in the order of PAIR_ORDER."""
    by_key = {(entry["row"], entry["launch"], entry["capture"]): entry for entry in entries}
    used = {key for key in by_key if key[0] in DOMAIN_ROWS}
    rows = []
    pair_exceptions = {clocks: (reason, source) for kind, clocks, reason, source in exceptions if kind == "pair"}

    pairs = list(PAIR_ORDER[mode])
    pairs += sorted({(launch, capture) for row, launch, capture in by_key
                     if row in ("pair", "latch") and (launch, capture) not in pairs})
    for launch, capture in pairs:
        label = f"{launch} to {capture}"
        parts = [by_key[key] for key in (("pair", launch, capture), ("latch", launch, capture)) if key in by_key]
        used.update(key for key in (("pair", launch, capture), ("latch", launch, capture)) if key in by_key)
        if parts:
            rows.append(table_row(label, merge(parts)))
            if ("latch", launch, capture) in by_key:
                rows.append(table_row("of which lockup latches", by_key["latch", launch, capture]))
        elif (launch, capture) in pair_exceptions:
            reason, source = pair_exceptions[launch, capture]
            rows.append([label, "not timed", f"False path for hold ({source}): {reason}", "-", "-", "-"])

    for row, wording in (("macro", "{launch} to macro inputs"), ("input", "inputs on {launch} to {capture}"),
                         ("output", "{launch} to outputs")):
        for key in sorted(key for key in by_key if key[0] == row):
            used.add(key)
            label = wording.format(launch=key[1], capture=key[2])
            if row == "macro" and key[1] != key[2]:
                label = f"{key[1]} to macro inputs on {key[2]}"
            rows.append(table_row(label, by_key[key]))

    for kind, ports, reason, source in exceptions:
        if kind == "ports":
            rows.append([", ".join(ports), "not timed", f"False path for hold ({source}): {reason}", "-", "-", "-"])

    for key in sorted(key for key in by_key if key[0] == "untimed"):
        used.add(key)
        entry = by_key[key]
        source = "registers only" if key[1] == "registers" else key[1]
        rows.append([f"No hold check, behind {source}", "-", "-", "-", str(entry["buffers"]),
                     f"{entry['buffer_area_um2']:.2f}"])

    left = [key for key in by_key if key not in used]
    if left:
        sys.exit(f"rows of mode {mode} that the report does not place: {left}")
    return rows


def domain_rows(rows):
    """Table rows of the shift-mode capture paths by former domain pair, one column per corner."""
    found = {}
    for corner in CORNERS:
        for entry in rows["shift", corner]:
            if entry["row"] not in DOMAIN_ROWS:
                continue
            if entry["launch"] not in DOMAINS or entry["capture"] not in DOMAINS:
                sys.exit(f"shift mode at {corner}: {entry['endpoints']} endpoints of {entry['row']} from "
                         f"{entry['launch']} to {entry['capture']} have no former domain")
            found[entry["row"], entry["launch"], entry["capture"], corner] = entry
    for launch, capture in DOMAIN_PAIRS:
        for corner in CORNERS:
            if ("domain", launch, capture, corner) not in found:
                sys.exit(f"shift mode at {corner}: no capture paths found from former {launch} to {capture}")

    keys = [("domain", launch, capture) for launch, capture in DOMAIN_PAIRS]
    keys += sorted({key[:3] for key in found if key[:3] not in keys})
    table = []
    for row, launch, capture in keys:
        entries = [found.get((row, launch, capture, corner)) for corner in CORNERS]
        label = f"{launch} to {capture}" if row == "domain" else f"{launch} to macro inputs on {capture}"
        counts = {entry["endpoints"] for entry in entries if entry}
        endpoints = (f"{counts.pop()}" if len(counts) == 1 and all(entries)
                     else ", ".join(str(entry["endpoints"]) if entry else "0" for entry in entries))
        worst = entries[-1]
        table.append([label, endpoints] + [slack_text(entry) if entry else "no path" for entry in entries]
                     + [f"``{worst['worst_endpoint']}``" if worst else "-", str(worst["buffers"]) if worst else "-"])
    return table


def paragraph(text, width=76):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + len(word) + 1 > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


def list_table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def find(rows, mode, corner, row, launch, capture):
    for entry in rows[mode, corner]:
        if (entry["row"], entry["launch"], entry["capture"]) == (row, launch, capture):
            return entry
    return None


def slack_words(entry):
    if entry is None:
        return "no timed path"
    return f"{entry['worst_ps']:+.1f} ps"


def risks(rows):
    """The paragraphs on the risks that the specification's hold budget names."""
    text = []
    forward = find(rows, "func", "FF", "pair", "clk_dsp", "clk_slv")
    backward = find(rows, "func", "FF", "pair", "clk_slv", "clk_dsp")
    forward_slow = find(rows, "func", "SS", "pair", "clk_dsp", "clk_slv")
    if forward and backward:
        text.append(
            f"The 2:1 crossings are tightest at FF. There the clk_dsp to clk_slv paths hold with "
            f"{slack_words(forward)} (from {slack_words(forward_slow)} at SS), with {forward['near']} of "
            f"{forward['endpoints']} endpoints within 10 ps, and carry {forward['buffers']} hold buffers "
            f"({forward['buffer_area_um2']:.1f} um2). The clk_slv to clk_dsp paths hold with "
            f"{slack_words(backward)} and carry {backward['buffers']}, because clk_slv lands behind clk_dsp "
            f"and so launches them late.")

    macro_sentences = []
    for clock in ("clk_dsp", "clk_slv"):
        entry = find(rows, "func", "FF", "macro", clock, clock)
        if entry is None:
            continue
        sentence = (f"The inputs of the {clock} macros hold with {slack_words(entry)}, with {entry['near']} of "
                    f"{entry['endpoints']} within 10 ps and {entry['buffers']} hold buffers.")
        if entry["lead_mean_ps"] and entry["lead_worst_ps"]:
            lead = float(entry["lead_mean_ps"])
            worst_lead = float(entry["lead_worst_ps"])
            sentence += (f" These macros are clocked {abs(lead):.1f} ps {'ahead of' if lead >= 0 else 'behind'} "
                         f"the flops that drive them on average, and {abs(worst_lead):.1f} ps "
                         f"{'ahead' if worst_lead >= 0 else 'behind'} on the worst path.")
        macro_sentences.append(sentence)
    if macro_sentences:
        text.append(
            "The macro inputs need 50 ps of hold at every corner, which leaves the least margin at FF. "
            + " ".join(macro_sentences) + " These figures are estimates, because the macros have a typical "
            "view only, which is taken at every corner with a 10% derate.")

    shift = find(rows, "shift", "FF", "pair", "scan_clk", "scan_clk")
    latch = find(rows, "shift", "FF", "latch", "scan_clk", "scan_clk")
    if shift and latch:
        shift = merge([shift, latch])
    if shift:
        sentence = (f"In shift mode every tree runs on scan_clk. At FF the shift paths hold with "
                    f"{slack_words(shift)}, with {shift['near']} of {shift['endpoints']} endpoints within 10 ps, on "
                    f"{shift['buffers']} "
                    f"hold buffers.")
        if latch:
            sentence += (f" The chains that pass from one clock tree to another do so through "
                         f"{latch['endpoints']} lockup latch{'es' if latch['endpoints'] != 1 else ''}, whose "
                         f"inputs hold with {slack_words(latch)}.")
        scan_inputs = [entry for entry in rows["func", "FF"]
                       if entry["row"] == "pair" and entry["worst_endpoint"].endswith("/SI")]
        if scan_inputs:
            sentence += (" The scan inputs of the flops keep their hold check in functional mode as well, and "
                         f"{len(scan_inputs)} of the functional pairs at FF have their worst endpoint on one.")
        text.append(sentence)

    into_dsp = find(rows, "shift", "FF", "domain", "clk_orx", "clk_dsp")
    into_orx = find(rows, "shift", "FF", "domain", "clk_dsp", "clk_orx")
    if into_dsp and into_orx:
        text.append(
            f"Across the asynchronous boundary a capture cycle clocks both sides on scan_clk. At FF the "
            f"clk_orx to clk_dsp paths hold with {slack_words(into_dsp)} over {into_dsp['endpoints']} endpoints "
            f"and the clk_dsp to clk_orx paths with {slack_words(into_orx)} over {into_orx['endpoints']}.")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    rows = read_fragments(args.reports)
    kinds, totals = read_buffers(args.reports)
    exceptions = {mode: hold_exceptions(mode_files(args.constraints, mode)) for mode in MODES}

    hold_cells = int(totals["all"]["cells"])
    hold_area = float(totals["all"]["area_um2"])
    cells = int(totals["standard cells"]["cells"])
    cell_area = float(totals["standard cells"]["area_um2"])
    spare_cells = int(totals["spare cells"]["cells"])
    spare_area = float(totals["spare cells"]["area_um2"])
    used_spares = totals.get("used spare cells")
    share = 100.0 * hold_area / cell_area
    failing = sum(entry["failing"] for entries in rows.values() for entry in entries)

    title = f"Hold report of {args.design}"
    out = [title, "=" * len(title), ""]
    out += paragraph(
        f"This report is generated by ``make hold-report`` from the final layout of {args.design} in run "
        f"{args.run}, at "
        f"commit {args.commit}. scripts/hold_report.tcl times each mode at each corner in a session of its "
        "own, and scripts/hold_doc.py writes this file from its tables. The file is rewritten by every run "
        "and is not edited by hand.")
    out += paragraph(
        "Hold is timed with the extracted parasitics of the layout, propagated clocks, 8 ps of hold "
        "uncertainty and the derates of the constraints (5% on cells and nets, 10% on the macros). A row "
        "gives the worst slack over its endpoints, the endpoint that has it, and how many of its endpoints "
        f"have less than {NEAR_LIMIT:.0f} ps. A hold buffer counts in the row of the worst endpoint that it "
        "reaches, which is the path it was put in for. Slacks that rest on the macros' typical-only view "
        "are marked as estimates.")
    verdict = ("No endpoint fails hold in either mode at any corner" if failing == 0
               else f"{failing} endpoints fail hold over all modes and corners")
    out += paragraph(
        f"{verdict}, and the hold buffers take {share:.2f}% of the standard-cell area against the limit "
        f"of {SHARE_LIMIT:.0f}%.")

    out += ["Hold buffers", "------------", ""]
    buffer_text = ("A hold buffer is an instance that a repair named hold*, whatever its cell, or any instance of a "
                   "hold buffer cell (HB*), whatever its name. The standard-cell area leaves out fill, decap and taps, ")
    spare_rows = [["Spare cells, not counted above", f"{spare_cells:,} of {spare_area:,.1f} um2"]]
    if used_spares:
        buffer_text += ("and the free spare cells for metal-only changes, which are counted apart and hold no hold "
                        "buffer. The spares that the metal-only change uses are logic and count as standard cells.")
        spare_rows = [["Free spare cells, not counted above", f"{spare_cells:,} of {spare_area:,.1f} um2"],
                      ["Used spare cells, counted above",
                       f"{int(used_spares['cells']):,} of {float(used_spares['area_um2']):,.1f} um2"]]
    else:
        buffer_text += "and the spare cells for metal-only changes, which are counted apart and hold no hold buffer."
    out += paragraph(buffer_text)
    out += list_table(["Figure", "Value"], [
        ["Hold buffers", f"{hold_cells:,}"],
        ["Hold buffer area", f"{hold_area:,.1f} um2"],
        ["Standard cells", f"{cells:,}"],
        ["Standard-cell area", f"{cell_area:,.1f} um2"],
    ] + spare_rows + [
        ["Share", f"{share:.2f}% (limit {SHARE_LIMIT:.0f}%, {'met' if share <= SHARE_LIMIT else 'missed'})"],
    ])
    kind_rows = []
    for kind in sorted(kinds, key=lambda kind: (kind["origin"] != "hold", kind["master"])):
        origin = ("named hold* by a hold repair" if kind["origin"] == "hold"
                  else f"named {kind['origin']}*, counted for its cell")
        kind_rows.append([kind["master"], origin, f"{int(kind['cells']):,}", f"{float(kind['area_um2']):.1f}"])
    out += list_table(["Cell", "Origin", "Cells", "Area (um2)"], kind_rows)

    out += ["Slack by corner", "---------------", ""]
    out += paragraph(
        "Slacks are in ps. Rows without a slack carry buffers that reach no endpoint with a hold check in "
        "that mode, because a case analysis holds their input constant or the input has no minimum delay. "
        "In shift mode the reset inputs have no input delay and are not timed.")
    headers = ["Launch to capture", "Worst slack", "Worst endpoint", "Within 10 ps", "Hold buffers", "Area (um2)"]
    for corner in CORNERS:
        out += [corner, "~" * len(corner), ""]
        for mode in MODES:
            out += [f"Mode {mode}:", ""]
            out += list_table(headers, corner_rows(mode, rows[mode, corner], exceptions[mode]),
                              widths=[22, 12, 36, 10, 8, 8])

    out += ["Shift mode by former domain", "---------------------------", ""]
    out += paragraph(
        "In shift mode every register is clocked by scan_clk, so the paths between the functional clocks are "
        "timed as ordinary paths on one clock, the same clock that a capture cycle runs on. The rows below "
        "split the shift-mode capture paths by the former domain of the launching and the capturing "
        "register, which is the functional clock whose root mux drives its clock pin. The domain is found "
        "by tracing each clock pin back through the tree to the first root mux, and the functional-mode "
        "sessions confirm that the trace names the clock that reaches every register there. Only functional "
        "inputs count (register data inputs, clock-gate enables and macro inputs). Scan inputs, scan enables "
        "and the lockup latches belong to the shift and are in the rows above.")
    out += paragraph(
        "Setup on these paths is checked against the 5,000 ps scan_clk period and is not a concern, so hold "
        "is the check that matters. The asynchronous pairs have no hold check in functional mode, so these "
        "are their only hold figures. Slacks are in ps, and the hold buffers are those whose worst endpoint "
        "in shift mode is in the row, at FF.")
    out += list_table(["Former launch to capture", "Endpoints", "SS", "TT", "FF", "Worst endpoint at FF",
                       "Hold buffers"], domain_rows(rows), widths=[22, 9, 9, 9, 9, 34, 8])

    out += ["Risks", "-----", ""]
    for text in risks(rows):
        out += paragraph(text)

    args.output.write_text("\n".join(out).rstrip() + "\n")
    print(f"hold_doc: {args.output} written for run {args.run} at {args.commit}")


if __name__ == "__main__":
    main()
