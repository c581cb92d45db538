#!/usr/bin/env bash
# Runs tests/lef_compare.py on each case against block.lef and checks its exit code
set -u
cd "$(dirname "$0")"
script=../../lef_compare.py
failed=0

check() {
  local candidate=$1 expected=$2 output status
  output=$(python3 "$script" block.lef "$candidate" 2>&1)
  status=$?
  if [ "$status" -eq "$expected" ]; then
    echo "PASS $candidate: exit $status, $(tail -n 1 <<<"$output")"
  else
    echo "FAIL $candidate: exit $status, expected $expected"
    sed 's/^/  /' <<<"$output"
    failed=1
  fi
}

check block_copy.lef 0
check block_reordered.lef 0
check block_obs_changed.lef 0
check block_moved_pin.lef 1
check block_missing_pin.lef 1
check block_wider.lef 1
check block_truncated.lef 2
check block_unknown_statement.lef 2
check no_such_file.lef 2

exit $failed
