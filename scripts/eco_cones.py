#!/usr/bin/env python3
"""Functional ECO patch: carries the changed fan-in cones of a new netlist into a layout netlist."""
import argparse
import gzip
import json
import random
import re
import subprocess
import sys
from collections import defaultdict

# Random patterns for each source, as bits of one Python integer.
PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
COUNTED_BITS = 12


# LIBERTY

def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            body = group_body(text, match.end())
            if name in cells:
                continue
            cell = {"pins": {}, "state": False}
            if re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body, re.M) or \
                    "clock_gating_integrated_cell" in body or "memory" in re.findall(r"^\s*(\w+)\s*\(", body, re.M):
                cell["state"] = True
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body, re.M):
                pin_body = own_attributes(group_body(body, pin.end()))
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                clock = re.search(r"clock\s*:\s*true", pin_body)
                cell["pins"][pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                    "clock": bool(clock),
                }
            for bus in re.finditer(r"^\s*bus\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body, re.M):
                cell["state"] = True
                bus_body = own_attributes(group_body(body, bus.end()))
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                cell.setdefault("buses", {})[bus.group(1)] = direction.group(1) if direction else "input"
            cells[name] = cell
    return cells


def group_body(text, start):
    depth = 1
    index = start
    while depth:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


def own_attributes(body):
    # Attributes of the group itself, without those of nested groups.
    result = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            result.append(char)
    return "".join(result)


def compile_function(function, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^']|[01]", function)
    expression = []
    previous = None
    for token in tokens:
        operand_end = previous is not None and (re.match(r"\w", previous) or previous in ")'")
        if (re.match(r"\w", token) or token in "(!") and operand_end:
            expression.append("&")
        if token in ("*", "&"):
            expression.append("&")
        elif token in ("+", "|"):
            expression.append("|")
        elif token == "^":
            expression.append("^")
        elif token == "!":
            expression.append("~")
        elif token == "'":
            raise ValueError(f"postfix inversion in '{function}'")
        elif token in "()":
            expression.append(token)
        elif token == "0":
            expression.append("0")
        elif token == "1":
            expression.append("MASK")
        else:
            if token not in pins:
                raise ValueError(f"unknown pin {token} in '{function}'")
            expression.append(f"v[{token!r}]")
        previous = token
    return eval("lambda v: " + " ".join(expression), {"MASK": MASK})


def smt_function(function, operands):
    # Liberty precedence: ! over ^ over * and & over + and |; juxtaposition is AND.
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^]|[01]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced '{function}'")
            return inner
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return operands[token]

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(xor " + " ".join(terms) + ")"

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    result = disjunction()
    if position[0] != len(tokens):
        raise ValueError(f"cannot read '{function}'")
    return result


class Sweeper:
    """Proves nets of the new netlist equal to nets of the layout with an SMT solver.

    The nets are taken in topological order of the new netlist, and each
    proved pair stands in for the new net in later proofs, as SAT sweeping
    does, so that a proof reaches only as far back as the nearest proved nets.
    """

    def __init__(self, new, layout, constants, new_values, layout_values, solver):
        self.new = new
        self.layout = layout
        self.constants = constants
        self.new_values = new_values
        self.symbols = {}
        self.partner = {}
        self.queries = 0
        self.process = subprocess.Popen(solver, stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.send("(set-logic QF_UF)")
        self.by_value = {}
        for net, value in layout_values.items():
            # Port nets are left out, so that new cells read an input behind its buffer.
            if value in (0, MASK) or net not in layout.driver:
                continue
            current = self.by_value.get(value)
            if current is None or rank(layout, net) < rank(layout, current):
                self.by_value[value] = net

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def unequal(self, first, second):
        self.send(f"(push 1)(assert (not (= {first} {second})))(check-sat)(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        self.queries += 1
        if answer not in ("sat", "unsat"):
            raise SystemExit(f"eco_cones: the solver answered '{answer}'")
        return answer == "sat"

    def source(self, key):
        if key not in self.symbols:
            symbol = f"s{len(self.symbols)}"
            self.symbols[key] = symbol
            self.send(f"(declare-const {symbol} Bool)")
        return self.symbols[key]

    def state_symbol(self, netlist, name, pin):
        cell = netlist.cells[netlist.instances[name][0]]
        function = cell["pins"][pin]["function"] or ""
        if function in ("IQN", "!IQ"):
            return f"(not {self.source(('state', register_key(name)))})"
        if function in ("IQ", "!IQN"):
            return self.source(("state", register_key(name)))
        return self.source(("out", register_key(name), pin))

    def define(self, tag, netlist, name, pin, operands):
        master = netlist.instances[name][0]
        function = netlist.cells[master]["pins"][pin]["function"]
        symbol = f"{tag}{len(self.symbols)}"
        self.send(f"(define-fun {symbol} () Bool {smt_function(function, operands)})")
        return symbol

    def layout_symbol(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if ("l", current) in self.symbols:
                stack.pop()
                continue
            if current in self.layout.inputs:
                if current in self.constants:
                    symbol = "true" if self.constants[current] else "false"
                else:
                    symbol = self.source(("port", current))
                self.symbols[("l", current)] = symbol
                stack.pop()
                continue
            driver = self.layout.driver.get(current)
            if driver is None:
                self.symbols[("l", current)] = "false"
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.layout.instances[name]
            cell = self.layout.cells[master]
            if cell["state"]:
                self.symbols[("l", current)] = self.state_symbol(self.layout, name, pin)
                stack.pop()
                continue
            inputs = {pin_name: pin_net for pin_name, pin_net in pins.items()
                      if cell["pins"][pin_name]["direction"] != "output"}
            missing = [pin_net for pin_net in inputs.values() if ("l", pin_net) not in self.symbols]
            if missing:
                stack.extend(missing)
                continue
            operands = {pin_name: "false" for pin_name, info in cell["pins"].items() if info["direction"] != "output"}
            operands.update({pin_name: self.symbols[("l", pin_net)] for pin_name, pin_net in inputs.items()})
            self.symbols[("l", current)] = self.define("l", self.layout, name, pin, operands)
            stack.pop()
        return self.symbols[("l", net)]

    def new_symbol(self, net):
        if ("n", net) in self.symbols:
            return self.symbols[("n", net)]
        if net in self.new.inputs:
            symbol = ("true" if self.constants[net] else "false") if net in self.constants else self.source(("port", net))
        else:
            driver = self.new.driver.get(net)
            if driver is None:
                symbol = "false"
            elif self.new.stateful(driver[0]):
                symbol = self.state_symbol(self.new, driver[0], driver[1])
            else:
                raise SystemExit(f"eco_cones: net {net} is used before its driver")
        self.symbols[("n", net)] = symbol
        return symbol

    def sweep(self):
        for name in topological(self.new):
            master, pins = self.new.instances[name]
            cell = self.new.cells[master]
            operands = {pin_name: "false" for pin_name, info in cell["pins"].items() if info["direction"] != "output"}
            for pin_name, pin_net in pins.items():
                if cell["pins"][pin_name]["direction"] != "output":
                    operands[pin_name] = self.new_symbol(pin_net)
            for pin_name, pin_net in pins.items():
                if cell["pins"][pin_name]["direction"] != "output":
                    continue
                symbol = self.define("n", self.new, name, pin_name, operands)
                self.symbols[("n", pin_net)] = symbol
                # The new netlist's buffers are copied, not matched, so that
                # its buffer trees carry their loads into the layout too.
                if master.startswith("BUF"):
                    continue
                value = self.new_values.get(pin_net)
                for complement in (False, True):
                    match = self.by_value.get(MASK ^ value if complement else value)
                    if match is None:
                        continue
                    target = self.layout_symbol(match)
                    target = f"(not {target})" if complement else target
                    if not self.unequal(symbol, target):
                        self.partner[pin_net] = (match, complement)
                        self.symbols[("n", pin_net)] = target
                        break

    def close(self):
        self.process.stdin.close()
        self.process.wait()


def rank(layout, net):
    # The root of a buffer tree serves better than a repair buffer's copy.
    driver = layout.driver.get(net)
    if driver is None:
        return (0, net)
    master = layout.instances[driver[0]][0]
    return (1 if master.startswith(("BUF", "HB")) else 0, net)


# NETLIST

class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+\S+\s*\(.*?\)\s*;(.*)\bendmodule", text, re.S)
        if not module:
            raise SystemExit(f"{path}: no module")
        body = module.group(1)
        widths = {}
        for statement in split_statements(body):
            head = re.match(r"\s*(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if head:
                kind = head.group(1)
                names = [n.strip() for n in head.group(5).split(",") if n.strip()]
                for name in names:
                    name = clean(name)
                    if head.group(2):
                        high, low = int(head.group(3)), int(head.group(4))
                        bits = [f"{name}[{i}]" for i in range(high, low - 1, -1)]
                        widths[name] = bits
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs += bits
                    elif kind == "output":
                        self.outputs += bits
                    elif kind == "inout":
                        raise SystemExit(f"{path}: inout {name}")
                continue
            instance = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                if statement.strip():
                    raise SystemExit(f"{path}: cannot read '{statement.strip()[:80]}'")
                continue
            master, name, connections = instance.groups()
            name = clean(name)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
                net = net.strip()
                if not net:
                    continue
                if "'" in net:
                    raise SystemExit(f"{path}: {name}.{pin} is tied to '{net}'")
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = clean(net)
            if master not in cells:
                if not pins:
                    continue
                raise SystemExit(f"{path}: no Liberty cell {master}")
            self.instances[name] = (master, pins)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                bus = re.sub(r"\[\d+\]$", "", pin)
                if pin not in cell["pins"] and bus in cell.get("buses", {}):
                    cell["pins"][pin] = {"direction": cell["buses"][bus], "function": None, "clock": False}
                if pin not in cell["pins"]:
                    raise SystemExit(f"{path}: {master} has no pin {pin}")
                if cell["pins"][pin]["direction"] == "output":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def stateful(self, name):
        return self.cells[self.instances[name][0]]["state"]


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char in " \t\n":
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        statements.append("".join(current))
    return statements


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


# SIMULATION
# Every port bit, register, latch, clock gate and macro output is a source
# with its own random patterns, named alike in both netlists; the
# combinational cells are evaluated from their Liberty functions.

def source_value(key, cache):
    # Half the patterns are uniform. In the other half each bit of a bus
    # counts from an offset of its own, so that every value of a slot or
    # index field meets every decoder, which uniform patterns rarely do.
    if key not in cache:
        generator = random.Random(key)
        half = PATTERNS // 2
        value = generator.getrandbits(half)
        bus = re.match(r"^(.*)\[(\d+)\]$", key)
        if bus and int(bus.group(2)) < COUNTED_BITS:
            bit = int(bus.group(2))
            offset = random.Random(bus.group(1)).getrandbits(COUNTED_BITS)
            period = 2 << bit
            cycle = "0" * (period // 2) + "1" * (period // 2)
            shift = offset % period
            cycle = cycle[shift:] + cycle[:shift]
            counted = (cycle * (half // period + 1))[:half]
            value |= int(counted[::-1], 2) << half
        else:
            value |= generator.getrandbits(half) << half
        cache[key] = value
    return cache[key]


def register_key(name):
    # Synthesis tags a register's name with its inferred kind.
    return re.sub(r"\$_\w+_$", "", name)


def simulate(netlist, functions, cache, constants):
    values = {}
    for port in netlist.inputs:
        values[port] = constants.get(port, source_value("port:" + port, cache))
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if not cell["state"]:
            continue
        for pin, net in pins.items():
            info = cell["pins"][pin]
            if info["direction"] != "output":
                continue
            function = info["function"] or ""
            state = source_value("state:" + register_key(name), cache)
            if function in ("IQN", "!IQ"):
                values[net] = MASK ^ state
            elif function in ("IQ", "!IQN"):
                values[net] = state
            else:
                values[net] = source_value(f"out:{register_key(name)}/{pin}", cache)

    order = topological(netlist)
    for name in order:
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        inputs = {}
        for pin, info in cell["pins"].items():
            if info["direction"] != "output":
                net = pins.get(pin)
                inputs[pin] = values.get(net, 0) if net is not None else 0
        for pin, info in cell["pins"].items():
            if info["direction"] == "output" and pin in pins:
                function = functions.get((master, pin))
                if function is None:
                    if not info["function"]:
                        raise SystemExit(f"{netlist.path}: {master}/{pin} has no function")
                    function = compile_function(info["function"], cell["pins"])
                    functions[(master, pin)] = function
                values[pins[pin]] = function(inputs) & MASK
    return values


def topological(netlist):
    pending = {}
    users = defaultdict(list)
    ready = []
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if cell["state"]:
            continue
        count = 0
        for pin, net in pins.items():
            if cell["pins"][pin]["direction"] == "output":
                continue
            driver = netlist.driver.get(net)
            if driver and not netlist.stateful(driver[0]):
                count += 1
                users[driver[0]].append(name)
        pending[name] = count
        if count == 0:
            ready.append(name)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for user in users[name]:
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    if len(order) != len(pending):
        raise SystemExit(f"{netlist.path}: combinational loop through {len(pending) - len(order)} cells")
    return order


# ENDPOINTS
# The data inputs of registers, latches, clock gates and macros, keyed by
# register and pin, and the output ports.

def endpoints(netlist, values, skip_ports):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if not cell["state"]:
            continue
        for pin, net in pins.items():
            info = cell["pins"][pin]
            if info["direction"] == "output" or info["clock"]:
                continue
            points[f"{register_key(name)}/{pin}"] = (name, pin, values.get(net, 0))
    for port in netlist.outputs:
        if any(re.fullmatch(pattern, port) for pattern in skip_ports):
            continue
        points["port:" + port] = (None, port, values.get(port, 0))
    return points


# PATCH

class Patch:
    def __init__(self, new, layout, partner, prefix):
        self.new = new
        self.layout = layout
        self.partner = dict(partner)
        self.registers = {register_key(name): name for name in layout.instances if layout.stateful(name)}
        self.prefix = prefix
        self.copies = {}
        self.cells = []
        self.nets = []
        self.inverters = 0

    def net_for(self, net):
        # A proved partner serves as it is, or through an inverter; any other
        # net is copied with its driver, whose inputs are found the same way.
        if net in self.copies:
            return self.copies[net]
        if net in self.partner:
            match, complement = self.partner[net]
            if not complement:
                self.copies[net] = match
                return match
            name = self.fresh_net()
            self.cells.append((self.fresh_cell(), "INVx1_ASAP7_75t_R", {"A": match, "Y": name}))
            self.inverters += 1
            self.copies[net] = name
            return name
        driver = self.new.driver.get(net)
        if net in self.new.inputs or (driver is not None and self.new.stateful(driver[0])):
            self.partner[net] = self.source_partner(net, driver)
            return self.net_for(net)
        if driver is None:
            raise SystemExit(f"new netlist: net {net} has no driver and no partner in the layout")
        master, pins = self.new.instances[driver[0]]
        name = self.fresh_net()
        self.copies[net] = name
        connections = {}
        for pin, pin_net in pins.items():
            info = self.new.cells[master]["pins"][pin]
            if info["direction"] == "output":
                connections[pin] = name if pin_net == net else None
            else:
                connections[pin] = self.net_for(pin_net)
        self.cells.append((self.fresh_cell(), master, connections))
        return name

    def source_partner(self, net, driver):
        # An input port is read behind its input buffer. A register or macro
        # output is the same cell's output in the layout, through an inverter
        # where the two keep opposite senses.
        if net in self.new.inputs:
            loads = self.layout.loads.get(net, [])
            if len(loads) != 1 or not self.layout.instances[loads[0][0]][0].startswith("BUF"):
                raise SystemExit(f"layout: input port {net} does not feed one buffer alone")
            buffer_pins = self.layout.instances[loads[0][0]][1]
            return buffer_pins["Y"], False
        name, pin = driver
        layout_name = self.registers.get(register_key(name))
        if layout_name is None:
            raise SystemExit(f"layout: no register {register_key(name)}")
        new_function = self.new.cells[self.new.instances[name][0]]["pins"][pin]["function"] or pin
        layout_master, layout_pins = self.layout.instances[layout_name]
        for layout_pin, layout_net in layout_pins.items():
            info = self.layout.cells[layout_master]["pins"][layout_pin]
            if info["direction"] != "output":
                continue
            layout_function = info["function"] or layout_pin
            if layout_function == new_function:
                return layout_net, False
            if {layout_function, new_function} in ({"IQ", "IQN"}, {"IQ", "!IQ"}, {"IQN", "!IQN"}):
                return layout_net, True
        raise SystemExit(f"layout: register {layout_name} has no output like {name}/{pin}")

    def fresh_net(self):
        self.nets.append(f"{self.prefix}_net_{len(self.nets)}")
        return self.nets[-1]

    def fresh_cell(self):
        return f"{self.prefix}_cell_{len(self.cells) + 1000000}"


def sweep(layout, rewired, patch):
    # Cells whose outputs no longer reach any load, repeated until none is
    # left. The patch's cells load the layout nets that they match.
    loads = {net: set(users) for net, users in layout.loads.items()}
    for (instance, pin), old_net in rewired.items():
        loads[old_net].discard((instance, pin))
    for instance, pin, net in patch_loads(patch):
        loads.setdefault(net, set()).add((instance, pin))
    ports = set(layout.outputs)
    removed = set()
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in layout.instances.items():
            if name in removed or layout.stateful(name):
                continue
            cell = layout.cells[master]
            outputs = [net for pin, net in pins.items() if cell["pins"][pin]["direction"] == "output"]
            if not outputs:
                continue
            if any(loads.get(net) or net in ports for net in outputs):
                continue
            removed.add(name)
            changed = True
            for pin, net in pins.items():
                if cell["pins"][pin]["direction"] != "output":
                    loads[net].discard((name, pin))
    return removed


def patch_loads(patch):
    for cell, master, connections in patch.cells:
        for pin, net in connections.items():
            if net is not None and patch.new.cells.get(master, {"pins": {}})["pins"].get(pin, {}).get("direction") != "output":
                yield cell, pin, net


def buffer_trees(layout):
    # The nets that a chain of buffers joins to each net, the net included.
    root = {}

    def find(net):
        path = []
        while True:
            driver = layout.driver.get(net)
            if driver is None:
                break
            master, pins = layout.instances[driver[0]]
            if not master.startswith("BUF") or "A" not in pins or pins["A"] in layout.inputs:
                break
            path.append(net)
            net = pins["A"]
            if net in root:
                net = root[net]
                break
        for member in path:
            root[member] = net
        return net

    groups = defaultdict(list)
    for net in list(layout.driver):
        groups[find(net)].append(net)
    trees = {}
    for members in groups.values():
        members = sorted(set(members))
        for member in members:
            trees[member] = members
    return trees


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def write_netlist(layout, path, patch, targets, removed):
    # The layout netlist with the patch applied, for an equivalence check
    # before the database is edited.
    instances = {name: (master, dict(pins)) for name, (master, pins) in layout.instances.items()
                 if name not in removed}
    for instance, pin, net in targets:
        instances[instance][1][pin] = net
    for cell, master, connections in patch.cells:
        instances[cell] = (master, {pin: net for pin, net in connections.items() if net is not None})
    nets = set()
    for master, pins in instances.values():
        nets.update(pins.values())
    ports = layout.inputs + layout.outputs
    port_bits = set(ports)
    declared = {}
    for kind, bits in (("input", layout.inputs), ("output", layout.outputs)):
        for bit in bits:
            bus = re.match(r"^(\w+)\[(\d+)\]$", bit)
            base, index = (bus.group(1), int(bus.group(2))) if bus else (bit, None)
            declared.setdefault(base, [kind, []])[1].append(index)

    def reference(net):
        return net if net in port_bits else verilog_name(net)

    with open(path, "w") as handle:
        handle.write("module expander (" + ", ".join(declared) + ");\n")
        for base, (kind, indices) in declared.items():
            if indices == [None]:
                handle.write(f"  {kind} {base};\n")
            else:
                handle.write(f"  {kind} [{max(indices)}:{min(indices)}] {base};\n")
        for net in sorted(nets - port_bits):
            handle.write(f"  wire {verilog_name(net)};\n")
        for name, (master, pins) in sorted(instances.items()):
            buses = defaultdict(dict)
            single = []
            for pin, net in pins.items():
                bus = re.match(r"^(\w+)\[(\d+)\]$", pin)
                if bus:
                    buses[bus.group(1)][int(bus.group(2))] = net
                else:
                    single.append(f".{pin}({reference(net)})")
            for bus, bits in buses.items():
                width = max(bits) + 1
                if sorted(bits) != list(range(width)):
                    raise SystemExit(f"{name}: bus {bus} is not fully connected")
                single.append(f".{bus}({{" + ", ".join(reference(bits[i]) for i in range(width - 1, -1, -1)) + "})")
            handle.write(f"  {master} {verilog_name(name)} (" + ", ".join(single) + ");\n")
        handle.write("endmodule\n")


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both")
    parser.add_argument("--skip-ports", nargs="*", default=[], help="output ports not compared (regex)")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", help="the layout netlist with the patch applied")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    layout = Netlist(args.layout, cells)
    constants = {}
    for item in args.hold:
        port, value = item.split("=")
        constants[port] = MASK if value == "1" else 0

    cache = {}
    functions = {}
    old_values = simulate(old, functions, cache, constants)
    new_values = simulate(new, functions, cache, constants)
    layout_values = simulate(layout, functions, cache, constants)
    old_points = endpoints(old, old_values, args.skip_ports)
    new_points = endpoints(new, new_values, args.skip_ports)
    layout_points = endpoints(layout, layout_values, args.skip_ports)

    # The frozen synthesis and the layout must agree at every endpoint that
    # both have, or the simulation does not describe the layout.
    problems = []
    for key, (_, _, value) in old_points.items():
        if key in layout_points and layout_points[key][2] != value:
            problems.append(f"layout differs from the frozen netlist at {key}")
    missing = sorted(key for key in new_points if key not in layout_points)
    for key in missing:
        problems.append(f"new endpoint {key} is not in the layout")
    if problems:
        for line in problems[:40]:
            print("eco_cones: " + line, file=sys.stderr)
        raise SystemExit(f"eco_cones: {len(problems)} problems")
    shared = sum(1 for key in old_points if key in layout_points)

    # CHANGED ENDPOINTS
    # A differing pattern proves a change. Every other endpoint is proved
    # equal or found changed, after the sweep has proved the nets that the
    # two netlists share.
    sweeper = Sweeper(new, layout, constants, new_values, layout_values, ["yices-smt2", "--incremental"])
    sweeper.sweep()
    print(f"eco_cones: {len(sweeper.partner)} nets of the new netlist proved equal to layout nets "
          f"in {sweeper.queries} queries")
    changed = set(key for key, point in new_points.items() if layout_points[key][2] != point[2])
    found = []
    for key, (instance, pin, _) in sorted(new_points.items()):
        if key in changed:
            continue
        new_net = pin if instance is None else new.instances[instance][1][pin]
        layout_instance, layout_pin, _ = layout_points[key]
        layout_net = layout_pin if layout_instance is None else layout.instances[layout_instance][1][layout_pin]
        if sweeper.unequal(sweeper.new_symbol(new_net), sweeper.layout_symbol(layout_net)):
            found.append(key)
    sweeper.close()
    print(f"eco_cones: {len(changed)} endpoints differ in patterns, {len(found)} more in proofs")
    changed = sorted(changed | set(found))

    # PATCH
    patch = Patch(new, layout, sweeper.partner, args.prefix)
    rewired = {}
    targets = []
    for key in changed:
        instance, pin, _ = new_points[key]
        layout_instance, layout_pin, _ = layout_points[key]
        if instance is None:
            source_net = pin
            driver = layout.driver.get(pin)
            if driver is None:
                raise SystemExit(f"layout: output port {pin} has no driver")
            # The port keeps its output buffer, whose input takes the new net.
            buffer_name, _ = driver
            buffer_master, buffer_pins = layout.instances[buffer_name]
            if not buffer_master.startswith("BUF") or len(layout.loads.get(pin, [])) != 0:
                raise SystemExit(f"layout: output port {pin} is not driven by a buffer alone")
            layout_instance, layout_pin = buffer_name, "A"
        else:
            master, pins = new.instances[instance]
            source_net = pins[pin]
        net = patch.net_for(source_net)
        old_net = layout.instances[layout_instance][1][layout_pin]
        rewired[(layout_instance, layout_pin)] = old_net
        targets.append((layout_instance, layout_pin, net))

    removed = sweep(layout, rewired, patch)

    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {args.new} into {args.layout}\n")
        handle.write("set eco_block [ord::get_db_block]\n")
        handle.write("set eco_db [ord::get_db]\n")
        handle.write("set eco_cells {}\n")
        handle.write("proc eco_net {name} {\n  set net [$::eco_block findNet $name]\n"
                     "  if {$net eq \"NULL\"} { error \"eco: no net $name\" }\n  return $net\n}\n")
        handle.write("proc eco_iterm {instance pin} {\n  set inst [$::eco_block findInst $instance]\n"
                     "  if {$inst eq \"NULL\"} { error \"eco: no instance $instance\" }\n"
                     "  set iterm [$inst findITerm $pin]\n"
                     "  if {$iterm eq \"NULL\"} { error \"eco: no pin $instance/$pin\" }\n  return $iterm\n}\n")
        handle.write("\n# NETS\n")
        for net in patch.nets:
            handle.write(f"odb::dbNet_create $eco_block {tcl_name(net)}\n")
        handle.write("\n# CELLS\n")
        for cell, master, connections in patch.cells:
            handle.write(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {tcl_name(cell)}]\n")
            handle.write("lappend eco_cells $inst\n")
            for pin, net in connections.items():
                if net is not None:
                    handle.write(f"[$inst findITerm {pin}] connect [eco_net {tcl_name(net)}]\n")
        # Each layout net that a new cell reads is a member of its buffer
        # tree, every member of which carries the same value; the stage
        # connects the cell to the member whose driver is nearest.
        trees = buffer_trees(layout)
        handle.write("\n# BUFFER TREES\n")
        handle.write("set eco_trees [dict create]\n")
        written = set()
        for cell, master, connections in patch.cells:
            for pin, net in connections.items():
                if net is None or net in patch.nets or patch.new.cells[master]["pins"][pin]["direction"] == "output":
                    continue
                members = trees.get(net)
                if not members or len(members) < 2:
                    continue
                handle.write(f"dict set eco_trees {tcl_name(cell + '/' + pin)} {tcl_name(' '.join(members))}\n")
        handle.write("\n# ENDPOINTS\n")
        handle.write("# Port buffers are dont_touch in the layout and are freed for the edit.\n")
        handle.write("proc eco_rewire {instance pin net} {\n"
                     "  set iterm [eco_iterm $instance $pin]\n"
                     "  set inst [$iterm getInst]\n"
                     "  set held [$inst isDoNotTouch]\n"
                     "  $inst setDoNotTouch 0\n"
                     "  $iterm disconnect\n"
                     "  $iterm connect [eco_net $net]\n"
                     "  $inst setDoNotTouch $held\n}\n")
        for instance, pin, net in targets:
            handle.write(f"eco_rewire {tcl_name(instance)} {pin} {tcl_name(net)}\n")
        handle.write("\n# DEAD CELLS\n")
        handle.write("proc eco_remove {name} {\n"
                     "  set inst [$::eco_block findInst $name]\n"
                     "  if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }\n"
                     "  $inst setDoNotTouch 0\n"
                     "  odb::dbInst_destroy $inst\n}\n")
        for name in sorted(removed):
            handle.write(f"eco_remove {tcl_name(name)}\n")

    if args.netlist:
        write_netlist(layout, args.netlist, patch, targets, removed)

    # Nets whose pins change: those of the rewired pins, of the removed cells
    # and of the patch's cells.
    touched = set(patch.nets)
    touched.update(old_net for old_net in rewired.values())
    touched.update(net for _, _, net in targets)
    for name in removed:
        touched.update(layout.instances[name][1].values())
    touched.update(net for _, _, net in patch_loads(patch))

    report = {
        "endpoints_compared": len(new_points),
        "endpoints_shared_with_frozen": shared,
        "endpoints_changed_in_proofs": sorted(found),
        "nets_proved_equal": len(sweeper.partner),
        "endpoints_changed": changed,
        "cells_copied": len(patch.cells) - patch.inverters,
        "inverters_added": patch.inverters,
        "nets_created": len(patch.nets),
        "nets_touched": len(touched),
        "cells_removed": sorted(removed),
        "patterns": PATTERNS,
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
        handle.write("\n")
    print(f"eco_cones: {len(new_points)} endpoints, {len(changed)} changed; "
          f"{report['cells_copied']} cells copied, {patch.inverters} inverters, {len(removed)} cells removed, "
          f"{len(touched)} nets touched")


if __name__ == "__main__":
    main()
