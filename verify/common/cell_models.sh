#!/usr/bin/env bash
set -euo pipefail

work=${1:?usage: $0 WORK_DIR}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for file in "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$models/empty.v"; do
  [[ -r $file ]] || { echo "cell_models: cannot read $file" >&2; exit 1; }
done
mkdir -p "$work"

# RENAMED COPIES
# The kit ships RVT models only. The LVT and SLVT cells share their function, so their
# models are the RVT ones renamed, without the UDPs that the RVT file already defines.
# Flop and latch outputs get 50 ps, so that a flop behind a deeper clock branch cannot
# take its neighbour's new value in the same time step after the clock tree is built.
for vt in R L SL; do
  strip=$([[ $vt == R ]] || echo '/^primitive/,/^endprimitive/d')
  sed -e "$strip" \
      -e 's/^\([[:space:]]*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.05 (\2, \3);/' \
      -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" \
      "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models/empty.v" > "$work/cells_$vt.v"
done
grep -q 'buf #0.05 (QN' "$work/cells_R.v" || { echo "cell_models: no flop output found to delay" >&2; exit 1; }
