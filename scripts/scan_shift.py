#!/usr/bin/env python3
"""Scan shift simulation of the mser netlist from scripts/scan_chains.tcl."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def read_chains(path):
    chains = {}
    with open(path) as chain_list:
        for number, line in enumerate(chain_list, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: expected chain, position, instance and clock")
            chain, position, instance, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
            flops = chains.setdefault(chain, [])
            if position != len(flops) + 1:
                sys.exit(f"{path}:{number}: chain {chain} position {position} out of order")
            flops.append((instance, clock))
    if sorted(chains) != list(range(8)):
        sys.exit(f"{path}: chains {sorted(chains)}, expected 0 to 7")
    return chains


def verilog_name(instance):
    if PLAIN_NAME.match(instance):
        return instance
    return "\\" + instance + " "


def write_header(chains, path):
    lengths = ", ".join(f"32'd{len(chains[chain])}" for chain in reversed(range(8)))
    lines = [f"localparam LONGEST = {max(len(flops) for flops in chains.values())};",
             f"localparam [8*32-1:0] LENGTHS = {{{lengths}}};", ""]
    lines += ["task check_chain(input integer chain);", "  begin", "    case (chain)"]
    for chain in range(8):
        lines.append(f"      {chain}: begin")
        for position, (instance, _) in enumerate(chains[chain], 1):
            lines.append(f'        check_flop({chain}, {position}, dut.{verilog_name(instance)}.Q, "{instance}");')
        lines.append("      end")
    lines += ["    endcase", "  end", "endtask"]
    with open(path, "w") as header:
        header.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scan_dir", help="folder with scan_chains.txt and mser_scan.v")
    parser.add_argument("--chains", help="chain list (default SCAN_DIR/scan_chains.txt)")
    parser.add_argument("--netlist", help="netlist (default SCAN_DIR/mser_scan.v)")
    parser.add_argument("--seed", type=int, default=0x5CA70001)
    args = parser.parse_args()

    chain_file = args.chains or os.path.join(args.scan_dir, "scan_chains.txt")
    netlist = args.netlist or os.path.join(args.scan_dir, "mser_scan.v")
    chains = read_chains(chain_file)
    write_header(chains, os.path.join(args.scan_dir, "scan_shift_chains.vh"))

    # Functional cell models with unit delay on the sequential cells only, so
    # every flop clocks at the same time whatever its depth in the clock tree
    # and Q follows one step later.
    cells = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    srams = sorted(os.path.join(ROOT, "tb/sram", name) for name in os.listdir(os.path.join(ROOT, "tb/sram"))
                   if name.endswith(".v"))
    image = os.path.join(args.scan_dir, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
                       "-I", args.scan_dir, "-o", image,
                       os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v"),
                       *srams, netlist, os.path.join(ROOT, "tb/scan_shift_tb.v")]
    if subprocess.run(compile_command).returncode != 0:
        sys.exit("scan shift: compilation failed")

    log_path = os.path.join(args.scan_dir, "scan_shift.log")
    with open(log_path, "w") as log:
        run = subprocess.Popen(["vvp", "-n", image, f"+seed={args.seed}"], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
        passed = False
        for line in run.stdout:
            sys.stdout.write(line)
            log.write(line)
            passed = passed or line.startswith("scan shift passed")
        run.wait()
    if run.returncode != 0 or not passed:
        sys.exit(f"scan shift: failed, see {log_path}")


if __name__ == "__main__":
    main()
