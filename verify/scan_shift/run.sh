#!/usr/bin/env bash
set -euo pipefail

usage="usage: $0 dcc_tile|dcc_top NETLIST CHAIN_REPORT [WORK_DIR]"
level=${1:?$usage}
netlist=${2:?$usage}
report=${3:?$usage}
work=${4:-build/scan/sim/$level}
here=$(dirname "$0")
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_shift: $*" >&2
  echo "SCAN SHIFT $level FAIL"
  exit 1
}

case $level in
  dcc_tile) defines=() ; extra=() ;;
  dcc_top) defines=(-DSCAN_TOP) ; extra=("$here/dcc_tile_unknown.sv") ;;
  *) fail "unknown level $level" ;;
esac
for file in "$netlist" "$report" "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$models/empty.v"; do
  [[ -r $file ]] || fail "cannot read $file"
done
command -v iverilog >/dev/null || fail "iverilog not found"
mkdir -p "$work"

# CELL MODELS
"$here/../common/cell_models.sh" "$work" || fail "cell models could not be built"
cells=("$work/cells_R.v" "$work/cells_L.v" "$work/cells_SL.v")

# CHAIN TABLE
# At the top, ports 5 to 20 carry the tile chains, which read low behind the clamps
# that scan_mode holds on while PD_CMP is off.
ports=$([[ $level == dcc_top ]] && echo 21 || echo 2)
stitched=$([[ $level == dcc_top ]] && echo 5 || echo 2)
plusargs=$(awk -v ports="$ports" -v stitched="$stitched" '
  $1 == "chain" { length_of[$2] = $4; polarity[$2] = ($5 == "inverted") }
  END {
    for (port = 0; port < ports; port++) {
      if ((port < stitched) != (port in length_of)) exit 1
      printf "+length%d=%d +polarity%d=%d ", port, length_of[port] + 0, port, polarity[port] + 0
    }
  }' "$report") || fail "$report does not list chains 0 to $((stitched - 1)) exactly"

# COMPILE AND SHIFT
iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$here/scan_shift_tb.sv" "${extra[@]}" "$netlist" "${cells[@]}" 2> "$work/compile.log" \
  || { grep -v 'sorry: ifnone' "$work/compile.log" >&2; fail "compilation failed"; }
# shellcheck disable=SC2086
vvp -n "$work/scan_shift.vvp" $plusargs | tee "$work/shift.log"
grep -q "^SCAN SHIFT $level PASS$" "$work/shift.log" || exit 1
