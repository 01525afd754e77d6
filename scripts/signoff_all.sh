#!/usr/bin/env bash
# every level from a clean checkout to GDS, ECOs included, the sign-off command at each level and the
# own checks; its failures are the next work
set -uo pipefail
cd "$(dirname "$0")/.."

summary=()

run() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    summary+=("$name passed")
  else
    summary+=("$name FAILED")
  fi
}

verdict() {
  local level=$1
  signoff run "signoff/$level.toml" -j 4
  local status=$?
  summary+=("$level verdict: $(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" "build/signoff/$level/report.json" 2>&1)")
  return $status
}

run tile-flow make tile-place tile-cts tile-route tile-final
run tile-eco make tile-eco
run tile-views make tile-views
run tile-signoff verdict gemm_tile
run top-flow make shingle_gemm-final SHINGLE_GEMM_TILE_VIEW=tile
run top-signoff verdict shingle_gemm
for level in gemm_tile shingle_gemm; do
  run "scan-shift-$level" make scan-shift LEVEL=$level
  run "clock-layers-$level" make clock-layers LEVEL=$level
done
run flat-timing make flat-timing
run slvt-share make slvt-share
run grade-present make grade-present
run reset-xcheck make reset-xcheck

printf '%s\n' "${summary[@]}"
! printf '%s\n' "${summary[@]}" | grep -q FAILED
