#!/usr/bin/env python3
import argparse
import json
import re
import sys


def flops(description, chain):
    return [cell for cell in description["chains"][chain]["cells"] if cell["kind"] == "flop"]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


# A flop's scan input is moved to the net that feeds the scan input of the
# flop before it, so that flop drops out of the chain.
def break_chain(args):
    with open(args.chains) as handle:
        description = json.load(handle)
    chain = flops(description, args.chain)
    if not 0 < args.position < len(chain):
        raise ValueError(f"chain {args.chain} has no position {args.position}")
    with open(args.netlist) as handle:
        text = handle.read()

    def scan_input(name):
        start = text.find(" " + escaped(name) + " (")
        if start < 0:
            start = text.find(" " + escaped(name) + "(")
        if start < 0:
            raise ValueError(f"{name} is not in {args.netlist}")
        end = text.index(";", start)
        match = re.search(r"\.SI\(([^()]*(?:\[\d+\])?)\)", text[start:end])
        if not match:
            raise ValueError(f"{name} has no SI pin")
        return start + match.start(1), start + match.end(1), match.group(1)

    _, _, bypass_net = scan_input(chain[args.position - 1]["name"])
    first, last, old_net = scan_input(chain[args.position]["name"])
    text = text[:first] + bypass_net + text[last:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"mutate: chain {args.chain} position {args.position} ({chain[args.position]['name']}) "
          f"takes SI from {bypass_net} instead of {old_net}")


# The flops of one chain are listed in reverse order, with lengths and
# inversions left as they were.
def reverse_chain(args):
    with open(args.chains) as handle:
        description = json.load(handle)
    chain = flops(description, args.chain)
    names = [cell["name"] for cell in chain]
    for cell, name in zip(chain, reversed(names)):
        cell["name"] = name
    with open(args.output, "w") as handle:
        json.dump(description, handle, indent=1)
    print(f"mutate: chain {args.chain} lists its {len(names)} flops in reverse order")


def main():
    parser = argparse.ArgumentParser(description="Makes the bad inputs of the gate-level checks.")
    commands = parser.add_subparsers(dest="command", required=True)
    broken = commands.add_parser("break-chain")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chains", required=True)
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--position", type=int, required=True)
    broken.add_argument("--output", required=True)
    reversed_chain = commands.add_parser("reverse-chain")
    reversed_chain.add_argument("--chains", required=True)
    reversed_chain.add_argument("--chain", type=int, required=True)
    reversed_chain.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        if args.command == "break-chain":
            break_chain(args)
        else:
            reverse_chain(args)
    except (OSError, KeyError, IndexError, ValueError) as error:
        print(f"mutate: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
