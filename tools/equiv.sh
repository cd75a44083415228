#!/usr/bin/env bash
set -euo pipefail

# SETTINGS
top=${DESIGN:-crestone_dpd}
netlist=$(realpath "${EQUIV_NETLIST:-build/final/$top.v}")
synth_netlist=$(realpath "${EQUIV_SYNTH_NETLIST:-build/synth/$top.v}")
threads=${EQUIV_THREADS:-4}
wall_s=${EQUIV_WALL_S:-1800}
read -r -a cell_libs <<< "${EQUIV_LIBS:?standard cell libraries needed}"
read -r -a macro_libs <<< "${EQUIV_MACRO_LIBS:-}"
read -r -a macros <<< "${EQUIV_MACROS:-}"
read -r -a sources <<< "${EQUIV_RTL:?RTL files needed}"
read -r -a defines <<< "${EQUIV_DEFINES:-}"
read -r -a checker <<< "${EQUIV:-eqcheck --config}"

# WORK FOLDER
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with the inputs one level below.
work=$(realpath -m "${EQUIV_DIR:-build/equiv}")
rm -rf "$work"
mkdir -p "$work/in" "$work/synth"

# REFERENCE
# The RTL ties scan_out low and the chains are stitched after placement, so
# the port is left out of both designs.
ref_options=(--top "$top" --remove-port scan_out --threads "$threads")
for define in "${defines[@]}"; do
  ref_options+=(-D "$define")
done
for file in "${cell_libs[@]}"; do
  ref_options+=(--lib "$file")
done
for macro in "${macros[@]}"; do
  ref_options+=(--blackbox "$macro")
done
gatesyn ref "${ref_options[@]}" --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "${sources[@]}" 2>&1 | tee "$work/ref.log"

# The macros are boxes defined by their Liberty, which the stage netlists
# need too, so the box file of the reference is not used.
rm -f "$work/in/ref.v.boxes"

# SYNTHESIS STAGES
# Without the stages the search finds no relation between the registers
# in 20 minutes. The synthesis script is rerun unchanged with the
# stages added, and its netlist must match the one of the flow.
SYNTH_DIR="$work/synth" gatesyn -e \
  'rename synthesize synthesize_plain' \
  "proc synthesize {args} { synthesize_plain {*}\$args -stages $work/in/stages }" \
  'source tools/synth.tcl' > "$work/synth/synth.log" 2>&1 ||
  { tail -n 20 "$work/synth/synth.log"; exit 1; }
if ! cmp -s "$work/synth/$top.v" "$synth_netlist"; then
  echo "equivalence: the stages come from a netlist unlike $synth_netlist"
  exit 1
fi

# NETLIST COPY
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
header, end, body = text.partition(");")
name, ports = header.split("(", 1)
kept = [port.strip() for port in ports.split(",") if port.strip() != "scan_out"]
body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
if count != 1 or len(kept) == len(ports.split(",")):
    sys.exit(f"{source}: no scan_out port to take off")
with open(target, "w") as out:
    out.write(name + "(" + ",\n    ".join(kept) + end + body)
EOF

# JOB
# Macro libraries go last, since they are in other units.
quoted=$(printf "'%s', " "${cell_libs[@]}" "${macro_libs[@]}")
sed -e "s|@TOP@|$top|" \
    -e "s|@LIBERTY@|${quoted%, }|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@WALL_S@|$wall_s|" \
    tools/equiv_job.tmpl > "$work/job.yaml"

# CHECK
# Only exit 0 is a proof. Exit 2 (no answer) can hide a real difference.
cd "$work"
status=0
"${checker[@]}" job.yaml 2>&1 | tee run.log || status=$?
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL (exit $status), see $work/eqcheck.log"
  exit 1
fi
echo "equivalence: PASS, $netlist equals the RTL"
