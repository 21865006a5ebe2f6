#!/usr/bin/env bash
# One-queue one-beat windows at several queue counts
set -euo pipefail

usage="usage: bench_queues.sh [--edit SED] [COUNT...]"
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
edit=
if [ "${1:-}" = "--edit" ]; then
  edit=${2:?$usage}
  shift 2
fi
counts=("$@")
[ ${#counts[@]} -gt 0 ] || counts=(8 24)
work=${BENCH_QUEUES_BUILD:-$root/build/bench_queues}
jobs=${BENCH_QUEUES_JOBS:-4}
passed=0
trap '[ "$passed" = 1 ] || echo "BENCH QUEUES FAIL"' EXIT

# Check the tools and the inputs
for tool in python3 verilator make timeout; do
  command -v "$tool" > /dev/null || { echo "bench_queues: $tool not found"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "bench_queues: FLOW_HOME is not set"; exit 1; }
for count in "${counts[@]}"; do
  [[ "$count" =~ ^[0-9]+$ ]] && [ "$count" -ge 8 ] && [ "$count" -le 24 ] \
    || { echo "bench_queues: queue count $count is outside 8 to 24"; exit 1; }
done
if [ -n "$edit" ]; then
  [ -s "$edit" ] || { echo "bench_queues: $edit not found or empty"; exit 1; }
  edit=$(realpath "$edit")
fi
cd "$root"
mkdir -p "$work"

# Make the cell and macro models
python3 scripts/cell_models.py --macros "$work/cells.v"

summary=()
failed=0
for count in "${counts[@]}"; do
  folder=$work/queues_$count
  rm -rf "$folder"
  mkdir -p "$folder/rtl"

  # Generate the vectors for this queue count
  echo "bench_queues: $count queues: vectors"
  python3 model/deodar_model.py --queues "$count" --out "$folder/cases" > "$folder/model.log"

  # Copy the RTL with the default queue count changed
  cp rtl/*.sv "$folder/rtl/"
  sed -i -E "s/^(\s*parameter int NUM_QUEUES = )[0-9]+,/\1$count,/" "$folder/rtl/deodar_uls.sv"
  found=$(grep -c -E "^\s*parameter int NUM_QUEUES = $count,$" "$folder/rtl/deodar_uls.sv" || true)
  [ "$found" = 1 ] || { echo "bench_queues: no NUM_QUEUES default to set in rtl/deodar_uls.sv"; exit 1; }
  if [ -n "$edit" ]; then
    sed -i -f "$edit" "$folder/rtl/deodar_uls.sv"
    echo "bench_queues: $count queues: $(basename "$edit") applied to the copy"
  fi

  # Build the bench on the copy, in the order of design.json
  echo "bench_queues: $count queues: building"
  mapfile -t files < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))')
  sources=()
  for file in "${files[@]}"; do
    case "$file" in
      rtl/*) sources+=("$folder/$file") ;;
      *) sources+=("$root/$file") ;;
    esac
  done
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$jobs" --build-jobs "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       --Mdir "$folder/obj" --top-module deodar_uls_tb -o bench -I"$root/tb" -I"$folder/rtl" \
       "$work/cells.v" "${sources[@]}" > "$folder/build.log" 2>&1; then
    grep -E "%Error" "$folder/build.log" | head -20 || tail -20 "$folder/build.log"
    echo "bench_queues: $count queues: build failed"
    exit 1
  fi

  # Run window a and judge it from its own lines
  echo "bench_queues: $count queues: running"
  set +e
  timeout 300 "$folder/obj/bench" +test=one_queue +cases="$folder/cases" +period_ns=1 > "$folder/run.log" 2>&1
  status=$?
  set -e
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$folder/run.log" | tail -n 1 || true)
  figure=$(grep -E "^FIGURE one_beat_throughput_pct " "$folder/run.log" | tail -n 1 | cut -d' ' -f3 || true)
  grep -E "^bench: window |^BENCH ERROR" "$folder/run.log" | sed "s/^/bench_queues: $count queues: /" || true
  if [ "$status" -eq 124 ]; then
    verdict="timed out"
  elif [ "$status" -ne 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    verdict="exit status $status"
  fi
  windows=$(grep -c "^bench: window " "$folder/run.log" || true)
  if [ "$verdict" != "BENCH PASS" ] || [ -z "$figure" ] || [ "$windows" != 2 ]; then
    failed=1
    summary+=("$count queues: ${verdict:-no verdict}, one_beat_throughput_pct ${figure:-missing}, $windows of 2 windows")
  else
    summary+=("$count queues: BENCH PASS, one_beat_throughput_pct $figure")
  fi
done

for line in "${summary[@]}"; do
  echo "bench_queues: $line"
done
[ "$failed" = 0 ] || exit 1
passed=1
echo "BENCH QUEUES PASS"
