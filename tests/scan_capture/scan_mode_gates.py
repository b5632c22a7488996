#!/usr/bin/env python3
"""Copy of a netlist with the test enable of every register clock gate on scan_mode."""
import re
import sys

GATE = re.compile(r"^ *sg13g2_slgcp_1 +(\\\S+ |\S+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
SCE = re.compile(r"\.SCE\([^()]*\)")


def main(source, target):
    text = open(source).read()
    gates = 0
    moved = 0

    # Spare gates keep their tie cell, since they clock nothing.
    def rewire(match):
        nonlocal gates, moved
        body = match.group(0)
        if match.group(1).strip().lstrip("\\").startswith("spare_"):
            return body
        if not SCE.search(body):
            raise SystemExit(f"scan_mode_gates: {match.group(1).strip()} has no SCE pin")
        gates += 1
        moved += SCE.search(body).group(0) != ".SCE(scan_mode)"
        return SCE.sub(".SCE(scan_mode)", body, count=1)

    damaged = GATE.sub(rewire, text)
    if gates == 0:
        print(f"scan_mode_gates: no sg13g2_slgcp_1 in {source}", file=sys.stderr)
        return 1
    open(target, "w").write(damaged)
    print(f"scan_mode_gates: SCE of {gates} clock gates on scan_mode, {moved} of them moved")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
