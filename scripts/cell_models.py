#!/usr/bin/env python3
"""ASAP7 simulation models for gate-level checks"""

import argparse
import os
import re
import sys
from pathlib import Path

FLAVOURS = ("L", "R", "SL")
LIBRARIES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
)
MACROS = ("fakeram_256x128", "fakeram_256x64")
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4",
            "DECAPx6", "DECAPx10")


def platform_folder():
    home = os.environ.get("FLOW_HOME")
    if not home:
        sys.exit("cell_models: FLOW_HOME is not set")
    folder = Path(home) / "platforms" / "asap7" / "verilog"
    if not folder.is_dir():
        sys.exit(f"cell_models: {folder} not found")
    return folder


def standard_cells(folder, clock_to_q):
    primitives, modules = {}, []
    for name in LIBRARIES:
        text = (folder / "stdcell" / name).read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match[1], match[0])
        found = re.findall(r"^module\s.*?^endmodule", text, re.M | re.S)
        if not found:
            sys.exit(f"cell_models: no module in {name}")
        modules += found

    # Delay the flop outputs on request, so that data never moves in the
    # timestep of a clock edge that a deeper clock tree branch still carries
    if clock_to_q:
        delayed = 0
        for number, module in enumerate(modules):
            if re.match(r"module\s+(DFF|SDF)", module):
                modules[number], count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                                                 rf"\1buf #{clock_to_q / 1000:.3f} (\2, \3);", module, flags=re.M)
                if count != 1:
                    sys.exit(f"cell_models: no output buffer in {module.split()[1]}")
                delayed += 1
        print(f"cell_models: {delayed} flops with a clock-to-output delay of {clock_to_q} ps")
    return primitives, modules


def macro_model(folder, name):
    text = (folder / f"{name}.v").read_text()

    # Write the word as given, where the kit model ORs it into the old row
    text, writes = re.subn(r"<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);", "<= wd_in;", text)

    # Drop the unknown-address warning, which every shift cycle would print
    text, warnings = re.subn(r"^\s*\$display\(\"warning:.*?\);\s*$", "", text, flags=re.M)
    text = re.sub(r"^\s*specify.*?^\s*endspecify\s*$", "", text, flags=re.M | re.S)
    if writes != 1 or warnings != 1:
        sys.exit(f"cell_models: {name} does not have the expected write and warning lines")
    return text


def pin_directions(text):
    """Map each module in a Verilog text to its pins and their directions."""
    cells = {}
    for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
        pins = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", match[3], re.M):
            names = re.sub(r"\b(reg|wire)\b|\[[^\]]*\]", " ", declaration[2])
            for pin in re.findall(r"\w+", names):
                pins[pin] = declaration[1]
        cells[match[1]] = pins
    return cells


def main():
    parser = argparse.ArgumentParser(description="Write ASAP7 cell models for every threshold flavour")
    parser.add_argument("output", type=Path)
    parser.add_argument("--macros", action="store_true", help="add the SRAM macro models")
    parser.add_argument("--clock-to-q", type=int, default=0, metavar="PS", help="flop output delay in ps")
    arguments = parser.parse_args()

    folder = platform_folder()
    primitives, modules = standard_cells(folder, arguments.clock_to_q)

    # Rename a copy of every cell for each flavour
    out = ["`timescale 1ns/1ps"] + list(primitives.values())
    for flavour in FLAVOURS:
        out += [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module) for module in modules]
        out += [f"module {cell}_ASAP7_75t_{flavour};\nendmodule" for cell in PHYSICAL]

    # Add the macros
    if arguments.macros:
        out += [macro_model(folder, name) for name in MACROS]

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(out) + "\n")
    macros = f", {len(MACROS)} macros" if arguments.macros else ""
    print(f"cell_models: {len(primitives)} primitives, {len(modules)} cells and "
          f"{len(PHYSICAL)} physical cells in {len(FLAVOURS)} flavours{macros} to {arguments.output}")


if __name__ == "__main__":
    main()
