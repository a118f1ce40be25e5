#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
passed=0
failed=0

# expect CASE EXIT_CODE
expect() {
  local status=0
  python3 "$root/scripts/slvt_share.py" "$cases/$1" > /dev/null 2>&1 || status=$?
  if [ "$status" -eq "$2" ]; then
    echo "ok    $1 (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL  $1 (exit $status, expected $2)"
    failed=$((failed + 1))
  fi
}

expect slvt_over.v 1
expect slvt_under.def 0
expect slvt_empty.v 2

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
