#!/bin/bash
# Run-time copies of the kit's RVT cell models, renamed for LVT and SLVT, for
# gate-level runs that write activity. The simulator leaves library and
# cell-defined modules out of its activity file and the netlists carry no
# timescale, so both directives are taken out. The primitives stay in the RVT
# copies alone.
set -euo pipefail
models=$1
out=$2
mkdir -p "$out"
rm -f "$out"/*.v "$out"/models.f
for file in "$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v; do
  [ -f "$file" ] || { echo "cell_models: no $file" >&2; exit 1; }
  base=$(basename "$file" .v)
  for vt in R L SL; do
    copy="$out/${base/RVT/${vt}VT}_$vt.v"
    primitives=""
    if [ "$vt" != R ]; then
      primitives='/^primitive/,/^endprimitive/d'
    fi
    sed -e '/^[[:space:]]*`\(end\)\?celldefine/d' -e '/^[[:space:]]*`timescale/d' -e "$primitives" \
      -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" "$file" > "$copy"
    echo "$copy" >> "$out/models.f"
  done
done
