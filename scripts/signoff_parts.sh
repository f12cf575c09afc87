#!/usr/bin/env bash
# Sign-off parts side by side on lanes of cores, at most one part a lane
#
# Five sign-off runs at once took more than the machine's 47 GB (one was killed for memory), so the parts share
# fewer lanes: a part starts as soon as a lane is free, on that lane's cores, in the order given.
# Usage: signoff_parts.sh "CORES CORES ..." PART PART ...   (run by make signoff)
set -u
read -r -a free_lanes <<< "$1"
shift
queue=("$@")
logs=build/signoff-logs
mkdir -p "$logs"
declare -A lane_of
failed=0

start_part() {
  local name=$1 cores=$2
  {
    local start=$(date +%s)
    make --no-print-directory "$name" CORES="$cores" > "$logs/$name.log" 2>&1 || touch "$logs/$name.failed"
    echo "$name on cores $cores: $(( ($(date +%s) - start) / 60 )) min, from $(date -d @"$start" +%H:%M)" > "$logs/$name.time"
  } &
  lane_of[$!]=$cores
}

rm -f "$logs"/*.failed
while [ "${#queue[@]}" -gt 0 ] || [ "${#lane_of[@]}" -gt 0 ]; do
  while [ "${#queue[@]}" -gt 0 ] && [ "${#free_lanes[@]}" -gt 0 ]; do
    start_part "${queue[0]}" "${free_lanes[0]}"
    queue=("${queue[@]:1}")
    free_lanes=("${free_lanes[@]:1}")
  done
  wait -n
  for pid in "${!lane_of[@]}"; do
    if ! kill -0 "$pid" 2>/dev/null; then
      free_lanes+=("${lane_of[$pid]}")
      unset "lane_of[$pid]"
    fi
  done
done

for name in "$@"; do
  echo "== $name"
  cat "$logs/$name.log" "$logs/$name.time"
  if [ -e "$logs/$name.failed" ]; then failed=1; fi
done
exit $failed
