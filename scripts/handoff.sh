#!/bin/bash
# The hand-off set of one revision, from its routed databases and views:
#   scripts/handoff.sh REVISION OUT
# REVISION a0 takes every level from build/LEVEL; b0 takes the allocator
# from its metal-only layout (build/b0/layout) and the top from its B0
# stream (build/b0/top), and the replica from build/cram_replica, which B0
# does not change. Each file named below must exist; a missing one stops
# the script with its name, so a partial set is never left as complete.
set -euo pipefail

revision=$1
out=$2
base=build/LEVEL/results/asap7/LEVEL/base

case $revision in
  a0)
    top=${base//LEVEL/cram_top}
    alloc=${base//LEVEL/cram_alloc}
    top_views=build/cram_top
    alloc_report=build/signoff/cram_alloc/report.json
    top_report=build/signoff/cram_top/report.json
    ;;
  b0)
    top=build/b0/top/results/asap7/cram_top/b0
    alloc=build/b0/layout/results/asap7/cram_alloc/b0
    top_views=build/b0/top
    alloc_report=build/signoff/cram_alloc_b0/report.json
    top_report=build/signoff/cram_top_b0/report.json
    ;;
  *)
    echo "handoff: revision $revision is neither a0 nor b0" >&2
    exit 1
    ;;
esac
replica=${base//LEVEL/cram_replica}
replica_report=build/signoff/cram_replica/report.json

need() {
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "handoff $revision: missing $file" >&2
      exit 1
    fi
  done
}

rm -rf "$out"
mkdir -p "$out/signoff"

# the block: full GDS, abstract and one Liberty per corner
need "$top/6_final.gds" "$top_views/cram_top.lef" "$top_views"/cram_top_{slow,fast,typical}.lib
cp "$top/6_final.gds" "$out/cram_top.gds"
cp "$top_views/cram_top.lef" "$top_views"/cram_top_{slow,fast,typical}.lib "$out"

# each level: routed database, GDS, netlist, parasitics, constraints
for level in cram_top cram_alloc cram_replica; do
  case $level in
    cram_top) dir=$top ;;
    cram_alloc) dir=$alloc ;;
    cram_replica) dir=$replica ;;
  esac
  need "$dir"/6_final.{odb,gds,v,spef} constraints/$level.{func,shift}.sdc
  for ext in odb v spef; do
    cp "$dir/6_final.$ext" "$out/$level.$ext"
  done
  if [ $level != cram_top ]; then
    cp "$dir/6_final.gds" "$out/$level.gds"
  fi
  cp constraints/$level.func.sdc constraints/$level.shift.sdc "$out"
done

# sign-off reports of every level
need "$top_report" "$alloc_report" "$replica_report"
cp "$top_report" "$out/signoff/cram_top.json"
cp "$alloc_report" "$out/signoff/cram_alloc.json"
cp "$replica_report" "$out/signoff/cram_replica.json"

# spare map of every level
for level in cram_top cram_alloc cram_replica; do
  case $level in
    cram_top) odb=$out/cram_top.odb ;;
    cram_alloc) odb=$out/cram_alloc.odb ;;
    cram_replica) odb=$out/cram_replica.odb ;;
  esac
  LEVEL=$level ODB=$odb SPARE_MAP=$out/${level}_spares.csv \
    openroad -no_init -no_splash -threads 1 -exit scripts/spare_map.tcl > "$out/${level}_spares.log" 2>&1 || {
      tail -3 "$out/${level}_spares.log" >&2
      exit 1
    }
  need "$out/${level}_spares.csv"
done

# B0: the per-layer GDS XOR of its allocator against A0's
if [ "$revision" = b0 ]; then
  need "${base//LEVEL/cram_alloc}/6_final.gds"
  "${PYTHON_EXE:-python3}" scripts/gds_xor.py "${base//LEVEL/cram_alloc}/6_final.gds" "$alloc/6_final.gds" \
    > "$out/cram_alloc_xor.txt"
fi

ls -l "$out"
