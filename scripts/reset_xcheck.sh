#!/usr/bin/env bash
# Four-state reset check on a netlist
set -euo pipefail

netlist=${1:?usage: reset_xcheck.sh NETLIST [PLUSARGS]}
shift
work=build/xcheck
mkdir -p "$work"

# Make the cell models for every threshold flavour the netlist uses
python3 - "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/cells.v" <<'PY'
import re, sys
from pathlib import Path
folder, target = Path(sys.argv[1]), Path(sys.argv[2])
primitives, modules = {}, []
for name in ("AO", "INVBUF", "OA", "SIMPLE"):
    text = (folder / f"asap7sc7p5t_{name}_RVT_TT_201020.v").read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(match[1], match[0])
    modules += re.findall(r"^module\s.*?^endmodule", text, re.M | re.S)
text = (folder / "asap7sc7p5t_SEQ_RVT_TT_220101.v").read_text()
for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
    primitives.setdefault(match[1], match[0])
modules += re.findall(r"^module\s.*?^endmodule", text, re.M | re.S)
out = ["`timescale 1ns/1ps"] + list(primitives.values())
for flavour in ("L", "R", "SL"):
    out += [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module) for module in modules]
target.write_text("\n".join(out) + "\n")
print(f"xcheck: {len(primitives)} primitives, {len(modules)} cells in three flavours")
PY

# Plain-write SRAM models
for macro in fakeram_256x128 fakeram_256x64; do
  sed -E -e 's/<= *\(wd_in\) *\| *\(mem\[addr_in\]\);/<= wd_in;/' -e '/^\s*specify/,/^\s*endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$work/$macro.v"
done

echo "xcheck: compiling $netlist"
iverilog -g2012 -o "$work/xcheck.vvp" -s reset_xcheck_tb tb/reset_xcheck_tb.sv "$netlist" "$work/cells.v" \
  "$work/fakeram_256x128.v" "$work/fakeram_256x64.v" 2> "$work/compile.log" || { tail -20 "$work/compile.log"; echo "xcheck: compile failed"; exit 1; }
echo "xcheck: simulating"
vvp -n "$work/xcheck.vvp" "$@" | tee "$work/run.log" | grep -v "^warning" | tail -20
grep -q "^XCHECK PASS" "$work/run.log"
