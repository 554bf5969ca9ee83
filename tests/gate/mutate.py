#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import deque

from cell_models import FLAVOUR, kit_modules


def flops(description, chain):
    return [cell for cell in description["chains"][chain]["cells"] if cell["kind"] == "flop"]


# A new file replaces the output, so that a link to the old one keeps it.
def write_text(path, text):
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)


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
    write_text(args.output, text)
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
    write_text(args.output, json.dumps(description, indent=1))
    print(f"mutate: chain {args.chain} lists its {len(names)} flops in reverse order")


# The cells that drive two output ports trade outputs, so the ports carry
# each other's bits.
def swap_ports(args):
    with open(args.netlist) as handle:
        text = handle.read()
    places = []
    for port in args.ports:
        found = [match for match in re.finditer(r"\.\w+\(" + re.escape(port) + r"\)", text)]
        if len(found) != 1:
            raise ValueError(f"port {port} has {len(found)} pin connections, not one")
        places.append((found[0].start(), found[0].end(), found[0].group(0)))
    (first, first_end, first_pin), (second, second_end, second_pin) = sorted(places)
    first_new = first_pin.replace(args.ports[0], args.ports[1]) if args.ports[0] in first_pin else \
        first_pin.replace(args.ports[1], args.ports[0])
    second_new = second_pin.replace(args.ports[1], args.ports[0]) if args.ports[1] in second_pin else \
        second_pin.replace(args.ports[0], args.ports[1])
    text = text[:first] + first_new + text[first_end:second] + second_new + text[second_end:]
    write_text(args.output, text)
    print(f"mutate: {first_pin} and {second_pin} trade ports")


# Logic cells are swapped to SLVT in the order listed until their share
# passes the given percentage.
def swap_slvt(args):
    flavour = re.compile(r"_ASAP7_75t_(R|L|SL)$")
    physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
    with open(args.def_file) as handle:
        lines = handle.readlines()
    inside = False
    logic = []
    slvt = 0
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                match = flavour.search(words[2])
                if match and not physical.match(words[2]):
                    logic.append(number)
                    slvt += match.group(1) == "SL"
    if not logic:
        raise ValueError(f"{args.def_file} has no logic cells")
    swapped = 0
    for number in logic:
        if 100.0 * slvt / len(logic) > args.share_pct:
            break
        words = lines[number].split()
        master = words[2]
        if master.endswith("_SL"):
            continue
        lines[number] = lines[number].replace(" " + master + " ", " " + flavour.sub("_ASAP7_75t_SL", master) + " ", 1)
        slvt += 1
        swapped += 1
    write_text(args.output, "".join(lines))
    print(f"mutate: {swapped} logic cells swapped to SLVT, {100.0 * slvt / len(logic):.1f} % of {len(logic)}")


# A placed pin moves to the middle of the die, off its edge.
def move_pin(args):
    with open(args.def_file) as handle:
        text = handle.read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError(f"{args.def_file} has no DIEAREA")
    pins = text.index("\nPINS ")
    start = text.find("\n    - " + args.pin + " ", pins)
    if start < 0:
        raise ValueError(f"no pin {args.pin}")
    placed = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)").search(text, start)
    if not placed or text.find(";", start) < placed.start():
        raise ValueError(f"pin {args.pin} is not placed")
    middle = f"+ {placed.group(1)} ( {(int(die.group(1)) + int(die.group(3))) // 2} " \
             f"{(int(die.group(2)) + int(die.group(4))) // 2} )"
    text = text[:placed.start()] + middle + text[placed.end():]
    write_text(args.output, text)
    print(f"mutate: pin {args.pin} moved from ({placed.group(2)}, {placed.group(3)}) to the middle of the die")


# NETLIST CONNECTIONS
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKBUF|CKINV)")


def netlist_connections(text, modules):
    cells = {}
    loads = {}
    for statement in STATEMENT.finditer(text):
        master, name = statement.group(1), statement.group(2)
        if master == "module":
            continue
        flavour = FLAVOUR.match(master)
        base = flavour.group(1) + "R" if flavour else master
        directions = modules.get(base, {}).get("directions", {})
        pins = {}
        for pin in PIN.finditer(statement.group(3)):
            net = pin.group(2).strip()
            place = (statement.start(3) + pin.start(2), statement.start(3) + pin.end(2))
            pins[pin.group(1)] = (net, place)
            if directions.get(pin.group(1)) != "output":
                loads.setdefault(net, []).append((name, pin.group(1)))
        # A cell without a model (a macro) or with a clock pin ends every path.
        cells[name] = {"master": master, "base": base, "pins": pins, "directions": directions,
                       "sequential": not directions or "CLK" in directions}
    aliases = {}
    for assign in ASSIGN.finditer(text):
        aliases.setdefault(assign.group(2), []).append(assign.group(1))
    return cells, loads, aliases


# Nets that carry a port through buffers and inverters, with their parity.
def derived_nets(port, cells, loads):
    parity = {port: 0}
    queue = deque([port])
    while queue:
        net = queue.popleft()
        for name, _ in loads.get(net, []):
            cell = cells[name]
            if cell["sequential"] or not BUFFER.match(cell["base"]):
                continue
            inverting = cell["base"].startswith(("INV", "CKINV"))
            for pin, (output, _) in cell["pins"].items():
                if cell["directions"].get(pin) == "output" and output not in parity:
                    parity[output] = parity[net] ^ inverting
                    queue.append(output)
    return parity


# Output ports that a cell reaches through logic alone, or None where its
# outputs also reach a register, a latch, a macro or a long cone.
def reached_ports(start, cells, loads, aliases, output_ports, limit=64):
    reached, seen = set(), {start}
    queue = deque([start])
    while queue:
        cell = cells[queue.popleft()]
        for pin, (net, _) in cell["pins"].items():
            if cell["directions"].get(pin) != "output":
                continue
            for target in [net] + aliases.get(net, []):
                if target in output_ports:
                    reached.add(target)
            for name, _ in loads.get(net, []) + [load for alias in aliases.get(net, []) for load in loads.get(alias, [])]:
                if cells[name]["sequential"]:
                    return None
                if name not in seen:
                    seen.add(name)
                    if len(seen) > limit:
                        return None
                    queue.append(name)
    return reached


def output_ports(text):
    ports = set()
    for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        bits = re.match(r"\[(\d+):(\d+)\]", width.strip()) if width else None
        for port in (name.strip() for name in names.split(",")):
            if bits:
                low, high = sorted((int(bits.group(1)), int(bits.group(2))))
                ports.update(f"{port}[{index}]" for index in range(low, high + 1))
            else:
                ports.add(port)
    return ports


# The gates between a reset port and the given outputs see the reset stuck
# inactive: every pin of theirs on a net derived from the reset is tied to
# the constant that a high reset gives it. A gate is a cell with such a pin
# whose outputs reach only the given ports, through logic alone.
def tie_port_gate(args):
    modules = kit_modules(args.kit)
    if not modules:
        raise ValueError(f"no cell models in {args.kit}")
    with open(args.netlist) as handle:
        text = handle.read()
    cells, loads, aliases = netlist_connections(text, modules)
    ports = output_ports(text)
    wanted = set(args.ports)
    if args.reset not in loads or not wanted <= ports:
        raise ValueError(f"{args.netlist} lacks the port {args.reset} or one of {', '.join(sorted(wanted))}")
    parity = derived_nets(args.reset, cells, loads)

    ties, covered = [], set()
    for net, inverted in parity.items():
        for name, pin in loads.get(net, []):
            cell = cells[name]
            if cell["sequential"] or BUFFER.match(cell["base"]):
                continue
            reached = reached_ports(name, cells, loads, aliases, ports)
            if not reached or not reached <= wanted:
                continue
            ties.append((cell["pins"][pin][1], name, pin, net, "1'b0" if inverted else "1'b1", reached))
            covered |= reached
    if covered != wanted:
        raise ValueError(f"no gate on {args.reset} found for {', '.join(sorted(wanted - covered))}")

    for (first, last), _, _, _, constant, _ in sorted(ties, reverse=True):
        text = text[:first] + constant + text[last:]
    write_text(args.output, text)
    for _, name, pin, net, constant, reached in sorted(ties, key=lambda tie: tie[1]):
        print(f"mutate: {cells[name]['master']} {name} pin {pin} on {net} tied to {constant}, "
              f"reaching {', '.join(sorted(reached))}")
    print(f"mutate: {len(ties)} pins tied, {args.reset} stuck at 1 for {len(covered)} outputs")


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
    swapped = commands.add_parser("swap-ports")
    swapped.add_argument("--netlist", required=True)
    swapped.add_argument("--ports", nargs=2, required=True)
    swapped.add_argument("--output", required=True)
    slvt = commands.add_parser("swap-slvt")
    slvt.add_argument("--def", dest="def_file", required=True)
    slvt.add_argument("--share-pct", type=float, required=True)
    slvt.add_argument("--output", required=True)
    moved = commands.add_parser("move-pin")
    moved.add_argument("--def", dest="def_file", required=True)
    moved.add_argument("--pin", required=True)
    moved.add_argument("--output", required=True)
    tied = commands.add_parser("tie-port-gate")
    tied.add_argument("--netlist", required=True)
    tied.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
    tied.add_argument("--reset", required=True, help="active-low reset port")
    tied.add_argument("--ports", nargs="+", required=True, help="outputs gated by the reset")
    tied.add_argument("--output", required=True)
    args = parser.parse_args()
    actions = {"break-chain": break_chain, "reverse-chain": reverse_chain, "swap-ports": swap_ports,
               "swap-slvt": swap_slvt, "move-pin": move_pin, "tie-port-gate": tie_port_gate}
    try:
        actions[args.command](args)
    except (OSError, KeyError, IndexError, ValueError) as error:
        print(f"mutate: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
