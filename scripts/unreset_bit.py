#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+|\w+) +\((.*?)\);", re.M | re.S)


# a register's cell keeps its RTL name, followed by the kind of flop that synthesis gave it
def find(text, register):
    found = [match for match in INSTANCE.finditer(text)
             if match.group(2).lstrip("\\") == register or match.group(2).lstrip("\\").startswith(register + "$")]
    if len(found) != 1:
        sys.exit(f"FAIL unreset_bit: {len(found)} cells of register {register}, one expected")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist whose flop takes its data from a register without reset")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flop", required=True, help="register whose D pin is moved")
    parser.add_argument("--from", dest="source", required=True, help="register whose output drives it instead")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flop = find(text, args.flop)
    source = find(text, args.source)
    output = re.search(r"\.(QN?)\(([^()]+)\)", source.group(3))
    if not output:
        sys.exit(f"FAIL unreset_bit: {source.group(2)} has no connected Q or QN")
    pins, count = re.subn(r"\.D\([^()]+\)", f".D({output.group(2)})", flop.group(3))
    if count != 1:
        sys.exit(f"FAIL unreset_bit: {flop.group(2)} has {count} D pins")

    start, end = flop.span(3)
    Path(args.out).write_text(text[:start] + pins + text[end:])
    print(f"{flop.group(2)}: D from {source.group(2)} {output.group(1)} ({output.group(2)})")


if __name__ == "__main__":
    main()
