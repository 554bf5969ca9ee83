#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def without_ports(text, names):
    """The netlist with these output ports of its first module turned into plain wires."""
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header found")
    ports = [port.strip() for port in header[1].split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"no such ports: {', '.join(missing)}")
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for name in names:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
        wired = re.search(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;", text, re.M)
        text, count = declaration.subn("" if wired else rf"\1wire\2{name};", text, count=1)
        if not count:
            sys.exit(f"no output declaration of {name}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist without some of its top module's output ports.")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()
    args.target.write_text(without_ports(args.source.read_text(), args.ports))


if __name__ == "__main__":
    main()
