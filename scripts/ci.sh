#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous integration steps with a pass and fail count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# ---------------------------------------------------------------- steps
# Each step is a make target at a level; later steps read what earlier ones
# built, so a failed step usually fails the ones after it too.
steps=(
  coadd:bench
  coadd:xstate
  coadd:accum-window
  coadd:synth
  coadd:eco
  coadd:check-route
  coadd:check-floorplan
  coadd:xstate-netlist
  coadd:early
  coadd:equiv
  coadd:equiv-release
)

mkdir -p build/ci
passed=0
failed=0
failed_steps=()

for step in "${steps[@]}"; do
  level=${step%%:*}
  target=${step#*:}
  log="build/ci/$level-$target.log"
  start=$(date +%s)
  if make --no-print-directory LEVEL="$level" "$target" > "$log" 2>&1; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_steps+=("$step")
    tail -40 "$log"
  fi
  printf '%-5s %-28s %5d s  %s\n' "$result" "$step" $(( $(date +%s) - start )) "$log"
done

# ---------------------------------------------------------------- summary
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
