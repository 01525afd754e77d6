#!/usr/bin/env bash
# stage_stamp.sh STAGE: prints the content stamp of the inputs of an ECO stage of make signoff
#
# The ECO targets run again at each make signoff, since their scripts are no prerequisites of a
# make rule. make signoff skips such a stage when the stage's outputs exist and this stamp equals
# the one written when they were made, so a stage is redone when the content of its inputs changes,
# not their dates. The inputs are the database that the stage starts from, its scripts and make
# rules, the constraints it reads and, at the top, the tile's views and GDS. The tools are those of
# the machine; a new machine begins with an empty build folder. Fails on an unknown stage or a
# missing input.
set -euo pipefail
cd "$(dirname "$0")/.."
tile=build/flow/gemm_tile/results/asap7/gemm_tile
top=build/flow/shingle_gemm/results/asap7/shingle_gemm
case "${1:-}" in
  tile-eco-split)
    inputs=("$tile/base/6_final.odb" "$tile/base/6_final.sdc" "$tile/base/6_final.spef"
            Makefile flow/gemm_tile/config.mk flow/gemm_tile/eco_split.tcl
            constraints/gemm_tile.func.sdc constraints/gemm_tile.shift.sdc constraints/grade.tcl) ;;
  top-eco)
    inputs=("$top/base/6_final.odb" "$top/base/6_final.sdc"
            build/flow/shingle_gemm/reports/asap7/shingle_gemm/base/5_route_drc.rpt
            Makefile flow/shingle_gemm/shingle_gemm.mk flow/shingle_gemm/config.mk
            flow/shingle_gemm/eco_timing.tcl flow/shingle_gemm/region_claim.tcl
            constraints/shingle_gemm.func.sdc constraints/shingle_gemm.shift.sdc constraints/grade.tcl
            build/flow/gemm_tile/views/gemm_tile.lef build/flow/gemm_tile/views/gemm_tile_slow.lib
            build/flow/gemm_tile/views/gemm_tile_fast.lib build/flow/gemm_tile/views/gemm_tile_typical.lib
            "$tile/split/6_final.gds") ;;
  top-eco-hold)
    inputs=("$top/eco/6_final.odb" "$top/eco/6_1_fill.sdc"
            build/flow/shingle_gemm/reports/asap7/shingle_gemm/eco/5_eco_route_drc.rpt
            Makefile flow/shingle_gemm/shingle_gemm.mk flow/shingle_gemm/config.mk flow/shingle_gemm/eco_hold.tcl
            constraints/shingle_gemm.func.sdc constraints/shingle_gemm.shift.sdc constraints/grade.tcl
            build/flow/gemm_tile/views/gemm_tile.lef build/flow/gemm_tile/views/gemm_tile_slow.lib
            build/flow/gemm_tile/views/gemm_tile_fast.lib build/flow/gemm_tile/views/gemm_tile_typical.lib
            "$tile/split/6_final.gds") ;;
  *) echo "stage_stamp: unknown stage '${1:-}'" >&2; exit 2 ;;
esac
for file in "${inputs[@]}"; do
  [ -f "$file" ] || { echo "stage_stamp: $1: input $file is missing" >&2; exit 1; }
done
sha256sum "${inputs[@]}" | sha256sum | cut -d ' ' -f 1
