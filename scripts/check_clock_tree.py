#!/usr/bin/env python3
# ============================================================================
# check_clock_tree.py
# Skew and insertion delay of each clock at both corners
# ============================================================================

import argparse
import os
import re
import statistics
import subprocess
import sys

TIMER_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")

# Registers on port paths lie within this share of the period, or within
# the absolute figure if that is larger, of the clock's mean arrival.
PORT_SHARE = 0.05
PORT_FLOOR_PS = 30.0

# Insertion delays of the plan's clock structure, in ps at the slow corner
PLAN_INSERTION_PS = {"clk": 450.0}


def time_run(arguments, corner, libraries):
    environment = dict(os.environ,
                       CLOCK_THREADS=str(arguments.threads),
                       CLOCK_TECH_LEF=arguments.tech_lef,
                       CLOCK_LEFS=" ".join(arguments.lef),
                       CLOCK_LIBS=" ".join(libraries),
                       CLOCK_DEF=arguments.def_file,
                       CLOCK_SDC=arguments.sdc,
                       CLOCK_PARASITICS=arguments.parasitics[0],
                       CLOCK_PARASITICS_FILE=arguments.parasitics[1],
                       CLOCK_SPEF=os.path.join(arguments.work, f"clock_tree_{corner}.spef"))
    log = os.path.join(arguments.work, f"clock_tree_{corner}.log")
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", str(arguments.threads), TIMER_SCRIPT],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout).returncode
    with open(log) as stream:
        text = stream.read()
    if status or "CLOCK_DONE" not in text:
        raise RuntimeError(f"the timer stopped at the {corner} corner, see {log}")

    unit = re.search(r"^CLOCK_UNIT 1?(ps|ns)$", text, re.M)
    if not unit:
        raise RuntimeError(f"no time unit in {log}")
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    clocks = {}
    for name, period in re.findall(r"^CLOCK_PERIOD (\S+) (\S+)$", text, re.M):
        clocks[name] = {"period": float(period) * scale, "pins": []}
    for line in re.findall(r"^CLOCK_PIN .*$", text, re.M):
        words = line.split()
        try:
            clocks[words[1]]["pins"].append((words[2], float(words[3]) * scale, float(words[4]) * scale, words[5] == "1"))
        except (KeyError, IndexError, ValueError):
            raise RuntimeError(f"unreadable line in {log}: {line[:100]}")
    return clocks


def summarize(clock):
    late = [pin[1] for pin in clock["pins"]]
    mean = statistics.fmean(late)
    on_ports = [pin for pin in clock["pins"] if pin[3]]
    spread, worst = max(((abs(pin[1] - mean), pin[0]) for pin in on_ports), default=(0.0, "none"))
    limit = max(PORT_SHARE * clock["period"], PORT_FLOOR_PS)
    return {"sinks": len(late), "minimum": min(late), "mean": mean, "maximum": max(late),
            "skew": max(late) - min(late), "port_registers": len(on_ports), "spread": spread,
            "worst": worst, "limit": limit}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--parasitics", nargs=2, required=True, metavar=("HOW", "FILE"),
                        help="spef FILE, extract RULES, or estimate SET_RC_SCRIPT (a trial before routing)")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ctl_clk", "sns_clk"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("def_file", help="routed DEF")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    needed = [arguments.def_file, arguments.sdc, arguments.tech_lef, *arguments.lef,
              *arguments.slow_libs, *arguments.fast_libs, arguments.parasitics[1]]
    missing = [path for path in needed if not os.path.exists(path)]
    if missing or arguments.parasitics[0] not in ("spef", "extract", "estimate"):
        reason = f"no file {missing[0]}" if missing else f"unknown parasitics {arguments.parasitics[0]}"
        print(f"FAIL clock_tree: cannot be measured ({reason})")
        return 1

    results = {}
    try:
        for corner, libraries in (("slow", arguments.slow_libs), ("fast", arguments.fast_libs)):
            results[corner] = time_run(arguments, corner, libraries)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL clock_tree: cannot be measured ({error})")
        return 1

    faults = []
    print(f"  {'clock':<8}{'corner':<7}{'sinks':>6}{'min':>8}{'mean':>8}{'max':>8}{'skew':>8}"
          f"{'ports':>7}{'spread':>8}{'limit':>7}  (ps)")
    for name in arguments.clocks:
        for corner in ("slow", "fast"):
            clock = results[corner].get(name)
            if not clock or not clock["pins"]:
                faults.append(f"{name} has no registers at the {corner} corner")
                continue
            figures = summarize(clock)
            print(f"  {name:<8}{corner:<7}{figures['sinks']:>6}{figures['minimum']:>8.1f}{figures['mean']:>8.1f}"
                  f"{figures['maximum']:>8.1f}{figures['skew']:>8.1f}{figures['port_registers']:>7}"
                  f"{figures['spread']:>8.1f}{figures['limit']:>7.1f}")
            if figures["spread"] > figures["limit"]:
                faults.append(f"{name} at {corner}: {figures['worst']} {figures['spread']:.1f} ps from the mean")
            if corner == "slow" and name in PLAN_INSERTION_PS:
                print(f"  {'':<15}plan's insertion estimate {PLAN_INSERTION_PS[name]:.0f} ps, "
                      f"measured mean {figures['mean']:.1f} ps")
    if "clk" in results["slow"] and "ctl_clk" in results["slow"] and results["slow"]["ctl_clk"]["pins"]:
        offset = summarize(results["slow"]["ctl_clk"])["mean"] - summarize(results["slow"]["clk"])["mean"]
        print(f"  ctl_clk mean arrival minus clk mean arrival at the slow corner: {offset:.1f} ps")

    parasitics = {"spef": "read from", "extract": "extracted with", "estimate": "estimated with"}[arguments.parasitics[0]]
    parasitics += " " + arguments.parasitics[1]
    for fault in faults:
        print(f"  {fault}")
    print(f"{'PASS' if not faults else 'FAIL'} clock_tree: {len(faults)} of {2 * len(arguments.clocks)} clock and "
          f"corner pairs off the port-register limit, parasitics {parasitics}, in {arguments.def_file}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
