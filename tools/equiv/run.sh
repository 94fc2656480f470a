#!/usr/bin/env bash
# Usage: run.sh TOP NETLIST FOLDER SCAN
# Proves NETLIST equal to the source files of DESIGN_FILES with eqcheck, in
# FOLDER. SYNTH_LIBS names the Liberty files, SYNTH_STAGES the synthesis
# stages that guide the proof and EQUIV_CLOCKS the clock ports (default clk). With SCAN=1 the scan enable is held at 0 and the
# scan outputs are taken off both designs. Exit 0 only on a proof.
set -euo pipefail
top=$1
netlist=$2
folder=$3
scan=${4:-0}
tools=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses paths through links and inputs in its working folder.
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/report.json" "$folder/equiv.log"
mkdir -p "$folder/in"

# REFERENCE
libraries=()
for library in $SYNTH_LIBS; do
  libraries+=(--lib "$(realpath "$library")")
done
removed=()
if [ "$scan" = 1 ]; then
  removed=(--remove-port scan_out)
fi
gatesyn ref --top "$top" "${libraries[@]}" "${removed[@]}" --threads "${EQUIV_THREADS:-4}" \
  --findings "$folder/in/findings.txt" -o "$folder/in/reference.v" $DESIGN_FILES

# NETLIST
# The scan outputs become inner wires of the netlist's copy.
if [ "$scan" = 1 ]; then
  python3 - "$netlist" "$folder/in/netlist.v" "$top" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = text.index("module " + top)
header_end = text.index(";", start)
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[start:header_end])
body = re.sub(r"\boutput(\s*\[\d+:\d+\]\s*)scan_out\s*;", r"wire\1scan_out;", text[header_end:], count=1)
open(target, "w").write(text[:start] + header + body)
PYTHON
else
  cp "$netlist" "$folder/in/netlist.v"
fi
cp -r "$SYNTH_STAGES" "$folder/in/stages"

# JOB
library_list=$(for library in $SYNTH_LIBS; do printf "'%s', " "$(realpath "$library")"; done)
clocks=(${EQUIV_CLOCKS:-clk})
clock_list=$(for clock in "${clocks[@]}"; do printf "'%s', " "$clock"; done)
sed -e "s|@TOP@|$top|g" -e "s|@LIBRARIES@|${library_list%, }|" -e "s|@THREADS@|${EQUIV_THREADS:-4}|" \
  -e "s|@CLOCKS@|${clock_list%, }|" "$tools/job.yaml" > "$folder/job.yaml"
# With more than one clock the control rule is off: glitches and crossings
# are left to the sign-off command's crossings check.
if [ "${#clocks[@]}" -gt 1 ]; then
  echo "control_rule: off" >> "$folder/job.yaml"
fi
if [ "$scan" = 1 ]; then
  echo "constants: {scan_en: 0}" >> "$folder/job.yaml"
fi

cd "$folder"
status=0
eqcheck --config job.yaml || status=$?
echo "equivalence of $netlist: exit $status (0 proved, 1 not equal, 2 no answer, 3 and up refused or not run)"
exit $status
