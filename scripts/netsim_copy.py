#!/usr/bin/env python3
"""Simulation copy of the flat routed netlist and its SDF, for Icarus Verilog 13."""

# A plain $sdf_annotate of the routed block in Icarus 13 runs into the limits
# below, and the copy works round each of them.
#  - Every SDF instance is found by a linear search of its scope. In one flat
#    scope of 49,000 cells the annotation had not finished after 30 minutes,
#    so the copy puts the cells into groups, one module for each group.
#  - An INTERCONNECT delay is accepted only between two cells of one scope and
#    never from a port of the block. Every wire delay is therefore moved into
#    the IOPATH delays of the cell that the wire drives, by the sense of each
#    arc in the Liberty files. A wire into a pin with no arc (D, scan and enable
#    pins, SRAM inputs) or into an output port goes into its driver's arcs when
#    it is the driver's only wire, and is otherwise left out and reported.
#  - A port path is split at every dot, escaped or not, so instance names are
#    made plain.
#  - An IOPATH to one bit of a bus is not matched and COND is not supported,
#    so the per-bit output delays of an SRAM and the conditional delays of a
#    cell become one path for each pair of pins, at the slowest value.
#  - An ifnone edge path is dropped. The kit's scan flops time CLK to Q only
#    under if (SCE == 1'b1) and ifnone, so in functional mode their Q would
#    change at the clock edge itself. Such cells get a timing shell, in which
#    the kit model gives the function and the shell's own paths take the SDF
#    delays. The rate mux cells get one too, because the kit models round every
#    delay to 10 ps and the shell keeps femtoseconds.
#  - Each path's source is named after the net on its input pin, so two input
#    pins on one net give two paths under one name. A NAND2 of the spare cells,
#    with A and B on one tie net, then has no path from B that the SDF's
#    IOPATH B Y can match, and Icarus stops with "Unable to match ModPath".
#    A cell whose every input is on a tie net cannot switch, so when none of
#    its outputs has a load it is left out of the copy and out of the SDF.
#    Such a cell that drives a load fails the copy instead, because leaving
#    it out would change the function. A spare that a later change connects
#    has a signal on some input and stays in the copy.
# Timing checks are left out, since Icarus does not run them.

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"netsim_copy: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# Pin directions from the cell models

def read_directions(paths):
    directions = {}
    module = None
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                directions[module] = {}
                continue
            match = re.match(r"\s*(input|output|inout)\b\s*(?:wire\s+)?(?:\[[^\]]+\])?\s*([^;]*);", line)
            if match and module:
                for pin in match.group(2).split(","):
                    directions[module][pin.strip()] = match.group(1)
    return directions


# Sense of every arc from the Liberty files

LIBERTY_TOKEN = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")


def read_senses(paths):
    senses = defaultdict(set)
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        stack = []
        timing = {}
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, close, attribute, value = match.groups()
            if group:
                stack.append((group, name.strip().strip('"')))
                if group == "timing":
                    timing = {}
            elif close:
                if not stack:
                    fail(f"unbalanced braces in {path}")
                closed, _ = stack.pop()
                if closed == "timing" and "related_pin" in timing:
                    cell = next(name for kind, name in stack if kind == "cell")
                    pin = bus_base(next(name for kind, name in reversed(stack) if kind in ("pin", "bus")))
                    for related in timing["related_pin"].split():
                        senses[(cell, related, pin)].add((timing.get("timing_sense"), timing.get("timing_type")))
            elif stack and stack[-1][0] == "timing":
                timing[attribute] = value.strip()
    return senses


def wire_rule(entries):
    kinds = {kind for _, kind in entries}
    if "rising_edge" in kinds:
        return "rise"
    if "falling_edge" in kinds:
        return "fall"
    found = {sense for sense, _ in entries}
    if found == {"positive_unate"}:
        return "positive"
    if found == {"negative_unate"}:
        return "negative"
    return "either"


DELAY_ARCS = {None, "combinational", "rising_edge", "falling_edge", "clear", "preset"}


def shell(cell, directions, senses):
    """A timing shell round a kit cell: the kit model gives the function and
    the shell's own paths take the SDF delays."""
    pins = directions[cell]
    outputs = [pin for pin, direction in pins.items() if direction == "output"]
    paths = sorted({(related, pin) for (name, related, pin), entries in senses.items()
                    if name == cell and pin in outputs and any(kind in DELAY_ARCS for _, kind in entries)})
    if not paths:
        fail(f"no delay arcs of {cell} in the Liberty files")
    lines = [f"module netsim_{cell} (" + ", ".join(pins) + ");"]
    lines += [f"  {direction} {pin};" for pin, direction in pins.items()]
    lines += [f"  wire {pin}_cell;" for pin in outputs]
    lines.append(f"  {cell} kit (" + ", ".join(f".{pin}({pin}_cell)" if pin in outputs else f".{pin}({pin})"
                                             for pin in pins) + ");")
    lines += [f"  buf ({pin}, {pin}_cell);" for pin in outputs]
    lines.append("  specify")
    lines += [f"    ({related} => {pin}) = (0, 0);" for related, pin in paths]
    lines.append("  endspecify")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Netlist

INSTANCE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
SIGNAL = re.compile(r"\\\S+(?:\s|$)|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+")


def read_netlist(path):
    text = open(path).read()
    header_end = text.index(";") + 1
    body = text[header_end:text.rindex("endmodule")]
    declarations = []
    statements = []
    statement = ""
    for line in body.split("\n"):
        if not line.strip():
            continue
        if not statement and re.match(r"\s*(input|output|inout|wire|assign)\b", line):
            declarations.append(line)
            continue
        statement += line + "\n"
        if statement.rstrip().endswith(";"):
            statements.append(statement)
            statement = ""
    if statement.strip():
        fail(f"unfinished statement at the end of {path}")
    instances = []
    for statement in statements:
        match = INSTANCE.match(statement)
        if not match:
            fail(f"cannot read {statement[:80]!r}")
        cell, name, pins = match.groups()
        connections = []
        for pin, expression in CONNECTION.findall(pins):
            signals = [signal.strip() + (" " if signal.startswith("\\") else "") for signal in SIGNAL.findall(expression)]
            connections.append((pin, expression.startswith("{"), signals))
        instances.append((cell, name, connections))
    return text[:header_end], declarations, instances


TIE_CELLS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}


def idle_cells(declarations, instances, directions):
    """Names of the cells that have inputs, all on tie nets, and no load on
    any output. Fails on such a cell that drives a load."""
    tied = set()
    for cell, _, connections in instances:
        for pin, _, signals in connections:
            if TIE_CELLS.get(cell) == pin:
                tied.update(signals)
    loads = defaultdict(int)
    for line in declarations:
        match = re.match(r"\s*output\b\s*(?:wire\s+)?(?:\[[^\]]+\])?\s*([^;]*);", line)
        if match:
            for port in match.group(1).split(","):
                loads[port.strip()] += 1
        elif re.match(r"\s*assign\b", line):
            for signal in SIGNAL.findall(line.split("=", 1)[-1]):
                loads[bus_base(signal.strip())] += 1
                loads[signal.strip()] += 1
    for cell, _, connections in instances:
        for pin, _, signals in connections:
            if directions[cell].get(pin) != "output":
                for signal in signals:
                    loads[signal.strip()] += 1

    idle = []
    for cell, name, connections in instances:
        if cell not in directions:
            fail(f"no model for cell {cell}")
        inputs = [signal for pin, _, signals in connections if directions[cell].get(pin) != "output"
                  for signal in signals]
        if not inputs or not all(signal in tied or re.match(r"\d+'[bh][01]$", signal) for signal in inputs):
            continue
        driven = [signal for pin, _, signals in connections if directions[cell].get(pin) == "output"
                  for signal in signals if loads[signal.strip()] or loads[bus_base(signal.strip())]]
        if driven:
            fail(f"{name.strip()} has every input on a tie net but drives {driven[0].strip()}, which has a load")
        idle.append(name)
    return idle


def hold_flop(instances, target):
    """Ties the flop's reset pin high and feeds its Q back to D, so that it
    keeps its power-up state."""
    for index, (cell, name, connections) in enumerate(instances):
        if name.lstrip("\\") != target:
            continue
        pins = {pin: signals for pin, _, signals in connections}
        if "RESET_B" not in pins or "D" not in pins or not pins.get("Q"):
            fail(f"{target} is not a flop with RESET_B, D and Q")
        held = []
        for pin, concatenation, signals in connections:
            if pin == "RESET_B":
                signals = ["1'b1"]
            elif pin == "D":
                signals = pins["Q"]
            held.append((pin, concatenation, signals))
        instances[index] = (cell, name, held)
        return
    fail(f"no instance {target}")


def write_netlist(netlist_path, out_path, directions, senses, shells, group_size, hold):
    header, declarations, instances = read_netlist(netlist_path)
    if hold:
        hold_flop(instances, hold)
    idle = set(idle_cells(declarations, instances, directions))
    instances = [instance for instance in instances if instance[1] not in idle]

    names = {}
    taken = {name for _, name, _ in instances}
    for _, name, _ in instances:
        if name.startswith("\\"):
            new = plain(name[1:])
            if new in taken:
                fail(f"{name} and another instance both become {new}")
            taken.add(new)
            names[name[1:]] = new
        else:
            names[name] = name

    group_of = {}
    modules = []
    top_lines = []
    for number, start in enumerate(range(0, len(instances), group_size)):
        ports = {}
        driven = set()
        lines = []
        for cell, name, connections in instances[start:start + group_size]:
            if cell not in directions:
                fail(f"no model for cell {cell}")
            new = names[name.lstrip("\\")]
            group_of[new] = number
            pins = []
            for pin, concatenation, signals in connections:
                direction = directions[cell].get(pin)
                if direction is None:
                    fail(f"cell {cell} has no pin {pin}")
                inner = []
                for signal in signals:
                    if re.match(r"\d+'", signal):
                        inner.append(signal)
                        continue
                    ports.setdefault(signal, f"p{len(ports)}")
                    if direction == "output":
                        driven.add(signal)
                    inner.append(ports[signal])
                expression = "{" + ", ".join(inner) + "}" if concatenation else "".join(inner)
                pins.append(f".{pin}({expression})")
            lines.append(f"  {'netsim_' + cell if cell in shells else cell} {new} (" + ", ".join(pins) + ");")
        top_lines.append(f" netsim_group_{number} g{number} (" +
                         ", ".join(f".{inner}({signal})" for signal, inner in ports.items()) + ");")
        declared = [f"  {'output' if signal in driven else 'input'} {inner};" for signal, inner in ports.items()]
        modules.append(f"module netsim_group_{number} (" + ", ".join(ports.values()) + ");\n" +
                       "\n".join(declared + lines) + "\nendmodule\n")

    groups = len(modules)
    used = {cell for cell, _, _ in instances}
    modules += [shell(cell, directions, senses) for cell in sorted(shells & used)]
    with open(out_path, "w") as out:
        out.write("`timescale 1ns / 1fs\n\n" + header + "\n" + "\n".join(declarations + top_lines) + "\nendmodule\n\n"
                  + "\n".join(modules))
    return names, group_of, len(instances), groups, sorted(shells & used), {name.lstrip("\\") for name in idle}


# SDF

VALUES = re.compile(r"\(([-0-9.:]*)\)")


def read_values(text):
    triples = []
    for match in VALUES.finditer(text):
        parts = match.group(1).split(":") if match.group(1) else ["", "", ""]
        triples.append(parts * 3 if len(parts) == 1 else parts)
    return triples


def format_values(triples):
    return " ".join("(" + ":".join(triple) + ")" if any(triple) else "()" for triple in triples)


def add(first, second):
    return [f"{float(a) + float(b):.4f}" if a != "" and b != "" else a for a, b in zip(first, second)]


def larger(first, second):
    return [a if b == "" or (a != "" and float(a) >= float(b)) else b for a, b in zip(first, second)]


def longest(triples):
    return max((float(value) for triple in triples for value in triple if value != ""), default=0.0)


def load_key(path, names):
    instance, slash, pin = path.rpartition("/")
    if not slash:
        return path
    raw = unescape(instance)
    return f"{names.get(raw, raw)}/{pin}"


def write_sdf(sdf_path, out_path, names, group_of, senses, shells, slow_rise, probe, idle):
    lines = open(sdf_path).read().split("\n")
    wires = {}
    driver_of = {}
    loads = defaultdict(int)
    arcs = set()
    current = None
    for line in lines:
        match = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$", line)
        if match and unescape(match.group(2).rpartition("/")[0]) not in idle:
            triples = read_values(match.group(3))
            load = load_key(match.group(2), names)
            wires[load] = (triples[0], triples[-1])
            driver_of[load] = load_key(match.group(1), names)
            loads[driver_of[load]] += 1
        match = re.match(r"\s*\(INSTANCE\s*([^)]*)\)", line)
        if match:
            raw = unescape(match.group(1).strip())
            current = names.get(raw, raw)
        match = re.search(r"\(IOPATH (?:\((?:posedge|negedge) )?(\w+)", line)
        if match:
            arcs.add(f"{current}/{match.group(1)}")

    # A wire into a pin with no arc is moved into its driver's arcs instead,
    # when it is the driver's only wire.
    at_driver = {driver_of[load]: load for load in wires
                 if load not in arcs and loads[driver_of[load]] == 1}

    # header up to the first cell, then one block for each cell
    first_cell = next(index for index, line in enumerate(lines) if line.strip() == "(CELL")
    header = lines[:first_cell]
    blocks = []
    for line in lines[first_cell:]:
        if line.strip() == "(CELL":
            blocks.append([])
        if blocks:
            blocks[-1].append(line)

    used = set()
    counts = defaultdict(int)
    probe_delays = None
    out = list(header)
    for block in blocks:
        text = "\n".join(block)
        celltype = re.search(r"\(CELLTYPE \"([^\"]+)\"\)", text)
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", text)
        if not celltype or not instance:
            if block[-1].strip() == ")" and len(block) == 1:
                continue
            fail(f"cannot read the SDF cell {text[:80]!r}")
        celltype = celltype.group(1)
        raw = unescape(instance.group(1).strip())
        if not raw:
            continue
        if raw in idle:
            counts["idle"] += 1
            continue
        if raw not in names:
            fail(f"SDF instance {raw} is not in the netlist")
        current = names[raw]
        counts["cell"] += 1

        paths = []
        merged = {}
        for match in re.finditer(r"(\(COND [^\n]*\n\s*)?\(IOPATH (\((?:posedge|negedge) \w+\)|\S+) (\S+) ((?:\([-0-9.:]*\) ?)+)\)",
                                 text):
            condition, source, target, values = match.groups()
            counts["iopath"] += 1
            counts["cond"] += bool(condition)
            triples = read_values(values)
            rise, fall = triples[0], triples[-1]
            pin = re.sub(r"^\((?:posedge|negedge) (\w+)\)$", r"\1", source)
            wire = wires.get(f"{current}/{pin}")
            if wire:
                used.add(f"{current}/{pin}")
                wire_rise, wire_fall = wire
                rule = wire_rule(senses.get((celltype, pin, bus_base(target)), set()))
                if rule == "positive":
                    rise, fall = add(rise, wire_rise), add(fall, wire_fall)
                elif rule == "negative":
                    rise, fall = add(rise, wire_fall), add(fall, wire_rise)
                elif rule == "rise":
                    rise, fall = add(rise, wire_rise), add(fall, wire_rise)
                elif rule == "fall":
                    rise, fall = add(rise, wire_fall), add(fall, wire_fall)
                else:
                    both = larger(wire_rise, wire_fall)
                    rise, fall = add(rise, both), add(fall, both)
            driven = at_driver.get(f"{current}/{target}")
            if driven:
                used.add(driven)
                rise, fall = add(rise, wires[driven][0]), add(fall, wires[driven][1])
            if slow_rise and current == slow_rise[0] and any(rise):
                rise = [f"{float(value) + slow_rise[1]:.4f}" if value else value for value in rise]
                counts["slowed"] += 1

            # conditions and bus bits share one path, at the slowest value
            key = (source, bus_base(target))
            if key in merged:
                rise, fall = larger(merged[key][0], rise), larger(merged[key][1], fall)
                counts["bus"] += target != bus_base(target)
            else:
                paths.append(key)
            merged[key] = (rise, fall)
        if probe and current == probe[0] and (probe[1], probe[2]) in merged:
            rise, fall = merged[(probe[1], probe[2])]
            if probe[3] == "min":
                if rise[0] == "" or fall[0] == "":
                    fail(f"the IOPATH from {probe[1]} to {probe[2]} of {probe[0]} has no first value")
                probe_delays = (float(rise[0]), float(fall[0]))
            else:
                probe_delays = (longest([rise]), longest([fall]))

        out.append(" (CELL")
        out.append(f"  (CELLTYPE \"{'netsim_' + celltype if celltype in shells else celltype}\")")
        out.append(f"  (INSTANCE g{group_of[current]}/{current})")
        if paths:
            out.append("  (DELAY")
            out.append("   (ABSOLUTE")
            for source, target in paths:
                rise, fall = merged[(source, target)]
                out.append(f"    (IOPATH {source} {target} {format_values([rise, fall])})")
            out.append("   )")
            out.append("  )")
        out.append(" )")
    out.append(")")

    with open(out_path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    left_out = {load: wire for load, wire in wires.items() if load not in used}
    worst = max(left_out, key=lambda load: longest(left_out[load]), default=None)
    return counts, probe_delays, len(wires), left_out, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--sdf")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--out-sdf")
    parser.add_argument("--group-size", type=int, default=256)
    parser.add_argument("--shell", nargs="*", default=[], metavar="CELL",
                        help="cell types that get a timing shell")
    parser.add_argument("--slow-rise", nargs=2, metavar=("INSTANCE", "NS"),
                        help="add NS to the rise delay of every IOPATH of INSTANCE")
    parser.add_argument("--hold-flop", metavar="INSTANCE",
                        help="tie the reset of flop INSTANCE high and feed its Q back to D")
    parser.add_argument("--probe", nargs=4, metavar=("INSTANCE", "INPUT", "OUTPUT", "FILE"),
                        help="write the rise and fall delay from INPUT to OUTPUT of INSTANCE as plusargs to FILE")
    parser.add_argument("--probe-value", choices=["min", "max"], default="max",
                        help="the value of each triple that the simulator takes (iverilog -Tmin or -Tmax)")
    args = parser.parse_args()

    directions = read_directions(args.models)
    senses = read_senses(args.liberty)
    shells = set(args.shell)
    names, group_of, cells, groups, shelled, idle = write_netlist(args.netlist, args.out_netlist, directions, senses,
                                                                  shells, args.group_size, args.hold_flop)
    print(f"netsim_copy: {cells} instances in {groups} groups, "
          f"{sum(1 for raw, new in names.items() if raw != new)} names made plain, "
          f"timing shells round {', '.join(shelled) or 'no cells'}")
    print(f"netsim_copy: {len(idle)} cells with every input on a tie net and no load left out")
    if args.hold_flop:
        print(f"netsim_copy: {args.hold_flop} neither resets nor loads")
    if not args.sdf:
        return

    slow_rise = (plain(args.slow_rise[0]), float(args.slow_rise[1])) if args.slow_rise else None
    probe = (plain(args.probe[0]), args.probe[1], args.probe[2], args.probe_value) if args.probe else None
    counts, probe_delays, wires, left_out, worst = write_sdf(args.sdf, args.out_sdf, names, group_of, senses,
                                                             shells, slow_rise, probe, idle)
    if counts["idle"] != len(idle):
        fail(f"{counts['idle']} of the {len(idle)} cells left out are in {args.sdf}")
    print(f"netsim_copy: {counts['cell']} cells with {counts['iopath']} IOPATH entries, "
          f"{counts['cond']} conditional ones and {counts['bus']} to single bits of a bus merged into the "
          f"unconditional path of the same pins at the slowest value")
    print(f"netsim_copy: {wires} wires, {wires - len(left_out)} moved into cell arcs, {len(left_out)} left out, "
          f"the longest {longest(left_out[worst]) if worst else 0.0:.4f} ns into {worst}")
    if slow_rise:
        if counts["slowed"] == 0:
            fail(f"no IOPATH of {args.slow_rise[0]} in {args.sdf}")
        print(f"netsim_copy: rise delay of {counts['slowed']} IOPATH entries of {args.slow_rise[0]} "
              f"raised by {args.slow_rise[1]} ns")
    if probe:
        if probe_delays is None:
            fail(f"no IOPATH from {args.probe[1]} to {args.probe[2]} of {args.probe[0]} in {args.sdf}")
        with open(args.probe[3], "w") as handle:
            handle.write(f"+path_rise={probe_delays[0]:.4f} +path_fall={probe_delays[1]:.4f}\n")


if __name__ == "__main__":
    main()
