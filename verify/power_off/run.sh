#!/usr/bin/env bash
set -euo pipefail

usage="usage: $0 NETLIST [TILE_NETLIST] [WORK_DIR]"
netlist=$(realpath "${1:?$usage}")
tile_netlist=$(realpath "${2:-build/dcc_tile/synth.v}")
work=${3:-build/verify/power_off}
here=$(realpath "$(dirname "$0")")

fail() {
  echo "power_off: $*" >&2
  echo "POWER OFF FAIL"
  echo "power_off: 0 passed, 1 failed"
  exit 1
}

for file in "$netlist" "$tile_netlist"; do
  [[ -r $file ]] || fail "cannot read $file"
done
command -v iverilog >/dev/null || fail "iverilog not found"
mkdir -p "$work"
work=$(realpath "$work")
"$here/../common/cell_models.sh" "$work/cells" || fail "no cell models"

# STIMULUS AND EXPECTED RESULTS
python3 "$here/prepare.py" "$netlist" "$tile_netlist" "$work" || fail "no stimulus"

# COMPILE AND RUN
# The run reads its block files from the work folder.
iverilog -g2012 -I "$work" -s power_off_tb -o "$work/power_off.vvp" \
  "$here/power_off_tb.sv" "$netlist" "$tile_netlist" "$work"/cells/cells_{R,L,SL}.v 2> "$work/compile.log" \
  || { grep -v 'sorry: ifnone' "$work/compile.log" >&2; fail "compilation failed"; }
(cd "$work" && timeout 1800 vvp -n power_off.vvp) | tee "$work/power_off.log" || fail "simulation failed"
grep -q "^POWER OFF PASS$" "$work/power_off.log"
