#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py
# Unknown control outputs after each reset
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

from cell_models import macro_models, write_cell_models
from design_files import ParseError, read_netlist

SIMULATOR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools", "four_state_sim.sh")

# Control outputs by name. The listed ones must exist; every other output
# ending in valid or ready is added.
REQUIRED = ["ot_alarm", "s_axil_bresp", "s_axil_rresp", "crd_slot", "scan_out",
            "pay_ready", "cpl_ready", "crd_valid", "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready",
            "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"]
HANDSHAKE = re.compile(r"(valid|ready)$")

# Clock periods in ns. ctl_clk rises with clk; sns_clk is offset to keep it
# apart from both.
CLOCKS = {"clk": (1.25, 0.0), "ctl_clk": (2.5, 0.0), "sns_clk": (10.0, 3.1)}
RESETS = {"clk": "rst_n", "ctl_clk": "ctl_rst_n", "sns_clk": "sns_rst_n"}

# Wait after each release, in cycles of the domain's clock: the six edges of
# the synchronizer and distribution stages, then the core's 256-cycle
# initialization, with a margin of eight cycles.
SETTLE = {"clk": 6 + 256 + 8, "ctl_clk": 6 + 8, "sns_clk": 6 + 8}
HELD = 16
WINDOW = 64


def write_bench(path, top, ports, checked):
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in CLOCKS or name in RESETS.values():
            connections.append(f".{name}({name})")
        elif name in checked:
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    declarations = [f"    wire {'[%d:0] ' % (ports[name][1] - 1) if ports[name][1] else ''}{name};" for name in checked]
    checks = "\n".join(
        f"        if ($isunknown({name})) begin\n"
        f"            if (!reported[{index}]) $display(\"XCHECK %s %s unknown at %0t ps\", phase, \"{name}\", $time);\n"
        f"            reported[{index}] = 1'b1;\n"
        f"        end" for index, name in enumerate(checked))
    clocks = "\n".join(f"    initial begin\n        #({offset:g});\n        forever #({period / 2:g}) {name} = ~{name};\n    end\n"
                       for name, (period, offset) in CLOCKS.items())
    port_list = ",\n        ".join(connections)
    declaration_list = "\n".join(declarations)

    phases = []
    for clock, reset in RESETS.items():
        phases.append(f"""
        // {reset} alone
        @(negedge {clock});
        {reset} = 1'b0;
        repeat ({HELD}) @(negedge {clock});
        {reset} = 1'b1;
        repeat ({SETTLE[clock]}) @(negedge {clock});
        check_window("{reset}");""")
    core_settle = max(SETTLE[clock] * CLOCKS[clock][0] for clock in CLOCKS)
    text = f"""`timescale 1ns/1ps

module reset_xcheck_tb;

    logic clk = 1'b0;
    logic ctl_clk = 1'b0;
    logic sns_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ctl_rst_n = 1'b0;
    logic sns_rst_n = 1'b0;
    bit reported [{len(checked)}];
{declaration_list}

    {top} dut (
        {port_list}
    );

{clocks}

    task automatic check_window(string phase);
        int unknown;
        foreach (reported[index]) reported[index] = 1'b0;
        repeat ({WINDOW}) begin
            @(negedge clk);
{checks}
        end
        unknown = 0;
        foreach (reported[index]) unknown += reported[index];
        $display("XCHECK PHASE %s unknown %0d", phase, unknown);
    endtask

    initial begin
        // Every reset together from power-up
        #({HELD * CLOCKS['sns_clk'][0]:g});
        @(negedge clk);
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;
        sns_rst_n = 1'b1;
        #({core_settle:g});
        check_window("all");
{"".join(phases)}

        $display("XCHECK DONE");
        $finish;
    end

endmodule
"""
    with open(path, "w") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-verilog", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", required=True, help="folder of the macros' models")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("netlist", help="synthesized or placed netlist")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        top, ports, _, instances = read_netlist(arguments.netlist)
        missing = [name for name in REQUIRED + list(CLOCKS) + list(RESETS.values())
                   if name not in ports]
        if missing:
            raise ParseError(f"the netlist has no port {missing[0]}")
        checked = REQUIRED + sorted(name for name, (direction, _) in ports.items()
                                    if direction == "output" and HANDSHAKE.search(name) and name not in REQUIRED)
        cells_file = os.path.join(arguments.work, "cells.v")
        write_cell_models({cell for cell, _, _ in instances}, arguments.kit_verilog, cells_file)
        files = macro_models(instances, arguments.macro_models) + [cells_file, os.path.abspath(arguments.netlist)]
    except (OSError, ParseError) as error:
        print(f"FAIL reset_xcheck: cannot be run ({error})")
        return 1

    bench = os.path.join(arguments.work, "reset_xcheck_tb.sv")
    write_bench(bench, top, ports, checked)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(name) for name in files + [bench]) + "\n")
    log = os.path.join(arguments.work, "run.log")
    status = subprocess.run([SIMULATOR, file_list, "reset_xcheck_tb", log, str(arguments.timeout)]).returncode
    with open(log, errors="replace") as stream:
        output = stream.read()

    phases = re.findall(r"^XCHECK PHASE (\S+) unknown (\d+)$", output, re.M)
    unknown = re.findall(r"^XCHECK (\S+) (\S+) unknown at (\d+) ps$", output, re.M)
    if status or "XCHECK DONE" not in output or len(phases) != 1 + len(RESETS):
        print(f"FAIL reset_xcheck: cannot be run (the simulator ended with code {status} after "
              f"{len(phases)} of {1 + len(RESETS)} resets, see {log})")
        return 1
    for phase, count in phases:
        names = [name for after, name, _ in unknown if after == phase]
        print(f"  after {phase:<9} reset: {count} of {len(checked)} control outputs unknown"
              + (f" ({', '.join(names)})" if names else ""))
    failed = sum(int(count) for _, count in phases)
    print(f"{'PASS' if not failed else 'FAIL'} reset_xcheck: {failed} unknown control outputs over "
          f"{len(phases)} resets, {len(checked)} outputs checked, in {arguments.netlist}")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
