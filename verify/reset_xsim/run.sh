#!/usr/bin/env bash
set -euo pipefail

usage="usage: $0 dcc_tile|dcc_top NETLIST [TILE_NETLIST] [WORK_DIR]"
level=${1:?$usage}
netlist=${2:?$usage}
tile_netlist=${3:-build/dcc_tile/synth.v}
work=${4:-build/verify/reset_xsim/$level}
here=$(dirname "$0")

fail() {
  echo "reset_xsim: $*" >&2
  echo "RESET XSIM $level FAIL"
  echo "reset_xsim: 0 passed, 1 failed"
  exit 1
}

case $level in
  dcc_tile) defines=() ; netlists=("$netlist") ;;
  dcc_top) defines=(-DRESET_TOP) ; netlists=("$netlist" "$tile_netlist") ;;
  *) fail "unknown level $level" ;;
esac
for file in "${netlists[@]}"; do
  [[ -r $file ]] || fail "cannot read $file"
done
command -v iverilog >/dev/null || fail "iverilog not found"
mkdir -p "$work"
"$here/../common/cell_models.sh" "$work/cells" || fail "no cell models"

# COMPILE AND RUN
iverilog -g2012 "${defines[@]}" -s reset_xsim_tb -o "$work/reset_xsim.vvp" \
  "$here/reset_xsim_tb.sv" "${netlists[@]}" "$work"/cells/cells_{R,L,SL}.v 2> "$work/compile.log" \
  || { grep -v 'sorry: ifnone' "$work/compile.log" >&2; fail "compilation failed"; }
timeout 900 vvp -n "$work/reset_xsim.vvp" | tee "$work/reset.log" || fail "simulation failed"
grep -q "^RESET XSIM $level PASS$" "$work/reset.log"
