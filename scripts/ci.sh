#!/usr/bin/env bash
# Landing checks, one make target each; every step runs, and the summary counts them
set -u
cd "$(dirname "$0")/.."

steps=(
  "function of the RTL with ECO 1's patch: signoff lock, design, bench, coverage and mutants|make signoff-function"
  "function of the RTL without the patch: signoff lock, design and bench|make signoff-function-base"
  "model self-test|make model-test"
  "seed words followed to their writes|make seed-probe"
  "reset state and unreachable states on the RTL|make state-probe"
  "failure records written within 8 edges of their take|make log-probe"
  "refused pattern starts at their longest, and the probe's own faults|make refusal-probe refusal-probe-fails"
  "failing-beat enables against the model's maps, records and counters|make first-fail-probe"
  "resets between edges, dumps cut by a log reset, core resets during a pointer handover and a log write, tap writes during a fill, admission, scan shift and the reset nets in scan test|make corner-probe"
  "the probes on the RTL with ECO 1's patch|make eco-probes"
  "flow through global placement|make place"
  "equivalence of the placed netlist with the RTL|make equivalence"
  "constraints and taps on the placed design|make early"
  "floorplan and scan targets|make check-floorplan"
  "floorplan check rejects a faulty floorplan|make check-floorplan-fails"
  "spare reach on A's routed layout, and its rejection without two groups|make check-spares check-spares-fails"
  "trunk check rejects a moved branch buffer and swapped branches on A's routed layout|make check-trunk-fails"
  "stepping B placed on A's routed netlist|make b-place"
  "stepping B floorplan and scan targets|make check-floorplan-b"
  "stepping B pins against A's|make check-pins-b PIN_CHECK_DEF=build/xru_b/detail_place.def"
  "pin check rejects moved and reordered pins|make check-pins-b-fails"
  "constraints and taps on B's placed design|make early-b"
  "view check rejects faulty views|make views-check-fails"
  "150 MHz grade: signoff lock and design|make signoff-150-function-ci"
  "150 MHz grade: synthesis at 6.66 ns and the early checks on its netlist|make early-150-netlist"
  "150 MHz grade: placement on B's outline, and the equivalence of the placed netlist with the patched RTL|make grade-place grade-equivalence"
  "150 MHz grade: floorplan and scan targets|make grade-check-floorplan"
)

passed=0
failed=0
mkdir -p build/ci
for step in "${steps[@]}"; do
  name="${step%%|*}"
  command="${step#*|}"
  log="build/ci/$(echo "$name" | tr -c 'a-z0-9' '_' | cut -c1-40).log"
  start=$(date +%s)
  if $command > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/      /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
