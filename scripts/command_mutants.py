#!/usr/bin/env python3
# ============================================================================
# command_mutants.py
# Mutants of release 2.1's new RTL against its bench
# ============================================================================

"""Each mutant changes one term of the lines that release 2.1's RTL patches
add, in a copy of the patched sources, and the bench runs that cover the
fixes must fail on it. The unchanged copy must pass first, or nothing is
judged."""

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

REGS = "rtl/cqw_regs.sv"
RELEASE = "rtl/cqw_release.sv"
MARK = "            access_cut <= access_active & ~finish & (access_cut | ~creq_valid);"
KEPT = "    assign response_kept = creq_valid & ~access_cut;"
RISE = "            if (finish & response_kept) begin"
CLEAR = "            access_cut    <= 1'b0;"
HOLD = "    assign issue_open = ~read1_valid & ~command_pending & ((jobs_open != 2'd3) | job_loaded);"

MUTANTS = [
    ("mark_without_active", REGS, MARK, MARK.replace("access_active & ", "")),
    ("mark_without_finish", REGS, MARK, MARK.replace("~finish & ", "")),
    ("mark_and_for_or", REGS, MARK, MARK.replace("(access_cut | ~creq_valid)", "(access_cut & ~creq_valid)")),
    ("mark_never_held", REGS, MARK, MARK.replace("(access_cut | ~creq_valid)", "~creq_valid")),
    ("mark_on_request", REGS, MARK, MARK.replace("~creq_valid)", "creq_valid)")),
    ("mark_set_wins", REGS, MARK, "            access_cut <= (access_active & ~creq_valid) | (access_cut & ~finish);"),
    ("kept_without_request", REGS, KEPT, "    assign response_kept = ~access_cut;"),
    ("kept_without_mark", REGS, KEPT, "    assign response_kept = creq_valid;"),
    ("kept_mark_inverted", REGS, KEPT, "    assign response_kept = creq_valid & access_cut;"),
    ("rise_always", REGS, RISE, "            if (finish) begin"),
    ("mark_reset_high", REGS, CLEAR, "            access_cut    <= 1'b1;"),
    ("hold_removed", RELEASE, HOLD, HOLD.replace("~command_pending & ", "")),
    ("hold_inverted", RELEASE, HOLD, HOLD.replace("~command_pending", "command_pending")),
]


def run_bench(root, design, work, runs):
    command = ["tools/run_bench.sh", "--verilator"] + runs
    environment = dict(os.environ, DESIGN_JSON=design, BENCH_WORK=work)
    result = subprocess.run(command, cwd=root, env=environment, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    failing = [line for line in lines if line.startswith("FAIL")]
    return result.returncode == 0, failing, lines[-1] if lines else "no output"


def copy_with(source, target, path, old, new):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    if path is None:
        return
    name = os.path.join(target, path)
    text = open(name).read()
    if text.count(old) != 1:
        raise ValueError(f"{path}: the line to mutate is not there exactly once: {old.strip()}")
    open(name, "w").write(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched copy of the sources")
    parser.add_argument("--design", required=True, help="design description that names that copy")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("runs", nargs="+", help="bench runs, as tools/run_bench.sh takes them")
    arguments = parser.parse_args()

    root = os.getcwd()
    prefix = os.path.dirname(arguments.source.rstrip("/")) + "/"
    design = json.load(open(arguments.design))
    os.makedirs(arguments.work, exist_ok=True)

    def prepare(name, path, old, new):
        folder = os.path.join(arguments.work, name)
        copy_with(arguments.source, os.path.join(folder, "src"), path, old, new)
        text = json.dumps(design).replace(prefix, folder + "/")
        description = os.path.join(folder, "design.json")
        open(description, "w").write(text)
        return description, os.path.join(folder, "bench")

    try:
        description, work = prepare("unchanged", None, None, None)
        passed, failing, last = run_bench(root, description, work, arguments.runs)
        if not passed:
            print(f"FAIL command_mutants: the unchanged copy fails the bench ({last}; {'; '.join(failing)[:200]})")
            return 1
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for name, path, old, new in MUTANTS:
                description, work = prepare(name, path, old, new)
                jobs[name] = pool.submit(run_bench, root, description, work, arguments.runs)
        results = {name: job.result() for name, job in jobs.items()}
    except (OSError, ValueError) as error:
        print(f"FAIL command_mutants: cannot be run ({error.__class__.__name__}: {error})")
        return 1

    survivors = [name for name, (passed, _, _) in results.items() if passed]
    lines = []
    for name, (passed, failing, _) in results.items():
        caught = "survived" if passed else "caught by " + ", ".join(line.split()[1] for line in failing)
        lines.append(f"  {name:<22} {caught}")
    verdict = "PASS" if not survivors else "FAIL"
    print(f"{verdict} command_mutants: {len(results) - len(survivors)} of {len(results)} mutants of release 2.1's "
          f"new RTL caught" + (f", survivors {', '.join(survivors)}" if survivors else ""))
    print("\n".join(lines))
    return 0 if not survivors else 1


if __name__ == "__main__":
    sys.exit(main())
