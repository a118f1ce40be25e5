#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d /tmp/hsiao_tb.XXXXXX)
trap 'rm -rf "$work"' EXIT

verilator --binary --timing -j 2 -Wno-fatal \
  --top-module hsiao_tb --Mdir "$work/obj" \
  "$root/rtl/common/cmt_pkg.sv" \
  "$root/rtl/bank/cmt_hsiao_encode.sv" \
  "$root/rtl/bank/cmt_hsiao_syndrome.sv" \
  "$root/rtl/bank/cmt_hsiao_correct.sv" \
  "$root/tests/unit/hsiao_tb.sv" > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  echo "hsiao: build failed"
  exit 1
}

status=0
"$work/obj/Vhsiao_tb" +verilator+quiet > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"

# Pass only on a clean exit and a closing count with no failure.
if [ "$status" -ne 0 ]; then
  echo "hsiao: simulation exited with $status"
  exit 1
fi
if ! grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$work/run.log"; then
  echo "hsiao: no passing summary line"
  exit 1
fi
