#!/usr/bin/env python3
"""Damaged netlist for the simulation copier: the first spare inverter drives
the input of the spare buffer of its group."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

inverter = re.search(r"\n (sg13g2_inv_\w+) (spare_(\w+?)_inv_\d+) \(([^;]*)\);", text)
if not inverter:
    sys.exit(f"load_spare: no spare inverter in {source}")
group = inverter.group(3)
buffer = re.search(rf"\n (sg13g2_buf_\w+) (spare_{group}_buf_\d+) \(([^;]*)\);", text)
if not buffer:
    sys.exit(f"load_spare: no spare buffer in group {group}")
if ".Y(" in inverter.group(4):
    sys.exit(f"load_spare: {inverter.group(2)} already drives a net")

net = f"{inverter.group(2)}_load"
loaded_inverter = inverter.group(0)[:-2] + f",\n    .Y({net}));"
loaded_buffer, count = re.subn(r"\.A\([^)]*\)", f".A({net})", buffer.group(0))
if count != 1:
    sys.exit(f"load_spare: {buffer.group(2)} has no single A pin")

text = text.replace(inverter.group(0), loaded_inverter).replace(buffer.group(0), loaded_buffer)
text = re.sub(r"\n wire ", f"\n wire {net};\n wire ", text, count=1)
open(target, "w").write(text)
print(f"load_spare: {inverter.group(2)} drives {net} into {buffer.group(2)}/A")
