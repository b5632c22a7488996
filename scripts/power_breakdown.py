#!/usr/bin/env python3
"""Power of the routed block by class, register bank and unit, from a per-instance power table and the cell list."""

import argparse
import math
import re
import sys
from collections import defaultdict

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CELL_COLUMNS = ["instance", "cell", "role", "clock_gate", "unit"]
ROLES = {"clock_buffer", "clock_mux", "clock_gate", "register", "logic", "sram", "spare", "physical"}
CLASSES = [
    ("clock_buffer", "clock buffers"),
    ("clock_mux", "clock muxes"),
    ("clock_gate", "clock gates"),
    ("gated", "registers behind a clock gate"),
    ("free", "registers on the free tree"),
    ("logic", "combinational logic"),
    ("delay", "hold delay cells"),
    ("sram", "SRAMs"),
    ("spare", "spare cells, inputs tied"),
    ("physical", "tie, antenna and fill cells"),
]


def fail(message):
    print(f"POWER MISS: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path}: the header is {header}, not {columns}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns) or not all(fields):
                fail(f"{path} line {number}: cannot read {line.rstrip()!r}")
            rows.append((number, fields))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_power(path):
    power = {}
    for number, fields in read_table(path, POWER_COLUMNS):
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path} line {number}: a power that is not a number in {fields}")
        # Liberty may give a cell a negative internal power, such as the antenna diode.
        if not all(math.isfinite(value) for value in values):
            fail(f"{path} line {number}: a power that is not finite in {fields}")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path} line {number}: the parts do not add up to the total in {fields}")
        if fields[0] in power:
            fail(f"{path} line {number}: {fields[0]} is listed twice")
        power[fields[0]] = (fields[1], internal, switching, leakage)
    return power


def read_cells(path):
    cells = {}
    for number, fields in read_table(path, CELL_COLUMNS):
        instance, cell, role, gate, unit = fields
        if role not in ROLES:
            fail(f"{path} line {number}: unknown role {role}")
        if fields[0] in cells:
            fail(f"{path} line {number}: {instance} is listed twice")
        cells[instance] = (cell, role, gate, unit)
    return cells


def bank_of(instance):
    """The register's name without its bit and generate indices, e.g. u_config.reply_held."""
    return re.sub(r"\[\d+\]", "", re.sub(r"_reg$", "", instance))


def class_of(cell, role, gate):
    if role == "register":
        return "free" if gate == "-" else "gated"
    if role == "logic" and cell.startswith("sg13g2_dlygate"):
        return "delay"
    return role


def milliwatts(parts):
    return [1e3 * part for part in parts]


def print_rows(title, rows, total, limit=None):
    """rows: (name, count, internal, switching, leakage) in watts."""
    print()
    print(f"{title:<48} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>6}")
    ordered = sorted(rows, key=lambda row: -sum(row[2:]))
    shown = ordered if limit is None or len(ordered) <= limit + 1 else ordered[:limit]
    rest = ordered[len(shown):]
    if rest:
        shown.append((f"{len(rest)} more", sum(row[1] for row in rest),
                      *(sum(row[index] for row in rest) for index in (2, 3, 4))))
    for name, count, *parts in shown:
        internal, switching, leakage = milliwatts(parts)
        whole = internal + switching + leakage
        print(f"{name:<48} {count:>6} {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f} {whole:>9.3f} "
              f"{100 * whole / total:>5.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="instance, cell, internal_w, switching_w, leakage_w, total_w")
    parser.add_argument("--cells", required=True, help="the cell list of scripts/power_cells.tcl")
    parser.add_argument("--banks", type=int, default=20, help="register banks listed in each group")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    power = read_power(args.instances)
    cells = read_cells(args.cells)
    if power.keys() != cells.keys():
        only_power = sorted(power.keys() - cells.keys())
        only_cells = sorted(cells.keys() - power.keys())
        fail(f"the power table and the cell list name different instances: {len(only_power)} only in "
             f"{args.instances} ({', '.join(only_power[:3])}), {len(only_cells)} only in {args.cells} "
             f"({', '.join(only_cells[:3])})")
    for instance, (cell, *_) in power.items():
        if cells[instance][0] != cell:
            fail(f"{instance} is {cell} in {args.instances} and {cells[instance][0]} in {args.cells}")

    # Sums
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_bank = {"gated": defaultdict(lambda: [0, 0.0, 0.0, 0.0]), "free": defaultdict(lambda: [0, 0.0, 0.0, 0.0])}
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for instance, (cell, *parts) in power.items():
        _, role, gate, unit = cells[instance]
        kind = class_of(cell, role, gate)
        targets = [by_class[kind]]
        if kind in by_bank:
            targets.append(by_bank[kind][bank_of(instance)])
        if kind == "logic":
            targets.append(by_unit[unit])
        for target in targets:
            target[0] += 1
            for index, part in enumerate(parts, 1):
                target[index] += part

    total = 1e3 * sum(sum(parts) for _, *parts in power.values())
    if total <= 0:
        fail("the power table sums to zero")
    leakage = 1e3 * sum(parts[2] for _, *parts in power.values())

    if args.title:
        print(args.title)
    print(f"total {total:.3f} mW over {len(power)} instances, of which leakage {leakage:.3f} mW")
    print_rows("class", [(label, *by_class[key]) for key, label in CLASSES if key in by_class], total)
    clock = sum(sum(by_class[key][1:]) for key in ("clock_buffer", "clock_mux", "clock_gate"))
    print(f"{'clock tree, buffers, muxes and gates':<48} {'':>6} {'':>9} {'':>9} {'':>9} {1e3 * clock:>9.3f} "
          f"{1e5 * clock / total:>5.1f}%")
    print_rows("registers behind a clock gate, by bank",
               [(name, *row) for name, row in by_bank["gated"].items()], total, args.banks)
    print_rows("registers on the free tree, by bank",
               [(name, *row) for name, row in by_bank["free"].items()], total, args.banks)
    print_rows("combinational logic, by unit of the register it feeds",
               [(name, *row) for name, row in by_unit.items()], total)


if __name__ == "__main__":
    main()
