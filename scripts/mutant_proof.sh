#!/usr/bin/env bash
# Space gate mutant proof
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
work=${MUTANT_PROOF_BUILD:-$root/build/mutant_proof}
depth=80
limit=900
passed=0
trap '[ "$passed" = 1 ] || echo "MUTANT PROOF FAIL"' EXIT
cd "$root"

if [ $# -gt 0 ]; then
  mutants=("$@")
else
  mutants=(formal/mutants/*.vh)
fi

# Check the tools and the inputs
for tool in sby yosys yosys-abc verilator make python3 timeout; do
  command -v "$tool" > /dev/null || { echo "mutant proof: $tool not found"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "mutant proof: FLOW_HOME is not set"; exit 1; }
for file in formal/space_gate.sby formal/space_gate_miter.sv tb/port_trace.sv "${mutants[@]}"; do
  [ -s "$file" ] || { echo "mutant proof: $file not found or empty"; exit 1; }
done
gate='assign admit_valid = request_valid && space_sample[admit_queue];'
[ "$(grep -cF "$gate" rtl/local_ingress.sv)" = 1 ] || { echo "mutant proof: the gate line of rtl/local_ingress.sv has changed"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# Run the miter for one admit_valid expression; print PASS, or the failed part and step
run_miter() {
  local name=$1 header=$2 folder=$work/formal_$1
  mkdir -p "$folder"
  cp rtl/deodar_pkg.sv rtl/local_beat_buffer.sv rtl/local_ingress.sv formal/space_gate_miter.sv "$folder/"
  cp "$header" "$folder/mutant.vh"
  sed "s/^depth .*/depth $depth/" formal/space_gate.sby > "$folder/space_gate.sby"
  (cd "$folder" && timeout "$limit" sby -f space_gate.sby > sby.log 2>&1) || true
  python3 - "$folder/sby.log" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
done = re.findall(r"DONE \((\w+), rc=\d+\)", text)
failed = re.findall(r"failed assertion space_gate_miter\.(\w+) at \S+ step (\d+)", text)
if done == ["PASS"] and not failed:
    print("PASS")
elif done == ["FAIL"] and len(failed) >= 1:
    print(" ".join(f"{part} {step}" for part, step in failed))
else:
    print("UNDECIDED")
PY
}

# Prove the unchanged gate equal to the depth
echo "mutant proof: miter of the unchanged gate, depth $depth steps ($((depth / 2)) clk_core cycles)"
printf '`define MUTANT_ADMIT_VALID (request_valid && space_sample[admit_queue])\n' > "$work/unchanged.vh"
result=$(run_miter unchanged "$work/unchanged.vh")
if [ "$result" != PASS ]; then
  echo "mutant proof: the unchanged gate gave $result, see $work/formal_unchanged/sby.log"
  exit 1
fi
echo "mutant proof: unchanged gate equal for $depth steps"

# Find each mutant's first difference at the grant
declare -A missed=()
for header in "${mutants[@]}"; do
  name=$(basename "$header" .vh)
  echo "mutant proof: miter of $name"
  result=$(run_miter "$name" "$header")
  case $result in
    PASS)
      echo "mutant proof: $name: FAIL, no difference in $depth steps"
      missed[$name]=1 ;;
    UNDECIDED)
      echo "mutant proof: $name: FAIL, undecided, see $work/formal_$name/sby.log"
      missed[$name]=1 ;;
    *)
      read -r part step _ <<< "$result"
      echo "mutant proof: $name: differs at $part in step $step (clk_core cycle $((step / 2))), trace in $work/formal_$name/space_gate/engine_0/trace.vcd" ;;
  esac
done

# Make the simulation models and the bench sources
echo "mutant proof: bench builds for the port traces"
python3 scripts/cell_models.py --macros "$work/cells.v" > /dev/null
python3 - "$work/cells.v" "$work/models.sv" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
parts = []
for name in ("fakeram_256x128", "fakeram_256x64"):
    match = re.search(r"^module " + name + r"\b.*?^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"mutant proof: no model of {name}")
    parts.append(match.group(0))
parts.append("""module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module AO22x2_ASAP7_75t_L (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx1_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = ~A;
endmodule""")
open(sys.argv[2], "w").write("\n\n".join(parts) + "\n")
PY
sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Build one bench with a given local_ingress and trace the symbol run at the ports
run_bench() {
  local name=$1 ingress=$2 folder=$work/bench_$1
  mkdir -p "$folder"
  cp "$ingress" "$folder/local_ingress.sv"
  # shellcheck disable=SC2086
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$folder/obj" --cc --main --exe --prefix Vbench \
    --top-module deodar_uls_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl "$work/models.sv" \
    ${sources//rtl\/local_ingress.sv/$folder/local_ingress.sv} tb/axis_checker.sv tb/deodar_uls_tb.sv \
    tb/port_trace.sv > "$folder/verilator.log" 2>&1 || { echo "mutant proof: $name: verilator failed"; return 1; }
  make -s -C "$folder/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$folder/make.log" 2>&1 \
    || { echo "mutant proof: $name: bench build failed"; return 1; }
  timeout 300 "$folder/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 +test=symbol +period_ns=1 \
    +port_trace="$folder/ports.trace" > "$folder/symbol.log" 2>&1 || true
  grep -q "^BENCH PASS" "$folder/symbol.log" || { echo "mutant proof: $name: the symbol run did not pass"; return 1; }
  [ -s "$folder/ports.trace" ] || { echo "mutant proof: $name: no port trace"; return 1; }
  echo "mutant proof: $name: symbol run passes"
}

run_bench original rtl/local_ingress.sv || exit 1

# Compare each mutant's port trace with the original's
for header in "${mutants[@]}"; do
  name=$(basename "$header" .vh)
  expression=$(sed -n 's/^`define MUTANT_ADMIT_VALID //p' "$header")
  [ -n "$expression" ] || { echo "mutant proof: $name: no MUTANT_ADMIT_VALID in $header"; missed[$name]=1; continue; }
  mkdir -p "$work/bench_$name"
  python3 - rtl/local_ingress.sv "$work/bench_$name/mutant.sv" "$gate" "$expression" <<'PY'
import sys

source, target, gate, expression = sys.argv[1:]
text = open(source).read()
if text.count(gate) != 1:
    sys.exit("mutant proof: the gate line is not found once")
open(target, "w").write(text.replace(gate, f"assign admit_valid = {expression};"))
PY
  run_bench "$name" "$work/bench_$name/mutant.sv" || { missed[$name]=1; continue; }
  if ! python3 - "$work/bench_original/ports.trace" "$work/bench_$name/ports.trace" "$name" <<'PY'
import re
import sys

line_format = re.compile(r"^([0-9.]+)( ns)? in ([01]+) out (.+)$")

def rows(path):
    result = []
    for number, line in enumerate(open(path), 1):
        match = line_format.match(line.strip())
        if not match:
            sys.exit(f"mutant proof: {path}:{number}: unparsed line")
        result.append((float(match[1]), match[3], match[4]))
    return result

original, mutant, name = rows(sys.argv[1]), rows(sys.argv[2]), sys.argv[3]

# Step both traces through every time at which either changes
times = sorted({row[0] for row in original} | {row[0] for row in mutant})
position = [0, 0]
current = [None, None]
first = None
for time in times:
    for side, trace in enumerate((original, mutant)):
        while position[side] < len(trace) and trace[position[side]][0] <= time:
            current[side] = trace[position[side]]
            position[side] += 1
    if current[0] is not None and current[1] is not None and current[0][1:] != current[1][1:]:
        first = (time, current[0], current[1])
        break

if first is None:
    sys.exit(f"mutant proof: {name}: FAIL, the port traces of the symbol run are equal")
time, left, right = first
if left[1] != right[1]:
    sys.exit(f"mutant proof: {name}: FAIL, the inputs part first, at {time} ns")
print(f"mutant proof: {name}: outputs part at {time} ns with equal inputs")
print(f"mutant proof:   original in {left[1]} out {left[2]}")
print(f"mutant proof:   mutant   in {right[1]} out {right[2]}")
PY
  then
    missed[$name]=1
  fi
done

if [ "${#missed[@]}" != 0 ]; then
  echo "mutant proof: ${#missed[@]} of ${#mutants[@]} mutants not shown to differ: ${!missed[*]}"
  exit 1
fi
passed=1
echo "MUTANT PROOF PASS: ${#mutants[@]} of ${#mutants[@]} mutants differ at the grant and at the ports"
