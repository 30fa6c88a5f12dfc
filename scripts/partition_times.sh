#!/usr/bin/env bash
# Sort and merge times of mub_part at its ports (tests/partition_times_tb.sv),
# at 64 and 32 buckets over two, four and eight segments.
#   scripts/partition_times.sh [OUT]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/partition_times}
mkdir -p "$out"

sources=("$root/tb/fakeram_256x64.sv")
for module in mub_sram_256x64 mub_fill mub_sort mub_merge mub_bufsel mub_part_ctrl mub_part; do
  sources+=("$root/rtl/$module.sv")
done
sources+=("$root/tests/partition_times_tb.sv")

status=0
for buckets in 64 32; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module partition_times_tb -GBUCKETS=$buckets --Mdir "$out/obj_$buckets" \
    "${sources[@]}" > "$out/verilator_$buckets.log" 2>&1 || { tail -20 "$out/verilator_$buckets.log"; exit 1; }
  for segments in 2 4 8; do
    line=$("$out/obj_$buckets/Vpartition_times_tb" +segments=$segments | grep -E "^(FIGURE|ERROR)" || true)
    echo "${line:-ERROR no figure}"
    case $line in
      FIGURE*"releases $segments") ;;
      *) status=1 ;;
    esac
  done
done
exit $status
