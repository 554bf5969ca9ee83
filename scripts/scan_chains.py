#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict


class InputError(Exception):
    pass


# SETTINGS

def tcl_list(text):
    items, depth, current, in_word = [], 0, [], False
    for char in text:
        if depth == 0 and char.isspace():
            if in_word:
                items.append("".join(current))
                current, in_word = [], False
            continue
        if char == "{":
            depth += 1
            if depth == 1:
                in_word = True
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                continue
        current.append(char)
        in_word = True
    if depth != 0:
        raise InputError("unbalanced braces in a Tcl list")
    if in_word:
        items.append("".join(current))
    return items


def read_settings(path):
    if not os.path.isfile(path):
        raise InputError(f"settings {path} not found")
    script = ("source {%s}\n"
              "foreach name [lsort [info vars]] {\n"
              "  if {[array exists $name]} continue\n"
              "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
              "}\n") % path
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


# LEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"LEF {path} not found")
        master, pin = None, None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": None, "class": None, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                    master["subclass"] = words[2] if len(words) > 2 and words[2] != ";" else None
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# DEF

def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise InputError(f"DEF has no {section} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"DEF {path} not found")
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise InputError("DEF has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    design["dbu"] = dbu
    design["die"] = tuple(int(v) / dbu for v in die.groups())
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise InputError("DEF has no rows")
    design["rows"] = [tuple(int(v) for v in row) for row in rows]

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        net = re.search(r"\+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        pins[unescape(words[1])] = {
            "net": unescape(net.group(1)) if net else None,
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "special": "+ SPECIAL" in statement,
        }
    design["pins"] = pins

    nets = {}
    wire_layers = defaultdict(set)
    for statement in def_statements(text, "NETS"):
        head = statement.split("+", 1)
        name = unescape(head[0].split()[1])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head[0])]
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
            wire_layers[name].add(layer)
    design["nets"] = nets
    design["wire_layers"] = wire_layers

    special_layers = defaultdict(set)
    for statement in def_statements(text, "SPECIALNETS"):
        name = statement.split()[1]
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (\w+) \d+", statement):
            special_layers[name].add(layer)
    design["special_layers"] = special_layers

    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for statement in match.group(1).split(";"):
            rect = re.search(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if rect:
                box = tuple(int(v) / dbu for v in rect.groups()[1:])
                blockages.append({"box": box, "soft": "SOFT" in rect.group(1)})
    design["blockages"] = blockages
    return design


# TRACING

class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.pin_net = {}
        self.net_pins = design["nets"]
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
        self.clock_roots = {}

    def master(self, inst):
        return self.masters.get(self.components[inst]["master"])

    def direction(self, inst, pin):
        master = self.master(inst)
        if master is None:
            raise InputError(f"no LEF for {self.components[inst]['master']}")
        return master["pins"].get(pin, "INOUT")

    def driver(self, net):
        for inst, pin in self.net_pins.get(net, []):
            if inst == "PIN":
                continue
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        for inst, pin in self.net_pins.get(net, []):
            if inst == "PIN":
                return inst, pin
        return None

    def cell(self, inst):
        return self.components[inst]["master"]

    def clock_root(self, net):
        if net in self.clock_roots:
            return self.clock_roots[net]
        root = None
        driver = self.driver(net)
        if driver is not None:
            inst, pin = driver
            if inst == "PIN":
                root = pin
            else:
                cell = self.cell(inst)
                follow = "CLK" if cell.startswith("ICG") else "A" if re.match(r"(BUF|INV|CKINV|HB)", cell) else None
                if follow and (inst, follow) in self.pin_net:
                    root = self.clock_root(self.pin_net[(inst, follow)])
        self.clock_roots[net] = root
        return root

    def is_scan_flop(self, inst):
        pins = self.master(inst)["pins"]
        return "SI" in pins and "SE" in pins and "QN" in pins

    def chain_stages(self, net, lockup_cell, scan_out, inverted=False, depth=0):
        stages = []
        for inst, pin in self.net_pins.get(net, []):
            if inst == "PIN":
                if pin == scan_out:
                    stages.append((pin, "port", inverted))
                continue
            cell = self.cell(inst)
            if pin == "SI" and self.is_scan_flop(inst):
                stages.append((inst, "flop", inverted))
            elif pin == "D" and cell == lockup_cell:
                stages.append((inst, "lockup", inverted))
            elif pin == "A" and depth < 8 and re.match(r"(BUF|HB|INV|CKINV|CKBUF)", cell):
                output = self.pin_net.get((inst, "Y"))
                if output:
                    stages += self.chain_stages(output, lockup_cell, scan_out,
                                                inverted != bool(re.match(r"(INV|CKINV)", cell)), depth + 1)
        return stages

    def flop_clock(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        return self.clock_root(net) if net else None

    def crosses_clock(self, inst):
        domain = self.flop_clock(inst)
        net = self.pin_net.get((inst, "D"))
        while net:
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return False
            source, _ = driver
            if re.match(r"(BUF|INV|HB|CKINV|CKBUF)", self.cell(source)):
                net = self.pin_net.get((source, "A"))
                continue
            if (source, "CLK") not in self.pin_net:
                return False
            return self.flop_clock(source) != domain
        return False


def trace_chains(design, masters, settings):
    netlist = Netlist(design, masters)
    lockup_cell = settings["lockup_cell"]
    count = int(settings["scan_chains"])
    chains = []
    for index in range(count):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if scan_in not in design["pins"] or scan_out not in design["pins"]:
            raise InputError(f"DEF has no port {scan_in} or {scan_out}")
        net = design["pins"][scan_in]["net"]
        end_net = design["pins"][scan_out]["net"]
        cells, inverted, seen, problems = [], False, set(), []
        while net is not None:
            stages = netlist.chain_stages(net, lockup_cell, scan_out)
            if len(stages) != 1:
                problems.append(f"net {net} feeds {len(stages)} chain stages")
                break
            inst, kind, inverts = stages[0]
            if inverts:
                inverted = not inverted
            if kind == "port":
                net = end_net
                break
            if inst in seen:
                problems.append(f"loop at {inst}")
                break
            seen.add(inst)
            cells.append({"name": inst, "kind": kind, "clock": netlist.flop_clock(inst), "inverted": inverted})
            if kind == "flop":
                inverted = not inverted
            net = netlist.pin_net.get((inst, "QN" if kind == "flop" else "Q"))
        if net != end_net and not problems:
            problems.append("chain does not reach its scan output")
        flops = [cell for cell in cells if cell["kind"] == "flop"]
        last = flops[-1]["name"] if flops else None
        chains.append({
            "index": index,
            "scan_in": scan_in,
            "scan_out": scan_out,
            "length": len(flops),
            "lockups": len(cells) - len(flops),
            "output_inverted": inverted,
            "ends_on_crossing": bool(last) and netlist.crosses_clock(last),
            "problems": problems,
            "cells": cells,
        })
    scan_flops = [name for name in design["components"] if netlist.master(name) and netlist.is_scan_flop(name)]
    return chains, scan_flops


def main():
    parser = argparse.ArgumentParser(description="Writes the scan chain description of a placed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        masters = read_lefs(tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"]))
        design = read_def(args.def_file)
        chains, scan_flops = trace_chains(design, masters, settings)
    except (InputError, KeyError, OSError) as error:
        print(f"scan_chains: cannot read the design: {error}", file=sys.stderr)
        return 2
    description = {
        "design": "expander",
        "shift_clocks": tcl_list(settings["scan_clock_ports"]),
        "scan_enable": "scan_en",
        "chains": chains,
    }
    with open(args.output, "w") as handle:
        json.dump(description, handle, indent=1)
    traced = sum(chain["length"] for chain in chains)
    lengths = [chain["length"] for chain in chains]
    print(f"scan_chains: {len(chains)} chains, {traced} of {len(scan_flops)} scan flops, "
          f"lengths {min(lengths)} to {max(lengths)}, {sum(c['lockups'] for c in chains)} lockup latches")
    return 0 if all(not chain["problems"] for chain in chains) else 1


if __name__ == "__main__":
    sys.exit(main())
