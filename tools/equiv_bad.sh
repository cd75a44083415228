#!/usr/bin/env bash
set -euo pipefail

# SETTINGS
proof=$(realpath "${EQUIV_DIR:-build/equiv}")
work=$(realpath -m "${EQUIV_BAD_DIR:-build/equiv_bad}")
register=${EQUIV_BAD_REGISTER:-u_apply/products_q[884]}
read -r -a checker <<< "${EQUIV:-eqcheck --config}"

for input in "$proof/job.yaml" "$proof/in/ref.v" "$proof/in/net.v" "$proof/in/stages"; do
  if [ ! -e "$input" ]; then
    echo "equivalence bad case: $input is missing, run the proof first"
    exit 1
  fi
done

# WORK FOLDER
rm -rf "$work"
mkdir -p "$work/in"
cp -al "$proof/in/ref.v" "$proof/in/stages" "$work/in/"
cp "$proof/job.yaml" "$work/job.yaml"

# PLANTED FAULT
# One bit of the apply array's partial products is stored inverted. The
# signoff RTL comparison leaves these registers to random cycles, so the
# fault shows that the proof reaches them through tx_out_data.
python3 - "$proof/in/net.v" "$work/in/net.v" "$register" <<'EOF'
import re
import sys

source, target, register = sys.argv[1:]
text = open(source).read()
instance = re.escape("\\" + register + "$_DFF_P_")
pattern = re.compile(r"(\n\s*\w+\s+" + instance + r"\s*\((?:(?!\);).)*?\.D\()([^)]+)\)", re.S)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"{source}: {len(found)} registers named {register}, expected one")
net = found[0][1].strip()
text = pattern.sub(lambda match: match.group(1) + "planted_fault_n)", text, count=1)
header, end, body = text.partition(");")
cell = f"\n INVx1_ASAP7_75t_R planted_fault (.A({net}),\n    .Y(planted_fault_n));"
body = "\n wire planted_fault_n;" + body.replace("\nendmodule", cell + "\nendmodule", 1)
with open(target, "w") as out:
    out.write(header + end + body)
print(f"planted: {register} takes the complement of {net}")
EOF

# CHECK
# Only exit 1, a difference found, passes. A proof or no answer means the
# run cannot be trusted to see a wrong product.
cd "$work"
status=0
"${checker[@]}" job.yaml > run.log 2>&1 || status=$?
grep -E "Found difference for|Verdict:" run.log | cut -c 1-300 || true
if [ "$status" -ne 1 ]; then
  echo "equivalence bad case: FAIL (exit $status), the planted fault in $register was not found"
  exit 1
fi
echo "equivalence bad case: PASS, the planted fault in $register was found"
