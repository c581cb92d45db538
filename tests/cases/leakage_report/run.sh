#!/usr/bin/env bash
# Runs tests/leakage_report.py on each case and checks its exit code and totals
set -u
cd "$(dirname "$0")"
script=../../leakage_report.py
failed=0

check() {
  local expected=$1 total=$2 output status
  shift 2
  output=$(python3 "$script" --lib SS=cells.lib --physical 'FILLER*' "$@" 2>&1)
  status=$?
  if [ "$status" -ne "$expected" ]; then
    echo "FAIL $*: exit $status, expected $expected"
    sed 's/^/  /' <<<"$output"
    failed=1
  elif [ -n "$total" ] && ! grep -q "^$total" <<<"$output"; then
    echo "FAIL $*: no line '$total'"
    sed 's/^/  /' <<<"$output"
    failed=1
  else
    echo "PASS $*: exit $status, $(tail -n 1 <<<"$output")"
  fi
}

# 2 x 1.5 nW LVT + 0.25 nW RVT = 3.25 nW; the top adds 0.25 nW to two copies
check 0 "block                    SS     all              4        0.003" --name block --def block.def
check 0 "total SS 0.007 uW" --name top --def top.def --block block=block.def
check 1 "" --name block --def block_when_only.def
check 1 "" --name block --def block_unknown_master.def
check 1 "" --name block --def block_short.def
check 1 "" --name block --def block_unparsed.def
check 1 "" --name block --def block_no_components.def
check 1 "" --name block --def no_such_file.def
check 1 "" --name top --def top.def --block other=block.def

exit $failed
