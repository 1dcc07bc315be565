#!/usr/bin/env python3
"""Twin simulation of hand-made mutants beside the real mser, over every run of the signoff bench."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
END_LINE = re.compile(r"^TWIN END compares (\d+) differences (\d+) probe_cycles (\d+)$", re.M)
EXPECTATIONS = ("same", "differ")


def fail(message):
    print(f"MUTANT TWINS FAIL: {message}")
    sys.exit(1)


def read_mutants(path):
    mutants = []
    with open(path) as mutant_list:
        for number, line in enumerate(mutant_list, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or fields[1] not in EXPECTATIONS:
                fail(f"{path}:{number}: expected name, same or differ, patch and probe")
            name, expect, patch, probe = fields
            patch = os.path.join(os.path.dirname(path), patch)
            if not os.path.isfile(patch):
                fail(f"{path}:{number}: no patch {patch}")
            mutants.append({"name": name, "expect": expect, "patch": patch, "probe": probe})
    if not mutants:
        fail(f"{path}: no mutants")
    if len({mutant["name"] for mutant in mutants}) != len(mutants):
        fail(f"{path}: a name is used twice")
    if not any(mutant["expect"] == "differ" for mutant in mutants):
        fail(f"{path}: no control, so a silent comparator would pass")
    return mutants


def read_bench():
    with open(os.path.join(ROOT, "design.json")) as design_file:
        design = json.load(design_file)
    runs = design["bench"]["plusargs"]
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
    if not runs or len(periods) != 1:
        fail("design.json: no bench runs or no clk period")
    return runs, periods[0]


# The copy's modules get the prefix twin_ so that both designs compile
# together. Its immediate assertions go, as in signoff's mutant runs, so that
# a mutant that breaks the RAMs' port rule still runs to the end.
def prefixed_copy(rtl_dir, out_path):
    sources = sorted(name for name in os.listdir(rtl_dir) if name.endswith(".v"))
    texts = []
    for name in sources:
        with open(os.path.join(rtl_dir, name)) as source:
            texts.append(source.read())
    modules = set()
    for text in texts:
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    if "mser" not in modules:
        fail(f"{rtl_dir}: no module mser")
    pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")
    assertion = re.compile(r"^\s*assert\s*\(.*\);\s*$", re.M)
    with open(out_path, "w") as out:
        for text in texts:
            out.write(assertion.sub("", pattern.sub(r"twin_\1", text)))


def build(mutant, build_dir, jobs, cells):
    # Copy and mutation
    folder = os.path.join(build_dir, mutant["name"])
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))

    # No fuzz, so a patch that no longer fits the frozen RTL stops the check.
    result = subprocess.run(["patch", "-p1", "-F0", "-s", "--no-backup-if-mismatch", "-d", folder,
                             "-i", os.path.abspath(mutant["patch"])], capture_output=True, text=True)
    if result.returncode != 0:
        message = " ".join((result.stdout + result.stderr).split())
        fail(f"{mutant['name']}: patch {mutant['patch']} does not apply ({message})")
    prefixed_copy(os.path.join(folder, "rtl"), os.path.join(folder, "twin_mser.v"))

    # Verilator build
    rtl = sorted(os.path.join(ROOT, "rtl", name) for name in os.listdir(os.path.join(ROOT, "rtl"))
                 if name.endswith(".v"))
    srams = sorted(os.path.join(ROOT, "tb/sram", name) for name in os.listdir(os.path.join(ROOT, "tb/sram"))
                   if name.endswith(".v"))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", f"-DTWIN_PROBE={mutant['probe']}",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "mser_twin_tb",
               "--Mdir", os.path.join(folder, "obj"), "-j", str(jobs), "-o", "twin",
               os.path.join(ROOT, "tb/mser_twin_tb.v"), os.path.join(ROOT, "tb/mser_tb.v"), *rtl,
               os.path.join(folder, "twin_mser.v"), *srams,
               os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v")]
    with open(os.path.join(folder, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=1200)
        except subprocess.TimeoutExpired:
            fail(f"{mutant['name']}: Verilator build timed out, see {folder}/build.log")
    binary = os.path.join(folder, "obj", "twin")
    if result.returncode != 0 or not os.path.isfile(binary):
        fail(f"{mutant['name']}: Verilator build failed, see {folder}/build.log")
    return binary


def run(binary, log_path, arguments, timeout):
    try:
        result = subprocess.run([binary, *arguments], cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as timed_out:
        text = timed_out.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
        text += f"\ntime-out after {timeout} s\n"
        status = None
    with open(log_path, "w") as log:
        log.write(text)

    # Outcome
    ends = END_LINE.findall(text)
    if status is None:
        return None, f"time-out after {timeout} s"
    if status != 0:
        return None, f"exit {status}"
    if "BENCH PASS" not in text.splitlines():
        bench = [line for line in text.splitlines() if line.startswith("BENCH")]
        return None, bench[-1] if bench else "the bench did not reach its end"
    if len(ends) != 1:
        return None, "no twin summary"
    compares, differences, probe = (int(value) for value in ends[0])
    if compares == 0:
        return None, "no compares"
    return (compares, differences, probe), "ok"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", default=os.path.join(ROOT, "tests/cases/mutants/twins.txt"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build/mutant_twins"))
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    args = parser.parse_args()
    started = time.monotonic()

    # Tools and inputs
    for tool in ("verilator", "patch", "make"):
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    cells = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    for path in (os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v"), args.list):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    mutants = read_mutants(args.list)
    runs, period = read_bench()
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    print(f"{version}, {len(mutants)} mutants, {len(runs)} runs each", flush=True)

    # Copies and builds
    binaries = {}
    for mutant in mutants:
        binaries[mutant["name"]] = build(mutant, args.build, args.jobs, cells)
        print(f"built {mutant['name']} from {os.path.relpath(mutant['patch'], ROOT)}", flush=True)

    # Both copies start from all ones. A random start gives each copy values
    # of its own, which differ in desc_tdata while desc_tvalid is low, so the
    # override comes after the run's own plusargs and replaces a random start.
    tasks = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mutant in mutants:
            for index, plusargs in enumerate(runs):
                arguments = plusargs.split() + ["+verilator+rand+reset+1", f"+period_ns={period}"]
                log_path = os.path.join(args.build, mutant["name"], f"run{index:02d}.log")
                tasks[mutant["name"], index] = pool.submit(run, binaries[mutant["name"]], log_path, arguments,
                                                           args.timeout)

    # Table and verdict
    name_width = max(len("mutant"), *(len(mutant["name"]) for mutant in mutants))
    width = max(len(plusargs) for plusargs in runs)
    print(f"{'mutant':<{name_width}} {'expect':<7} {'run':<{width}} {'compares':>10} {'differences':>12} "
          f"{'probe':>8}  result")
    problems = []
    for mutant in mutants:
        totals = [0, 0, 0]
        differing_runs = 0
        broken = False
        for index, plusargs in enumerate(runs):
            counts, result = tasks[mutant["name"], index].result()
            if counts is None:
                broken = True
                problems.append(f"{mutant['name']} {plusargs}: {result}")
                print(f"{mutant['name']:<{name_width}} {mutant['expect']:<7} {plusargs:<{width}} {'-':>10} {'-':>12} "
                      f"{'-':>8}  FAIL {result}")
                continue
            compares, differences, probe = counts
            totals = [totals[0] + compares, totals[1] + differences, totals[2] + probe]
            differing_runs += differences > 0
            if mutant["expect"] == "same" and differences > 0:
                result = "FAIL outputs differ"
            print(f"{mutant['name']:<{name_width}} {mutant['expect']:<7} {plusargs:<{width}} {compares:>10} "
                  f"{differences:>12} {probe:>8}  {result}")
        print(f"{mutant['name']:<{name_width}} {mutant['expect']:<7} {'all ' + str(len(runs)) + ' runs':<{width}} "
              f"{totals[0]:>10} {totals[1]:>12} {totals[2]:>8}  {differing_runs} runs differ")
        if broken:
            continue
        if mutant["expect"] == "same" and totals[1] > 0:
            problems.append(f"{mutant['name']}: outputs differ in {differing_runs} runs, {totals[1]} compares")
        if mutant["expect"] == "same" and totals[2] == 0:
            problems.append(f"{mutant['name']}: the probe {mutant['probe']} never differs, so the mutation never acts")
        if mutant["expect"] == "differ" and totals[1] == 0:
            problems.append(f"{mutant['name']}: no output differs in any run")

    print(f"logs in {os.path.relpath(args.build, ROOT)}, {time.monotonic() - started:.0f} s")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} problem{'s' if len(problems) > 1 else ''}")
    print("MUTANT TWINS PASS")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError) as error:
        fail(f"{type(error).__name__}: {error}")
