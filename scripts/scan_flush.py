#!/usr/bin/env python3
# ============================================================================
# scan_flush.py
# Flush simulation through every scan chain
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys

from cell_models import macro_models, write_cell_models
from design_files import ParseError, read_netlist

CHECKED_BITS = 256
SHIFT_PERIOD_NS = 10
SHIFT_CLOCKS = ("clk", "ctl_clk", "sns_clk")
INACTIVE_RESETS = ("rst_n", "ctl_rst_n", "sns_rst_n")


def cell_kind(cell, name=""):
    if cell.startswith("AND2") and name.startswith("scan_out_gate"):
        return "gate"
    if cell.startswith("SDFH"):
        return "scan"
    if cell.startswith("DLL"):
        return "lockup"
    if cell.startswith(("BUF", "HB", "CKBUF")):
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    return None


# Input and output pin of each kind of cell on a chain
CHAIN_PINS = {"scan": ("SI", "QN"), "lockup": ("D", "Q"), "buffer": ("A", "Y"), "inverter": ("A", "Y"),
              "gate": ("A", "Y")}


def bare(net):
    return net.strip().lstrip("\\").strip()


# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------

def trace_chains(instances, assigns, chains):
    """Length in flip-flops, inversion and lockup latches of each chain."""
    loads = collections.defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        kind = cell_kind(cell, bare(name))
        if kind:
            net = pins.get(CHAIN_PINS[kind][0])
            if net:
                loads[bare(net)].append(index)
    aliases = collections.defaultdict(list)
    for target, source in assigns:
        aliases[bare(source)].append(bare(target))

    def next_stops(net, inverted, depth=0):
        """Scan or lockup inputs and scan ports behind a net, through buffers."""
        stops = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            stops.append(("port", net, inverted))
        for alias in aliases.get(net, []):
            stops += next_stops(alias, inverted, depth + 1)
        for index in loads.get(net, []):
            cell, name, pins = instances[index]
            kind = cell_kind(cell, bare(name))
            if kind in ("scan", "lockup"):
                stops.append((kind, index, inverted))
            elif depth < 32:
                output = pins.get("Y")
                if output:
                    stops += next_stops(bare(output), inverted ^ (kind == "inverter"), depth + 1)
        return stops

    traced = []
    seen = set()
    for chain in range(chains):
        length, lockups, inverted = 0, 0, False
        net = f"scan_in[{chain}]"
        fault = None
        while fault is None:
            stops = next_stops(net, inverted)
            if len(stops) != 1:
                fault = f"{len(stops)} scan loads on net {net}"
                break
            kind, where, inverted = stops[0]
            if kind == "port":
                if where != f"scan_out[{chain}]":
                    fault = f"ends at {where}"
                break
            if where in seen:
                fault = f"meets {instances[where][1]} a second time"
                break
            seen.add(where)
            if kind == "scan":
                length += 1
                inverted = not inverted
            else:
                lockups += 1
            output = instances[where][2].get(CHAIN_PINS[kind][1])
            if not output:
                fault = f"{instances[where][1]} drives no net"
                break
            net = bare(output)
        traced.append({"length": length, "lockups": lockups, "inverted": inverted, "fault": fault})
    scan_flops = sum(1 for cell, _, _ in instances if cell_kind(cell) == "scan")
    return traced, scan_flops


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_bench(path, top, ports, traced):
    lengths = ", ".join(str(chain["length"]) for chain in traced)
    inversions = ", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in traced)
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in SHIFT_CLOCKS:
            connections.append(f".{name}(shift_clock)")
        elif name in INACTIVE_RESETS or name in ("scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    chains = len(traced)
    port_list = ",\n        ".join(connections)
    text = f"""`timescale 1ns/1ps

module scan_flush_tb;

    localparam int CHAINS = {chains};
    localparam int CHECKED = {CHECKED_BITS};
    localparam int LENGTH [CHAINS] = '{{{lengths}}};
    localparam bit INVERTED [CHAINS] = '{{{inversions}}};

    logic shift_clock = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int longest;

    {top} dut (
        {port_list}
    );

    always #{SHIFT_PERIOD_NS / 2} shift_clock = ~shift_clock;

    // Pseudo-random bits, the same for the driver and the checker
    function automatic bit pattern(int chain, int index);
        int unsigned mixed;
        mixed = (index + 1) * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA6B;
        mixed = mixed ^ (mixed >> 15);
        mixed = mixed * 32'h2C1B3C6D;
        return mixed[17];
    endfunction

    // The bit driven in cycle k appears at scan_out in cycle k + LENGTH.
    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
            if (LENGTH[chain] > longest) longest = LENGTH[chain];
        end
        for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
            @(negedge shift_clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + CHECKED) begin
                    if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERTED[chain])) begin
                        if (mismatches[chain] == 0) first_mismatch[chain] = cycle - LENGTH[chain];
                        mismatches[chain]++;
                    end
                end
                scan_in[chain] = pattern(chain, cycle);
            end
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("FLUSH chain %0d length %0d mismatches %0d first %0d", chain, LENGTH[chain],
                     mismatches[chain], first_mismatch[chain]);
        end
        $display("FLUSH DONE");
        $finish;
    end

endmodule
"""
    with open(path, "w") as stream:
        stream.write(text)


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def simulate(work, files, threads, seconds):
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads),
               "--top-module", "scan_flush_tb", "--Mdir", build, "-o", "scan_flush_sim", *files]
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=seconds).returncode:
            return None, "the simulator's build failed, see " + log.name
    with open(os.path.join(work, "run.log"), "w") as log:
        result = subprocess.run([os.path.join(build, "scan_flush_sim"), "+verilator+rand+reset+2",
                                 "+verilator+seed+7"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
    with open(log.name) as stream:
        text = stream.read()
    if result.returncode:
        return None, f"the simulation ended with code {result.returncode}, see {log.name}"
    return text, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--kit-verilog", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", required=True, help="folder of the macros' models")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the build and for the run")
    parser.add_argument("netlist", help="netlist with stitched chains")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        top, ports, assigns, instances = read_netlist(arguments.netlist)
        if ports.get("scan_in", ("", 0))[1] != arguments.chains or ports.get("scan_out", ("", 0))[1] != arguments.chains:
            raise ParseError(f"scan_in and scan_out are not both {arguments.chains} bits wide")
        traced, scan_flops = trace_chains(instances, assigns, arguments.chains)
        cells_file = os.path.join(arguments.work, "cells.v")
        write_cell_models({cell for cell, _, _ in instances}, arguments.kit_verilog, cells_file)
        macros = macro_models(instances, arguments.macro_models)
    except (OSError, ParseError) as error:
        print(f"FAIL scan_flush: cannot be run ({error})")
        return 1

    for chain, found in enumerate(traced):
        print(f"  chain {chain}: {found['length']} flip-flops, {found['lockups']} lockup latches, "
              f"{'inverting' if found['inverted'] else 'non-inverting'}"
              + (f", broken: {found['fault']}" if found["fault"] else ""))
    broken = [chain for chain, found in enumerate(traced) if found["fault"]]
    on_chains = sum(found["length"] for found in traced)
    if broken:
        print(f"FAIL scan_flush: chains {', '.join(map(str, broken))} broken in the netlist")
        return 1

    bench = os.path.join(arguments.work, "scan_flush_tb.sv")
    write_bench(bench, top, ports, traced)
    try:
        output, problem = simulate(arguments.work, macros + [cells_file, arguments.netlist, bench],
                                   arguments.threads, arguments.timeout)
    except subprocess.TimeoutExpired:
        output, problem = None, f"the simulator ran past {arguments.timeout} s"
    if problem:
        print(f"FAIL scan_flush: cannot be run ({problem})")
        return 1

    results = re.findall(r"^FLUSH chain (\d+) length (\d+) mismatches (\d+) first (-?\d+)$", output, re.M)
    if len(results) != arguments.chains or "FLUSH DONE" not in output:
        print(f"FAIL scan_flush: cannot be run (the bench reported {len(results)} of {arguments.chains} chains)")
        return 1
    failed = []
    for chain, length, mismatches, first in results:
        print(f"  chain {chain}: {CHECKED_BITS - int(mismatches)} of {CHECKED_BITS} bits at scan_out after "
              f"{length} cycles" + (f", first wrong bit {first}" if int(mismatches) else ""))
        if int(mismatches):
            failed.append(chain)
    if on_chains != scan_flops:
        print(f"  {scan_flops - on_chains} scan flip-flops on no chain")
    passed = not failed and on_chains == scan_flops
    print(f"{'PASS' if passed else 'FAIL'} scan_flush: {arguments.chains - len(failed)} of {arguments.chains} chains "
          f"flush, {on_chains} of {scan_flops} scan flip-flops on chains, in {arguments.netlist}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
