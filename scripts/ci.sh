#!/usr/bin/env bash
# every landing: model, documents, sign-off of sources and bench with mutants, the tile through
# placement, early constraint checks of both levels, the floorplan rules, the reset check and the
# hand-off check on a sample folder
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

# a step runs with its log in build/ci and leaves its exit status beside it
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "build/ci/$name.status"
}

# signoff prints its verdict last; PARTIAL is the best that an --only or --early run can give
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" -j 4 2>&1 | tee "$log"
  tail -n 1 "$log" | grep -q '^SIGNOFF PARTIAL'
}

tile_checks() {
  step tile-early signoff_partial build/ci/tile-early.signoff signoff/gemm_tile.toml \
    --early build/flow/gemm_tile/results/asap7/gemm_tile/base/3_place.odb --out build/signoff/ci_tile_early
  step floorplan-rules make check-floorplan
  step floorplan-rules-fault make check-floorplan-fault
}

# the top is synthesized against views written from the placed tile
top_checks() {
  step top-synth make shingle_gemm-synth SHINGLE_GEMM_TILE_VIEW=placed
  [ "$(cut -d' ' -f1 build/ci/top-synth.status)" = 0 ] || return
  step top-early signoff_partial build/ci/top-early.signoff signoff/shingle_gemm.toml \
    --early build/flow/shingle_gemm/results/asap7/shingle_gemm/base/1_2_yosys.v --out build/signoff/ci_top_early
}

tile_lane() {
  step tile-place make tile-place
  [ "$(cut -d' ' -f1 build/ci/tile-place.status)" = 0 ] || return
  tile_checks &
  top_checks &
  wait
}

sources_lane() {
  step top-sources signoff_partial build/ci/top-sources.signoff signoff/shingle_gemm.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_shingle_gemm
  step tile-sources signoff_partial build/ci/tile-sources.signoff signoff/gemm_tile.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_gemm_tile
}

quick_lane() {
  step model make model-test
  step documents make docs-check
  step reset-xcheck make reset-xcheck
  step reset-xcheck-fault make reset-xcheck-fault
  step grade-present make grade-present
  step grade-present-fault make grade-present-fault
  step handoff-check-fault make handoff-check-fault
  step corridor-reset-proof make corridor-reset-proof
  step power-sources make power-sources
  step power-sources-fault make power-sources-fault
}

tile_lane &
sources_lane &
quick_lane &
wait

passed=0
failed=0
for name in model documents reset-xcheck reset-xcheck-fault grade-present grade-present-fault handoff-check-fault \
            corridor-reset-proof power-sources power-sources-fault \
            top-sources tile-sources \
            tile-place tile-early floorplan-rules floorplan-rules-fault top-synth top-early; do
  if [ -f "build/ci/$name.status" ]; then
    read -r status seconds < "build/ci/$name.status"
  else
    status=missing
    seconds=0
  fi
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed ($seconds s)"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED ($status, $seconds s); last lines of build/ci/$name.log:"
    tail -n 15 "build/ci/$name.log" 2>/dev/null | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
