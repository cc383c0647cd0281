#!/usr/bin/env bash
set -euo pipefail

usage="usage: $0 [--must-fail] [--seeds N] [--late-within PS] RING_RTL [WORK_DIR]"
must_fail=0
seeds=200
late_within=943
while [[ ${1:-} == --* ]]; do
  case $1 in
    --must-fail) must_fail=1 ; shift ;;
    --seeds) seeds=${2:?$usage} ; shift 2 ;;
    --late-within) late_within=${2:?$usage} ; shift 2 ;;
    *) echo "$usage" >&2 ; exit 1 ;;
  esac
done
ring=${1:?$usage}
work=${2:-build/verify/status_crossing/node}
here=$(dirname "$0")
rtl=$here/../../rtl
jobs=${STATUS_CROSSING_JOBS:-2}

fail() {
  echo "status_crossing: $*" >&2
  echo "status_crossing: 0 passed, 1 failed"
  exit 1
}

for file in "$ring" "$rtl/dcc_sync.sv" "$rtl/dcc_top_control.sv"; do
  [[ -r $file ]] || fail "cannot read $file"
done
command -v iverilog >/dev/null || fail "iverilog not found"
rm -rf "$work"
mkdir -p "$work"

# COMPILE
iverilog -g2012 -s status_crossing_tb -o "$work/status_crossing.vvp" "$here/status_crossing_tb.sv" \
  "$rtl/dcc_sync.sv" "$rtl/dcc_top_control.sv" "$ring" 2> "$work/compile.log" \
  || { grep -v 'sorry: constant selects' "$work/compile.log" >&2; fail "compilation failed"; }

# SEEDS
# Every run must end with its own verdict. A crash or a time-out counts as broken.
start=$(date +%s)
seq 1 "$seeds" | xargs -P "$jobs" -I{} sh -c \
  "timeout 120 vvp -n '$work/status_crossing.vvp' +seed={} +late_within_ps=$late_within > '$work/seed_{}.log' 2>&1 || true"
passed=$(cat "$work"/seed_*.log | grep -cx 'STATUS CROSSING PASS' || true)
failed=$(cat "$work"/seed_*.log | grep -c '^STATUS CROSSING FAIL' || true)
broken=$((seeds - passed - failed))
elapsed=$(( $(date +%s) - start ))
checked=$(awk '/^reads /{sum += $8} END {print sum + 0}' "$work"/seed_*.log)

if [[ $must_fail -eq 1 ]]; then
  [[ $broken -eq 0 ]] || fail "$broken of $seeds seeds ended without a verdict on $ring"
  [[ $failed -gt 0 ]] || fail "every seed passed on $ring, which must fail"
  grep -h -m 1 '^ERROR' "$work"/seed_*.log | head -n 3 || true
  echo "status_crossing: $ring failed $failed of $seeds seeds in $elapsed s, as it must"
  exit 0
fi

grep -h -m 1 '^ERROR' "$work"/seed_*.log | head -n 5 || true
echo "status_crossing: $seeds seeds in $elapsed s, $checked reads with bit 2 at 0 checked"
echo "status_crossing: $passed passed, $((failed + broken)) failed"
[[ $passed -eq $seeds ]]
