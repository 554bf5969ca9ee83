#!/usr/bin/env python3
"""Metal-only ECO patch: rewires pins of a layout netlist to match a new netlist.

Every changed endpoint is mended where its function differs. A pin takes an
existing layout net that carries the wanted function; where none does, its
driver is given other inputs of the layout, and where that fails too, the
search goes one cell back along the new netlist. A register left open may be
stored inverted, when its loader can give the inverse of its new next state
and every other reader of its state can move to the other polarity. No cell
is added, removed or resized, so an endpoint that needs another cell is
reported and the patch fails.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

import subprocess

from eco_cones import (MASK, Netlist, compile_function, endpoints, liberty_cells, register_key, simulate,
                       smt_function, tcl_name, topological, write_netlist)

SEARCH_DEPTH = 4
ALTERNATIVES = 6


# PLACEMENT
# Instance origins from the layout's DEF, for choosing the nearest of several
# equal nets.

def def_locations(path):
    locations = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(2)), int(match.group(3)))
    if not locations:
        raise SystemExit(f"eco_rewire: no placed components in {path}")
    return locations


class Layout:
    """The layout netlist with its patterns, edited pin by pin."""

    def __init__(self, netlist, values, functions, locations):
        self.netlist = netlist
        self.values = values
        self.functions = functions
        self.locations = locations
        self.by_value = defaultdict(list)
        for net, value in values.items():
            if net in netlist.driver or net in netlist.inputs:
                self.by_value[value].append(net)
        self.order = {name: index for index, name in enumerate(topological(netlist))}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.netlist.cells[master]
            self.functions[key] = compile_function(cell["pins"][pin]["function"], cell["pins"])
        return self.functions[key]

    def output(self, name, overrides):
        master, pins = self.netlist.instances[name]
        cell = self.netlist.cells[master]
        inputs = {}
        for pin, info in cell["pins"].items():
            if info["direction"] != "output":
                net = overrides.get(pin, pins.get(pin))
                inputs[pin] = self.values.get(net, 0) if net is not None else 0
        results = {}
        for pin, info in cell["pins"].items():
            if info["direction"] == "output" and pin in pins:
                results[pins[pin]] = self.function(master, pin)(inputs) & MASK
        return results

    def pin_output(self, name, output, pin, level):
        # The cell's output with one input held at a level and the others as they are.
        master, pins = self.netlist.instances[name]
        cell = self.netlist.cells[master]
        inputs = {}
        for other, info in cell["pins"].items():
            if info["direction"] != "output":
                net = pins.get(other)
                inputs[other] = self.values.get(net, 0) if net is not None else 0
        inputs[pin] = level
        return self.function(master, output)(inputs) & MASK

    def fanout(self, name):
        # Combinational cells reached from the outputs of a cell.
        seen = set()
        stack = [name]
        while stack:
            current = stack.pop()
            master, pins = self.netlist.instances[current]
            cell = self.netlist.cells[master]
            for pin, net in pins.items():
                if cell["pins"][pin]["direction"] != "output":
                    continue
                for load, _ in self.netlist.loads.get(net, []):
                    if load not in seen and not self.netlist.stateful(load):
                        seen.add(load)
                        stack.append(load)
        return seen

    def distance(self, net, name):
        # From the cell to the nearest cell on the net.
        here = self.locations.get(name)
        if here is None:
            return 0
        best = None
        members = list(self.netlist.loads.get(net, []))
        driver = self.netlist.driver.get(net)
        if driver:
            members.append(driver)
        for member, _ in members:
            if member == name:
                return -1
            place = self.locations.get(member)
            if place is not None:
                gap = abs(place[0] - here[0]) + abs(place[1] - here[1])
                best = gap if best is None else min(best, gap)
        return best if best is not None else 10 ** 12


class Search:
    """Ways to give a pin a wanted value on a care set, as lists of pin edits.

    A pin is mended by an existing net that carries the value wherever it
    matters. Otherwise each input of the pin's driver is tried in turn: where
    the driver's output follows that input, the input needs the value that
    gives the wanted output, and it is mended the same way one level down.
    """

    def __init__(self, layout):
        self.layout = layout
        # Port nets are left out, so that the block's port buffers stay alone on them.
        ports = set(layout.netlist.inputs) | set(layout.netlist.outputs)
        self.nets = [net for net in layout.values if net in layout.netlist.driver and net not in ports]

    def matching(self, value, care, name):
        # Nets equal to the value on the care set, outside the cell's fan-out.
        values = self.layout.values
        found = [net for net in self.nets if not ((values[net] ^ value) & care)]
        if not found:
            return []
        cone = self.layout.fanout(name)
        kept = []
        for net in found:
            driver = self.layout.netlist.driver.get(net)
            if driver is not None and (driver[0] in cone or driver[0] == name):
                continue
            kept.append(net)
        kept.sort(key=lambda net: (self.rare(net), self.layout.distance(net, name), net))
        return kept[:ALTERNATIVES]

    def rare(self, net):
        # A net that is almost never 1, or almost never 0, matches many
        # values on the patterns by chance; tie cells are constant by design.
        driver = self.layout.netlist.driver.get(net)
        if driver is not None and self.layout.netlist.instances[driver[0]][0].startswith("TIE"):
            return False
        ones = bin(self.layout.values[net]).count("1")
        return min(ones, MASK.bit_length() - ones) < MASK.bit_length() // 64

    def mend(self, name, pin, value, care, depth):
        net = self.layout.netlist.instances[name][1][pin]
        if not ((self.layout.values.get(net, 0) ^ value) & care):
            return [[]]
        ways = [[(name, pin, match)] for match in self.matching(value, care, name)]
        if depth > 0:
            ways += self.mend_driver(net, value, care, depth)
        return ways

    def mend_driver(self, net, value, care, depth):
        netlist = self.layout.netlist
        driver = netlist.driver.get(net)
        if driver is None or netlist.stateful(driver[0]):
            return []
        source, output = driver
        master, pins = netlist.instances[source]
        cell = netlist.cells[master]
        ways = []
        for input_pin, info in cell["pins"].items():
            if info["direction"] == "output" or input_pin not in pins:
                continue
            low = self.layout.pin_output(source, output, input_pin, 0)
            high = self.layout.pin_output(source, output, input_pin, MASK)
            follows = (low ^ high) & care
            if (~follows & care) & (low ^ value):
                continue
            wanted = ~(high ^ value) & follows & MASK
            for way in self.mend(source, input_pin, wanted, follows, depth - 1):
                if way:
                    ways.append(way)
        return ways


class Prover:
    """Proves an endpoint of the patched layout equal to the new netlist's with an SMT solver.

    Ports and register states are shared symbols of both netlists, so the
    proof covers the combinational cone back to them.
    """

    def __init__(self, solver):
        self.process = subprocess.Popen(solver, stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.send("(set-logic QF_UF)")
        self.symbols = {}
        self.count = 0
        self.inverted = set()

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def source(self, key):
        if key not in self.symbols:
            self.count += 1
            self.symbols[key] = f"s{self.count}"
            self.send(f"(declare-const s{self.count} Bool)")
        return self.symbols[key]

    def net(self, tag, netlist, pins_of, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.symbols:
                stack.pop()
                continue
            if current in netlist.inputs:
                self.symbols[(tag, current)] = self.source(("port", current))
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.symbols[(tag, current)] = "false"
                stack.pop()
                continue
            name, pin = driver
            master = netlist.instances[name][0]
            cell = netlist.cells[master]
            function = cell["pins"][pin]["function"] or ""
            if cell["state"]:
                # A register stored inverted in the layout holds the inverse of the new netlist's state.
                flipped = tag != "n" and register_key(name) in self.inverted
                if function in ("IQN", "!IQ"):
                    state = self.source(("state", register_key(name)))
                    symbol = state if flipped else f"(not {state})"
                elif function in ("IQ", "!IQN"):
                    state = self.source(("state", register_key(name)))
                    symbol = f"(not {state})" if flipped else state
                else:
                    symbol = self.source(("out", register_key(name), pin))
                self.symbols[(tag, current)] = symbol
                stack.pop()
                continue
            pins = pins_of(name)
            inputs = {pin_name: pin_net for pin_name, pin_net in pins.items()
                      if cell["pins"][pin_name]["direction"] != "output"}
            missing = [pin_net for pin_net in inputs.values() if (tag, pin_net) not in self.symbols]
            if missing:
                stack.extend(missing)
                continue
            operands = {pin_name: "false" for pin_name, info in cell["pins"].items() if info["direction"] != "output"}
            operands.update({pin_name: self.symbols[(tag, pin_net)] for pin_name, pin_net in inputs.items()})
            self.count += 1
            symbol = f"{tag}{self.count}"
            self.send(f"(define-fun {symbol} () Bool {smt_function(function, operands)})")
            self.symbols[(tag, current)] = symbol
            stack.pop()
        return self.symbols[(tag, net)]

    def equal(self, first, second):
        self.send(f"(push 1)(assert (not (= {first} {second})))(check-sat)(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            raise SystemExit(f"eco_rewire: the solver answered '{answer}'")
        return answer == "unsat"

    def close(self):
        self.process.stdin.close()
        self.process.wait()


class PatchedDrivers:
    """The layout netlist as the prover reads it: edits move loads, never drivers."""

    def __init__(self, netlist, edits):
        self.inputs = netlist.inputs
        self.driver = netlist.driver
        self.instances = netlist.instances
        self.cells = netlist.cells


def function_key(netlist, master):
    cell = netlist.cells[master]
    return tuple(sorted((pin, info["function"]) for pin, info in cell["pins"].items()
                        if info["direction"] == "output"))


def resimulate(layout, edits):
    # The layout's patterns with the edits made, cell by cell in order.
    netlist = layout.netlist
    changed = {name for name, _ in edits}
    for name in list(changed):
        changed |= layout.fanout(name)
    values = dict(layout.values)
    overrides = defaultdict(dict)
    for (name, pin), net in edits.items():
        overrides[name][pin] = net
    saved = layout.values
    layout.values = values
    for name in sorted(changed, key=lambda cell: layout.order.get(cell, -1)):
        if netlist.stateful(name):
            continue
        values.update(layout.output(name, overrides.get(name, {})))
    layout.values = saved
    return values


# REGISTERS STORED INVERTED

def repeater(netlist, name):
    # The output net of a one-input buffer or inverter, and whether it inverts.
    master, pins = netlist.instances[name]
    cell = netlist.cells[master]
    if cell["state"]:
        return None
    inputs = [pin for pin, info in cell["pins"].items() if info["direction"] != "output"]
    outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in pins:
        return None
    function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]]["function"] or "")
    if function in (inputs[0], "!" + inputs[0]):
        return pins[outputs[0]], function.startswith("!")
    return None


def polarity_nets(netlist, name):
    # Nets that carry a register's state (True) or its inverse (False), from
    # its own outputs through buffers and inverters.
    master, pins = netlist.instances[name]
    cell = netlist.cells[master]
    sense = {}
    for pin, net in pins.items():
        function = cell["pins"][pin]["function"]
        if function in ("IQ", "!IQN"):
            sense[net] = True
        elif function in ("IQN", "!IQ"):
            sense[net] = False
    stack = list(sense)
    while stack:
        net = stack.pop()
        for load, _ in netlist.loads.get(net, []):
            chain = repeater(netlist, load)
            if chain and chain[0] not in sense:
                sense[chain[0]] = sense[net] != chain[1]
                stack.append(chain[0])
    return sense


def inversion_refusal(netlist, name, sense):
    master, pins = netlist.instances[name]
    cell = netlist.cells[master]
    inputs = sorted(pin for pin, info in cell["pins"].items() if info["direction"] != "output" and not info["clock"])
    if {"SE", "SI"} & set(inputs) or any(pin == "SI" for net in sense for _, pin in netlist.loads.get(net, [])):
        return f"{master} is on a scan chain"
    if inputs != ["D"]:
        return f"{master} has a reset or set ({', '.join(pin for pin in inputs if pin != 'D')})"
    if len(set(sense.values())) < 2:
        return "only one polarity of its state exists as a net"
    if any(net in netlist.outputs for net in sense):
        return "its state drives an output port"
    return None


def polarity_readers(netlist, sense):
    # Pins on the polarity nets, other than the buffers and inverters between them.
    readers = []
    for net in sorted(sense):
        for load, pin in netlist.loads.get(net, []):
            chain = repeater(netlist, load)
            if not (chain and chain[0] in sense):
                readers.append((load, pin, net))
    return readers


def reached(layout, name, pin):
    # Endpoints that a pin reaches through combinational cells.
    netlist = layout.netlist
    if netlist.stateful(name):
        return {f"{register_key(name)}/{pin}"}
    found = set()
    for cell in layout.fanout(name) | {name}:
        master, pins = netlist.instances[cell]
        for output, net in pins.items():
            if netlist.cells[master]["pins"][output]["direction"] != "output":
                continue
            if net in netlist.outputs:
                found.add("port:" + net)
            for load, load_pin in netlist.loads.get(net, []):
                if netlist.stateful(load) and not netlist.cells[netlist.instances[load][0]]["pins"][load_pin]["clock"]:
                    found.add(f"{register_key(load)}/{load_pin}")
    return found


def flip(layout, name):
    # The layout's patterns with the register holding the inverse of its state.
    netlist = layout.netlist
    master, pins = netlist.instances[name]
    values = dict(layout.values)
    for pin, net in pins.items():
        if netlist.cells[master]["pins"][pin]["direction"] == "output":
            values[net] ^= MASK
    saved = layout.values
    layout.values = values
    for cell in sorted(layout.fanout(name), key=lambda cell: layout.order.get(cell, -1)):
        values.update(layout.output(cell, {}))
    layout.values = saved
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the RTL that the layout holds")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_file", help="DEF of the routed database, for the nearest of equal nets")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip-ports", nargs="*", default=[], help="output ports not compared (regex)")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", help="the layout netlist with the patch applied")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    netlist = Netlist(args.layout, cells)
    cache = {}
    functions = {}
    old_values = simulate(old, functions, cache, {})
    new_values = simulate(new, functions, cache, {})
    layout_values = simulate(netlist, functions, cache, {})
    old_points = endpoints(old, old_values, args.skip_ports)
    new_points = endpoints(new, new_values, args.skip_ports)
    layout_points = endpoints(netlist, layout_values, args.skip_ports)

    # The layout must agree with the netlist of its own RTL at every endpoint
    # that both have, or the patterns do not describe the layout.
    problems = [f"layout differs from its own netlist at {key}" for key, point in old_points.items()
                if key in layout_points and layout_points[key][2] != point[2]]
    problems += [f"new endpoint {key} is not in the layout" for key in new_points if key not in layout_points]
    if problems:
        for line in problems[:40]:
            print("eco_rewire: " + line, file=sys.stderr)
        raise SystemExit(f"eco_rewire: {len(problems)} problems")
    changed = sorted(key for key, point in new_points.items() if layout_points[key][2] != point[2])
    print(f"eco_rewire: {len(new_points)} endpoints, {len(changed)} differ in {MASK.bit_length()} patterns")

    # PATCH POINTS
    # Each changed endpoint gets its ways of mending. The way that mends most
    # endpoints at once is taken first, fewer edits and shorter wires before
    # more, and kept only if no endpoint that it reaches is left wrong.
    locations = def_locations(args.def_file) if args.def_file else {}
    layout = Layout(netlist, layout_values, functions, locations)
    search = Search(layout)
    ways = {}
    for key in changed:
        instance, pin, value = new_points[key]
        layout_instance, layout_pin, _ = layout_points[key]
        if layout_instance is None:
            driver = netlist.driver.get(layout_pin)
            if driver is None:
                raise SystemExit(f"eco_rewire: output port {layout_pin} has no driver")
            buffer_name, _ = driver
            if netlist.instances[buffer_name][0].startswith("BUF") and not netlist.loads.get(layout_pin):
                found = search.mend(buffer_name, "A", value, MASK, SEARCH_DEPTH)
            else:
                found = search.mend_driver(layout_pin, value, MASK, SEARCH_DEPTH)
        else:
            found = search.mend(layout_instance, layout_pin, value, MASK, SEARCH_DEPTH)
        ways[key] = [tuple(sorted(set(way))) for way in found if way]
        print(f"eco_rewire: {key}: {len(ways[key])} ways")

    # A way that the patterns accept must also be proved on the endpoints it
    # mends, since a net can match on every pattern and still differ.
    prover = Prover(["yices-smt2", "--incremental"])

    def endpoint_net(graph, point, pins_of):
        instance, pin, _ = point
        return pin if instance is None else pins_of(instance)[pin]

    inverted_points = set()

    def expected(key):
        return new_points[key][2] ^ (MASK if key in inverted_points else 0)

    def proved(trial, keys):
        if not keys:
            return False
        tag = f"p{len(prover.symbols)}_"

        def patched_pins(name):
            pins = dict(netlist.instances[name][1])
            for (edited, pin), net in trial.items():
                if edited == name:
                    pins[pin] = net
            return pins

        def new_pins(name):
            return new.instances[name][1]

        patched = PatchedDrivers(netlist, trial)
        for key in keys:
            first = prover.net("n", new, new_pins, endpoint_net(new, new_points[key], new_pins))
            if key in inverted_points:
                first = f"(not {first})"
            second = prover.net(tag, patched, patched_pins, endpoint_net(patched, layout_points[key], patched_pins))
            if not prover.equal(first, second):
                print(f"eco_rewire: a way for {key} holds on the patterns and fails the proof")
                return False
        return True

    def cost(way):
        return (len(way), sum(max(layout.distance(net, name), 0) for name, _, net in way))

    edits = {}
    open_points = [key for key in changed if ways[key]]
    unmended = [key for key in changed if not ways[key]]
    while open_points:
        counts = defaultdict(int)
        for key in open_points:
            for way in set(ways[key]):
                counts[way] += 1
        # The way itself breaks ties, since the sets above follow Python's
        # string hashing, which changes from one run to the next.
        ranked = sorted(counts, key=lambda way: (-counts[way], cost(way), way))
        taken = None
        for way in ranked:
            trial = dict(edits)
            trial.update({(name, pin): net for name, pin, net in way})
            values = resimulate(layout, trial)
            points = endpoints(netlist, values, args.skip_ports)
            broken = [key for key in new_points if key not in changed and points[key][2] != new_points[key][2]]
            if broken or not proved(trial, [key for key in open_points if points[key][2] == new_points[key][2]]):
                continue
            taken = way
            edits = trial
            break
        if taken is None:
            unmended += open_points
            break
        values = resimulate(layout, edits)
        points = endpoints(netlist, values, args.skip_ports)
        mended = [key for key in open_points if points[key][2] == new_points[key][2]]
        print(f"eco_rewire: {len(mended)} endpoints mended by " +
              ", ".join(f"{name}/{pin} -> {net}" for name, pin, net in taken))
        if not mended:
            unmended += open_points
            break
        open_points = [key for key in open_points if key not in mended]

    # REGISTERS STORED INVERTED
    # A register left open is tried inverted: the patterns are those of the
    # layout with its state flipped, every reader of its state that reaches
    # another endpoint moves to a net of the other polarity, and its loader is
    # searched for the inverse of the new next state. Readers that reach only
    # the register's own input are part of the loader and are left to that
    # search, because the two inversions cancel there.
    inverted = []
    refused = []
    for key in list(unmended):
        name, pin, _ = layout_points[key]
        if name is None or pin != "D" or not netlist.stateful(name):
            continue
        sense = polarity_nets(netlist, name)
        reason = inversion_refusal(netlist, name, sense)
        readers = []
        moves = {}
        flipped = flip(layout, name) if reason is None else None
        saved = layout.values
        layout.values = flipped or saved
        for reader, reader_pin, net in polarity_readers(netlist, sense) if reason is None else []:
            reach = reached(layout, reader, reader_pin)
            entry = {"cell": reader, "master": netlist.instances[reader][0], "pin": reader_pin, "net": net,
                     "endpoints": sorted(reach)}
            if reach <= {key}:
                entry["mended"] = "in the loader" if reach else "reaches no endpoint"
            else:
                others = sorted((other for other, level in sense.items()
                                 if level != sense[net] and netlist.driver.get(other, ("",))[0] != reader),
                                key=lambda other: (layout.distance(other, reader), other))
                if not others:
                    reason = f"{reader}/{reader_pin} has no net of the other polarity"
                    break
                moves[(reader, reader_pin)] = others[0]
                entry["mended"] = "moved to the other polarity"
                entry["to"] = others[0]
            readers.append(entry)
        taken = None
        if reason is None:
            inverted_points.add(key)
            prover.inverted.add(register_key(name))
            trial = dict(edits)
            trial.update(moves)
            layout.values = resimulate(layout, trial)
            found = search.mend(name, "D", expected(key), MASK, SEARCH_DEPTH)
            layout.values = flipped
            checked = sorted(set().union({key}, *(entry["endpoints"] for entry in readers)) & set(new_points))
            for way in sorted({tuple(sorted(set(way))) for way in found}, key=lambda way: (cost(way), way)):
                attempt = dict(trial)
                attempt.update({(cell, cell_pin): net for cell, cell_pin, net in way})
                points = endpoints(netlist, resimulate(layout, attempt), args.skip_ports)
                if any(points[other][2] != expected(other) for other in new_points
                       if other == key or other not in unmended):
                    continue
                if proved(attempt, checked):
                    taken = way
                    edits = attempt
                    break
            if taken is None:
                reason = "its loader cannot give the inverse of the new next state by moving pins"
                inverted_points.discard(key)
                prover.inverted.discard(register_key(name))
        if taken is None:
            layout.values = saved
            refused.append({"register": register_key(name), "reason": reason})
            print(f"eco_rewire: {key}: not stored inverted, {reason}")
            continue
        unmended.remove(key)
        inverted.append({"register": register_key(name), "master": netlist.instances[name][0],
                         "loader": [{"cell": cell, "pin": cell_pin, "to": net} for cell, cell_pin, net in taken],
                         "readers": readers})
        print(f"eco_rewire: {key}: stored inverted, " +
              ", ".join(f"{cell}/{cell_pin} -> {net}" for (cell, cell_pin), net in sorted(moves.items())) +
              (", " if moves and taken else "") + ", ".join(f"{cell}/{cell_pin} -> {net}" for cell, cell_pin, net in taken))
        for entry in readers:
            print(f"eco_rewire:   reader {entry['cell']}/{entry['pin']} on {entry['net']}: {entry['mended']}" +
                  (f" {entry['to']}" if "to" in entry else "") + f" ({', '.join(entry['endpoints']) or 'none'})")

    # Every endpoint, changed or not, must now match the new netlist.
    values = resimulate(layout, edits)
    patched_points = endpoints(netlist, values, args.skip_ports)
    wrong = sorted(key for key in new_points if patched_points[key][2] != expected(key))
    touched = set()
    for (name, pin), net in edits.items():
        touched.add(netlist.instances[name][1][pin])
        touched.add(net)

    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by scripts/eco_rewire.py from {args.new} into {args.layout}\n")
        handle.write("set eco_block [ord::get_db_block]\n")
        handle.write("proc eco_rewire {instance pin net} {\n"
                     "  set inst [$::eco_block findInst $instance]\n"
                     "  if {$inst eq \"NULL\"} { error \"eco: no instance $instance\" }\n"
                     "  set iterm [$inst findITerm $pin]\n"
                     "  if {$iterm eq \"NULL\"} { error \"eco: no pin $instance/$pin\" }\n"
                     "  set target [$::eco_block findNet $net]\n"
                     "  if {$target eq \"NULL\"} { error \"eco: no net $net\" }\n"
                     "  $iterm disconnect\n"
                     "  $iterm connect $target\n}\n")
        for (name, pin), net in sorted(edits.items()):
            old_net = netlist.instances[name][1][pin]
            handle.write(f"# {netlist.instances[name][0]} {name}/{pin} from {old_net}\n")
            handle.write(f"eco_rewire {tcl_name(name)} {pin} {tcl_name(net)}\n")
        for entry in inverted:
            handle.write(f"# {entry['register']} holds the inverse of its state from here on\n")

    if args.netlist:
        write_netlist(netlist, args.netlist, type("Empty", (), {"cells": []})(),
                      [(name, pin, net) for (name, pin), net in sorted(edits.items())], set())

    report = {
        "endpoints_compared": len(new_points),
        "endpoints_changed": changed,
        "endpoints_without_metal_patch": unmended,
        "endpoints_wrong_after_patch": wrong,
        "pins_rewired": [{"cell": name, "master": netlist.instances[name][0], "pin": pin,
                          "from": netlist.instances[name][1][pin], "to": net}
                         for (name, pin), net in sorted(edits.items())],
        "nets_touched": sorted(touched),
        "patterns": MASK.bit_length(),
    }
    if inverted:
        report["registers_stored_inverted"] = inverted
    if refused:
        report["registers_not_inverted"] = refused
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
        handle.write("\n")
    for (name, pin), net in sorted(edits.items()):
        print(f"eco_rewire: {netlist.instances[name][0]} {name}/{pin}: "
              f"{netlist.instances[name][1][pin]} -> {net}")
    print(f"eco_rewire: {len(changed)} endpoints changed, {len(edits)} pins rewired, "
          f"{len(touched)} nets touched, {len(unmended)} endpoints without a metal-only patch, "
          f"{len(wrong)} endpoints wrong after the patch")
    prover.close()
    for key in unmended[:20]:
        print(f"eco_rewire: no metal-only patch for {key}", file=sys.stderr)
    for key in wrong[:20]:
        print(f"eco_rewire: {key} differs after the patch", file=sys.stderr)
    if unmended or wrong:
        sys.exit(1)


if __name__ == "__main__":
    main()
