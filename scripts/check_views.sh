#!/usr/bin/env bash
# Hand-off views read back, one timer session a part; every part runs, and the record lists each result
set -u
cd "$(dirname "$0")/.."

out=$CHECK_OUT
mkdir -p "$out"
record=$out/views.rpt
: > "$record"
failed=0

# One part: its log, and what it passed or failed in the record
part() {
  local name=$1
  shift
  local log=$out/views_$name.log
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then status=pass; else status=FAIL; failed=1; fi
  if grep -q '\[WARNING STA-\|\[ERROR' "$log"; then
    status=FAIL
    failed=1
    grep -m 5 '\[WARNING STA-\|\[ERROR' "$log" | sed "s/^/FAIL $name: /" >> "$record"
  fi
  grep -E '^(pass|FAIL|note)' "$log" | sed "s/^/$name: /" >> "$record"
  echo "$status $name ($(( $(date +%s) - start )) s, $log)" >> "$record"
}

CHECK_PART=abstract part abstract $OPENROAD scripts/check_views.tcl

CHECK_PART=slow CHECK_LIBS="$CHECK_SLOW_LIBS" CHECK_SPEF=$CHECK_MAX_SPEF CHECK_SDC=$CHECK_FUNC_SDC \
  part slow $OPENROAD scripts/check_views.tcl
CHECK_PART=fast CHECK_LIBS="$CHECK_FAST_LIBS" CHECK_SPEF=$CHECK_MIN_SPEF CHECK_SDC=$CHECK_FUNC_SDC \
  part fast $OPENROAD scripts/check_views.tcl
CHECK_PART=slow CHECK_LIBS="$CHECK_SLOW_LIBS" CHECK_SPEF=$CHECK_MAX_SPEF CHECK_SDC=$CHECK_SHIFT_SDC \
  part shift $OPENROAD scripts/check_views.tcl

CHECK_PART=slow_clock CHECK_LIBS="$CHECK_SLOW_LIBS" CHECK_SPEF=$CHECK_MAX_SPEF CHECK_SDC=$CHECK_FUNC_SDC \
  CHECK_SLEWS=$out/views_slow.log part slow_clock $OPENROAD scripts/check_views.tcl
CHECK_PART=fast_clock CHECK_LIBS="$CHECK_FAST_LIBS" CHECK_SPEF=$CHECK_MIN_SPEF CHECK_SDC=$CHECK_FUNC_SDC \
  CHECK_SLEWS=$out/views_fast.log part fast_clock $OPENROAD scripts/check_views.tcl

CHECK_ARRIVALS="$out/views_slow.log $out/views_fast.log $out/views_slow_clock.log $out/views_fast_clock.log" CHECK_MODE_SDC=$CHECK_SOURCE_SDC \
  part liberty python3 scripts/check_liberty.py

grep -E 'FAIL|^pass [a-z_]+ \(' "$record"
if [ "$failed" -ne 0 ]; then
  echo "View check failed; every item is in $record"
  exit 1
fi
echo "View check passed; every item is in $record"
