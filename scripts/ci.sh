#!/usr/bin/env bash
# every landing: model, documents, sign-off of sources and bench, mutants, the tile through
# global placement, early constraint checks and the floorplan rules
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "-- $name FAILED ($((SECONDS - start)) s)"
  fi
}

# signoff prints its verdict last; PARTIAL is the best an --only or --early run can give
verdict() {
  local log=$1
  shift
  signoff run "$@" -j 4 2>&1 | tee "$log"
  tail -n 1 "$log" | grep -q '^SIGNOFF PARTIAL'
}

mkdir -p build/ci

step model python3 -m unittest model.test_model
step documents python3 scripts/check_docs.py doc/*.rst README.rst runs/*.rst
step tile-sources verdict build/ci/tile_sources.log signoff/gemm_tile.toml --only lock,design,bench,mutants --out build/signoff/ci_gemm_tile
step top-sources verdict build/ci/top_sources.log signoff/shingle_gemm.toml --only lock,design,bench,mutants --out build/signoff/ci_shingle_gemm
step tile-place make tile-gate
step tile-early verdict build/ci/tile_early.log signoff/gemm_tile.toml --early build/flow/gemm_tile/results/asap7/gemm_tile/base/3_3_place_gp.odb
step top-synth make top-synth
step top-early verdict build/ci/top_early.log signoff/shingle_gemm.toml --early build/flow/shingle_gemm/results/asap7/shingle_gemm/base/1_2_yosys.v
step floorplan-rules make check-floorplan

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
