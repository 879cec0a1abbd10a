#!/usr/bin/env python3
# Share of registers behind a clock gate

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"gating_share: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: gating_share.py NETLIST")
    path = sys.argv[1]
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    # Collect the gated clock nets and each register's clock net
    gated_nets = set()
    registers = []
    for cell, name, body in INSTANCE.findall(text):
        pins = dict(CONNECTION.findall(body))
        if cell.startswith("ICG"):
            if "GCLK" not in pins:
                fail(f"clock gate {name} ({cell}) has no GCLK connection")
            gated_nets.add(pins["GCLK"])
        elif cell.startswith(("DFF", "SDF")):
            if "CLK" not in pins:
                fail(f"register {name} ({cell}) has no CLK connection")
            registers.append((name, pins["CLK"]))
    if not registers:
        fail(f"{path} holds no register")

    gated = sum(1 for _, clock in registers if clock in gated_nets)
    share = 100.0 * gated / len(registers)
    print(f"gating_share: {path}: {len(registers)} registers, {gated} behind one of {len(gated_nets)} clock gates "
          f"({share:.1f}%), {len(registers) - gated} on an ungated clock")


if __name__ == "__main__":
    main()
