#!/usr/bin/env python3
"""Print the register interface ID that an APB unit's source defines.

Reads the one localparam IDENTIFIER of the given SystemVerilog file and prints
it as 0xXXXXXXXX. Exits 1 when the file cannot be read, or when it holds no
such localparam, more than one, or one whose value is not a 32-bit hex literal.
"""
import re
import sys

PATTERN = re.compile(r"^\s*localparam\s+logic\s*\[31:0\]\s*IDENTIFIER\s*=\s*(.+?)\s*;")
VALUE = re.compile(r"^32'h([0-9A-Fa-f_]+)$")


def main():
    if len(sys.argv) != 2:
        print("register_id: FAIL, usage: register_id.py SOURCE.sv")
        return 1
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"register_id: FAIL, cannot read {sys.argv[1]}: {error}")
        return 1
    found = [match.group(1) for match in map(PATTERN.match, lines) if match]
    if len(found) != 1:
        print(f"register_id: FAIL, {len(found)} IDENTIFIER localparams in {sys.argv[1]}, expected one")
        return 1
    value = VALUE.match(found[0])
    digits = value.group(1).replace("_", "") if value else ""
    if len(digits) != 8:
        print(f"register_id: FAIL, IDENTIFIER in {sys.argv[1]} is {found[0]}, not a 32-bit hex literal")
        return 1
    print("0x" + digits.upper())
    return 0


if __name__ == "__main__":
    sys.exit(main())
