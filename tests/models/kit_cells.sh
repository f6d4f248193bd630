#!/usr/bin/env bash
# Kit cell models for Icarus (kit_cells.sh OUTPUT.v)
set -euo pipefail

out=${1:?usage: kit_cells.sh OUTPUT.v}
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
files=(
  asap7sc7p5t_AO_RVT_TT_201020.v
  asap7sc7p5t_INVBUF_RVT_TT_201020.v
  asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v
  empty.v
)
for file in "${files[@]}"; do
  if [[ ! -f $stdcell/$file ]]; then
    echo "kit_cells: missing $stdcell/$file" >&2
    exit 1
  fi
done

# The kit models only the R flavour. The L and SL cells share its functions, so
# the same text serves under their names. Flop and latch outputs get 10 ps:
# with none, a flop behind a clock gate takes its neighbour's new value in the
# same time step and a shift loses a bit.
mkdir -p "$(dirname "$out")"
: >"$out.tmp"
for vt in R L SL; do
  for file in "${files[@]}"; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" \
           -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
           "$stdcell/$file" >>"$out.tmp"
  done
done

delayed=$(grep -c 'buf #0.01 (' "$out.tmp" || true)
if (( delayed == 0 )); then
  echo "kit_cells: no flop output found to delay in $stdcell" >&2
  exit 1
fi
mv "$out.tmp" "$out"
