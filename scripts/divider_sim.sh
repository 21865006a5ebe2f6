#!/usr/bin/env bash
# Divider and clock mux simulation on a netlist
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
netlist=${1:?usage: divider_sim.sh NETLIST [PLUSARGS]}
shift
work=${DIVIDER_SIM_BUILD:-$root/build/divider_sim}
passed=0
trap '[ "$passed" = 1 ] || echo "DIVIDERS FAIL"' EXIT

# Check the tools and the input
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || { echo "dividers: $tool not found"; exit 1; }
done
[ -s "$netlist" ] || { echo "dividers: $netlist not found or empty"; exit 1; }
netlist=$(realpath "$netlist")
mkdir -p "$work"
cd "$root"

# Make the cell and macro models
python3 scripts/cell_models.py --macros "$work/cells.v"

# Find the four clock muxes, and rename any instance that shares its name
# with a net, because Icarus rejects that
python3 - "$netlist" "$work/netlist.v" "$work/divider_muxes.svh" <<'PY'
import re
import sys
from pathlib import Path

source, copy, header = (Path(argument) for argument in sys.argv[1:4])
text = source.read_text()
wires = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))
instance = re.compile(r"^(\s*)([A-Za-z]\w*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)
keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
renamed = 0

def rename(match):
    global renamed
    if match[2] in keywords or match[4] not in wires:
        return match[0]
    renamed += 1
    return f"{match[1]}{match[2]}{match[3]}{match[4]}_cell{match[5]}"

text = instance.sub(rename, text)
if renamed:
    print(f"dividers: renamed {renamed} instances that share a name with a net")
copy.write_text(text)

lines = []
for mux in ("core", "half", "qtr", "ring"):
    names = [match[4] for match in instance.finditer(text)
             if match[2].startswith("AO22x") and "u_clock_generator" in match[4] and f"u_{mux}_mux" in match[4]]
    if len(names) != 1:
        sys.exit(f"dividers: expected one AO22 cell for u_{mux}_mux, found {len(names)}")
    name = names[0]
    reference = f"dut.{name} .Y" if name.startswith("\\") else f"dut.{name}.Y"
    lines.append(f"`define {mux.upper()}_MUX_Y {reference}")
    print(f"dividers: clk_{mux} from {name}")
header.write_text("\n".join(lines) + "\n")
PY

# Compile and run
echo "dividers: compiling $netlist"
iverilog -g2012 -o "$work/divider.vvp" -I "$work" -s divider_tb tb/divider_tb.sv "$work/netlist.v" "$work/cells.v" \
  > "$work/compile.log" 2>&1 || { grep -v "^.*sorry: ifnone" "$work/compile.log" | tail -20; echo "dividers: compile failed"; exit 1; }
echo "dividers: simulating"
set +e
timeout 1200 vvp -n "$work/divider.vvp" "$@" 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -eq 124 ]; then
  echo "dividers: simulation timed out"
  exit 1
elif [ "$status" -ne 0 ]; then
  echo "dividers: simulator exited with $status"
  exit 1
fi

# Pass only when every check ran and passed
summary=$(grep -E '^dividers: [0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1 || true)
[ -n "$summary" ] || { echo "dividers: no summary in the simulation log"; exit 1; }
[[ "$summary" =~ ^dividers:\ [1-9][0-9]*\ passed,\ 0\ failed$ ]] || exit 1
passed=1
echo "DIVIDERS PASS"
