# ============================================================================
# cell_models.py
# Simulation models for the cells of a netlist
# ============================================================================

import glob
import os
import re

from design_files import ParseError

SEQUENTIAL_MODELS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "models", "asap7_sequential.v")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.S | re.M)


def _modules(text):
    return {found.group(1): found.group(0) for found in MODULE.finditer(text)}


def write_cell_models(cells, kit_verilog, output):
    """Writes one file with a model of every ASAP7 cell in cells.

    Sequential cells take the project's models, and the kit's RVT models of
    combinational cells are renamed for the L and SL flavours. Their timing
    blocks are left out, so the models have no delay.
    """
    with open(SEQUENTIAL_MODELS) as stream:
        sequential = _modules(stream.read())
    combinational = {}
    for path in sorted(glob.glob(os.path.join(kit_verilog, "asap7sc7p5t_*_RVT_*.v"))):
        if "_SEQ_" in os.path.basename(path):
            continue
        with open(path) as stream:
            combinational.update(_modules(stream.read()))

    lines = ["`timescale 1ns/1ps", ""]
    missing = []
    for cell in sorted(cells):
        found = CELL_NAME.match(cell)
        if not found:
            continue
        base, flavour = found.groups()
        if base.startswith(("TAPCELL", "FILLER", "DECAP")):
            lines += [f"module {cell};", "endmodule", ""]
            continue
        source = sequential.get(f"{base}_ASAP7_75t_L")
        if source is None:
            source = combinational.get(f"{base}_ASAP7_75t_R")
            if source is not None:
                source = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", source, flags=re.S | re.M)
        if source is None:
            missing.append(cell)
            continue
        lines += [re.sub(rf"^module\s+{base}_ASAP7_75t_[A-Z]+", f"module {cell}", source, count=1), ""]
    if missing:
        raise ParseError(f"no model for {len(missing)} cells, such as {missing[0]}")
    with open(output, "w") as stream:
        stream.write("\n".join(lines))


def macro_models(instances, model_folder):
    """Model files of the macros that a netlist instantiates, packages first."""
    files = []
    for cell in sorted({cell for cell, _, _ in instances if not CELL_NAME.match(cell)}):
        path = os.path.join(model_folder, f"{cell}.sv")
        if not os.path.exists(path):
            raise ParseError(f"no model {path} for macro {cell}")
        files.append(path)
    packages = sorted(glob.glob(os.path.join(model_folder, "*_pkg.sv")))
    return packages + files
