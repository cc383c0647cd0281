#!/bin/sh
# Builds a copy of the project whose tiles drive res_valid high in reset, so the tiles' outputs are
# not zero when the clamps open, and runs the top's bench on it. The clamp_change assertion of
# dcc_top must fire there. Usage: clamp_change_bad.sh WORK_DIR
set -e
work=${1:?work folder}
rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb designs signoff model tests "$work"/
sed -i 's/      res_valid <= 1'"'"'b0;/      res_valid <= 1'"'"'b1;/' "$work/rtl/dcc_tile_result.sv"
grep -q "res_valid <= 1'b1;" "$work/rtl/dcc_tile_result.sv" || { echo "clamp_change_bad: the damage did not apply" >&2; exit 1; }
cd "$work"
signoff run signoff/dcc_top.toml -j 2 --out build/bench --only bench > bench.log 2>&1 || true
if grep -rqI --include='*.log' "Assertion failed in [^ ]*clamp_change" build/bench/bench; then
  echo "clamp_change_bad: the clamp_change assertion fired, as it must"
else
  echo "clamp_change_bad: the clamp_change assertion did not fire" >&2
  exit 1
fi
