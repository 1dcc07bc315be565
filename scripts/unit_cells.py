"""Cells and flops per unit from the JSON of Yosys's stat -top mser."""

import json
import re
import sys

TOP = "mser"
WRAPPERS = ("mser_sram_", "mser_clock_gate", "mser_sync", "mser_reset_sync")
UNITS = [
    "mser_loader",
    "mser_bucket_sort",
    "mser_flood",
    "mser_stability",
    "mser_ellipse",
    "mser_desc_queue",
    "mser_regs",
    "wrappers",
    TOP,
]
FLOP = re.compile(r"^sky130_fd_sc_hd__(df|edf|sdf)")
MACRO = re.compile(r"^sky130_sram_")


def unit_of(module, parent_unit):
    # Read-slang names every instance's module "<module>$<instance path>".
    base = module.split("$")[0]
    if base.startswith(WRAPPERS):
        return "wrappers"
    if base in UNITS:
        return base
    return parent_unit


def main(path):
    with open(path) as stream:
        statistics = json.load(stream)["modules"]
    modules = {name.lstrip("\\"): value for name, value in statistics.items()}

    cells = {unit: 0 for unit in UNITS}
    flops = {unit: 0 for unit in UNITS}
    seen = set()
    macros = 0

    # Hierarchy walk
    pending = [(TOP, TOP)]
    while pending:
        module, parent_unit = pending.pop()
        if module not in modules:
            print(f"UNIT CELLS FAIL: module {module} has no statistics")
            return 1
        unit = unit_of(module, parent_unit)
        seen.add(unit)
        for cell_type, count in modules[module]["num_cells_by_type"].items():
            if cell_type in modules:
                pending.extend([(cell_type, unit)] * count)
            elif MACRO.match(cell_type):
                macros += count
            else:
                cells[unit] += count
                if FLOP.match(cell_type):
                    flops[unit] += count

    missing = [unit for unit in UNITS if unit not in seen or cells[unit] == 0]

    # Table
    print(f"{'unit':<18} {'cells':>7} {'flops':>7}")
    for unit in UNITS:
        print(f"{unit:<18} {cells[unit]:>7} {flops[unit]:>7}")
    print(f"{'sum':<18} {sum(cells.values()):>7} {sum(flops.values()):>7}")
    print(f"macros {macros}")

    if missing:
        print("UNIT CELLS FAIL: no cells for " + ", ".join(missing))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
