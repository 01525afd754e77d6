#!/usr/bin/env bash
# every level from a clean checkout to GDS, ECOs included, the sign-off command at each level and the
# own checks; its failures are the next work
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
times=$out/times.log
: > "$times"

# The top runs at the thread count that its makefile pins, so a value from the environment is dropped.
unset SHINGLE_GEMM_THREADS
top_views=(SHINGLE_GEMM_TILE_VIEW=tile TILE_VARIANT=split)

# A kept build folder is judged by content: sources unchanged since their last commit get that
# commit's time back, so that a stage whose inputs are unchanged is not run again.
python3 scripts/restore_mtimes.py || exit 1

# The flow's hook scripts are no prerequisites of its make targets, so a level's folder is removed
# when any file that its results rest on has changed since they were built. The ECO, view and
# picture scripts are left out, since their targets run every time.
fingerprint() {
  local inputs
  if [ "$1" = gemm_tile ]; then
    inputs=(Makefile rtl constraints/gemm_tile.func.sdc constraints/gemm_tile.shift.sdc constraints/grade.tcl
            flow/common flow/gemm_tile)
  else
    inputs=(Makefile rtl constraints flow)
  fi
  git ls-files -z -- "${inputs[@]}" \
    | grep -zv -e '/eco_[a-z]*\.tcl$' -e '/views\.tcl$' -e '_image\.tcl$' -e '_images\.tcl$' -e '_report\.tcl$' \
    | sort -z | xargs -0 sha256sum | sha256sum | cut -d ' ' -f 1
}
for level in gemm_tile shingle_gemm; do
  print=$(fingerprint $level) || exit 1
  stamp=build/flow/$level.fingerprint
  if [ -d build/flow/$level ] && [ "$(cat "$stamp" 2>/dev/null)" != "$print" ]; then
    echo "signoff_all: the inputs of $level changed since its build, so build/flow/$level is removed"
    rm -rf "build/flow/$level"
  fi
  mkdir -p build/flow
  echo "$print" > "$stamp"
done

declare -A status bg_pid
order=()

# stage NAME "DEPENDENCIES" COMMAND...
# A stage runs only when every stage it depends on has passed, and is marked skipped otherwise.
stage() {
  local name=$1 needs=$2
  shift 2
  order+=("$name")
  local need
  for need in $needs; do
    if [ "${status[$need]:-}" != passed ]; then
      echo "== $name: skipped, $need ${status[$need]:-not run}"
      echo "skipped  $name  $need ${status[$need]:-not run}" >> "$times"
      status[$name]=skipped
      return
    fi
  done
  echo "== $name: $*"
  echo "start    $name  $(date -u '+%F %T')" >> "$times"
  local start=$SECONDS
  if "$@" 2>&1 | tee "$out/$name.log"; then
    status[$name]=passed
  else
    status[$name]=FAILED
  fi
  echo "end      $name  $(date -u '+%F %T')  ${status[$name]}" >> "$times"
  echo "duration $name  $((SECONDS - start)) s" >> "$times"
}

# bg_stage NAME "DEPENDENCIES" COMMAND... runs a stage beside the ones that follow;
# join_stage NAME waits for it and takes its result.
bg_stage() {
  local name=$1
  ( stage "$@"; echo "${status[$name]}" > "$out/$name.status" ) &
  bg_pid[$name]=$!
}

join_stage() {
  local name=$1
  wait "${bg_pid[$name]}"
  status[$name]=$(cat "$out/$name.status" 2>/dev/null || echo FAILED)
  order+=("$name")
}

# verdict LEVEL JOBS: the tile's run goes beside the top's flow at 4 jobs; the top's comes last, with
# nothing beside it but the tile's run, at 8 (its DRC windows run one a job)
verdict() {
  signoff run "signoff/$1.toml" -j "$2"
}

# stamped STAGE OUTPUT COMMAND...: an ECO stage whose output exists and whose inputs' content stamp
# (scripts/stage_stamp.sh) equals the one written when that output was made is not run again.
# Otherwise the stamp goes, the command runs, and the stamp is written if it passes.
stamped() {
  local name=$1 output=$2
  shift 2
  local file=build/flow/$name.stamp print
  print=$(scripts/stage_stamp.sh "$name") || return 1
  if [ -f "$output" ] && [ "$(cat "$file" 2>/dev/null)" = "$print" ]; then
    echo "signoff_all: $name is up to date: $output exists and the stamp of its inputs, $print, is unchanged"
    return 0
  fi
  rm -f "$file"
  "$@" || return 1
  if [ "$(scripts/stage_stamp.sh "$name")" != "$print" ]; then
    echo "signoff_all: the inputs of $name changed while it ran"
    return 1
  fi
  echo "$print" > "$file"
}

# database that a sign-off configuration reads, with its [vars] filled in
signed_off_odb() {
  python3 - "signoff/$1.toml" <<'EOF'
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
path = config["files"]["odb"]
for name, value in config.get("vars", {}).items():
    path = path.replace("$" + name, value)
print(path)
EOF
}

# tile
stage tile-synth "" make tile-synth
stage tile-floorplan "tile-synth" make tile-floorplan
stage tile-place "tile-floorplan" make tile-place
stage tile-cts "tile-place" make tile-cts
stage tile-route "tile-cts" make tile-route
stage tile-final "tile-route" make tile-final
stage tile-eco-split "tile-final" stamped tile-eco-split build/flow/gemm_tile/results/asap7/gemm_tile/split/6_final.gds \
  make tile-eco-split
# The views read sign-off's own extraction of the tile, which a run of its parasitics check alone
# writes in minutes; the whole sign-off run of the tile then goes on beside the top's flow, at 4 jobs
# beside the top's 12 threads, and the top's sign-off, whose levels check reads its report, waits for it.
stage tile-rc "tile-eco-split" signoff run signoff/gemm_tile.toml --only parasitics --out build/signoff/gemm_tile_rc
bg_stage tile-signoff "tile-eco-split" verdict gemm_tile 4
stage tile-views "tile-rc" make tile-views TILE_VARIANT=split VIEW_SPEF_DIR=$PWD/build/signoff/gemm_tile_rc/parasitics

# top
# Each target below runs the chain of stages before it again, which finds them up to date.
stage top-synth "tile-views" make shingle_gemm-synth "${top_views[@]}"
stage top-floorplan "top-synth" make shingle_gemm-floorplan "${top_views[@]}"
stage top-place "top-floorplan" make shingle_gemm-place "${top_views[@]}"
stage top-cts "top-place" make shingle_gemm-cts "${top_views[@]}"
stage top-route "top-cts" make shingle_gemm-route "${top_views[@]}"
stage top-final "top-route" make shingle_gemm-final "${top_views[@]}"
stage top-eco "top-final" stamped top-eco build/flow/shingle_gemm/results/asap7/shingle_gemm/eco/6_final.gds \
  make shingle_gemm-eco "${top_views[@]}"
stage top-eco-hold "top-eco" stamped top-eco-hold build/flow/shingle_gemm/results/asap7/shingle_gemm/eco_hold/6_final.gds \
  make shingle_gemm-eco-hold "${top_views[@]}"
join_stage tile-signoff
stage top-signoff "top-eco-hold tile-signoff" verdict shingle_gemm 8

# own checks on the signed-off databases
tile_odb=$(signed_off_odb gemm_tile)
top_odb=$(signed_off_odb shingle_gemm)
stage scan-shift-gemm_tile "tile-eco-split" make scan-shift LEVEL=gemm_tile
stage clock-layers-gemm_tile "tile-eco-split" make clock-layers LEVEL=gemm_tile CLOCK_ODB="$tile_odb"
stage scan-shift-shingle_gemm "top-eco-hold" make scan-shift LEVEL=shingle_gemm
stage clock-layers-shingle_gemm "top-eco-hold" make clock-layers LEVEL=shingle_gemm CLOCK_ODB="$top_odb"
stage clock-slew-gemm_tile "tile-signoff" make clock-slew LEVEL=gemm_tile
stage clock-slew-shingle_gemm "top-signoff" make clock-slew LEVEL=shingle_gemm
stage flat-timing "tile-eco-split top-eco-hold" make flat-timing
stage slvt-share "tile-eco-split top-eco-hold" make slvt-share SLVT_TILE_ODB="$tile_odb" SLVT_TOP_ODB="$top_odb"
stage grade-present "" make grade-present
stage reset-xcheck "" make reset-xcheck
stage check-floorplan "tile-place" make check-floorplan
stage check-floorplan-top "top-place" make check-floorplan-top
stage check-floorplan-top-fault "top-place" make check-floorplan-top-fault
# The tables go beside the run's logs; doc/grade_tables.rst is updated from them by hand.
stage grade-report "tile-eco-split top-eco-hold" make grade-report GRADE_OUT="$out/grade_tables.rst" \
  GRADE_RUN="make signoff" GRADE_COMMIT="$(git describe --always --dirty)"
stage handoff "tile-views top-eco-hold" make handoff

# summary
failed=0
for name in "${order[@]}"; do
  [ "${status[$name]}" = passed ] || failed=$((failed + 1))
done
{
  echo
  printf '%-26s %-8s %s\n' stage result time
  for name in "${order[@]}"; do
    seconds=$(awk -v name="$name" '$1 == "duration" && $2 == name { print $3 }' "$times")
    if [ -n "$seconds" ]; then
      time=$(printf '%d:%02d:%02d' $((seconds / 3600)) $((seconds % 3600 / 60)) $((seconds % 60)))
    else
      time=-
    fi
    printf '%-26s %-8s %s\n' "$name" "${status[$name]}" "$time"
  done
  for level in gemm_tile shingle_gemm; do
    echo "$level verdict: $(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" \
      "build/signoff/$level/report.json" 2>&1 | tail -n 1)"
  done
  echo "total $((SECONDS / 3600)) h $((SECONDS % 3600 / 60)) min, $failed stages failed or skipped"
} | tee -a "$times"

[ "$failed" -eq 0 ]
