#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)endmodule", re.S | re.M)
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
PATH = re.compile(r"^\(\s*(?:(posedge|negedge)\s+)?(\w+)\s*=>\s*\(?\s*(\w+)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


# KIT MODELS

def kit_modules(kit_dir):
    modules = {}
    paths = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v"))) + [os.path.join(kit_dir, "empty.v")]
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            ports = [p.strip() for p in (match.group(3) or "").split(",") if p.strip()]
            body = match.group(4)
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for name in names.split(","):
                    directions[name.strip()] = kind
            modules[match.group(1)] = {"ports": ports, "directions": directions, "paths": clock_paths(body)}
    return modules


def clock_paths(body):
    specify = re.search(r"specify(.*?)endspecify", body, re.S)
    if not specify:
        return []
    paths = []
    for statement in specify.group(1).split(";"):
        statement = statement.strip()
        if statement.startswith("if"):
            continue
        match = PATH.match(statement)
        if match and match.group(2) in ("CLK", "D"):
            paths.append(match.groups())
    if not any(source == "CLK" for _, source, _ in paths):
        return []
    return paths


# NETLIST

def netlist_instances(paths):
    instances = []
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if match and "_ASAP7_75t_" in match.group(1):
                    instances.append((match.group(1), match.group(2)))
    return instances


def sdf_name(instance):
    name = instance[1:] if instance.startswith("\\") else instance
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# OUTPUTS

def write_flavours(path, masters, modules):
    lines = ["`timescale 1ns/10ps", ""]
    for master in sorted(masters):
        base = FLAVOUR.match(master).group(1) + "R"
        ports = modules[base]["ports"]
        lines.append(f"module {master} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {modules[base]['directions'].get(port, 'inout')} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {base} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Every register and latch gets the same clock-to-output delay and every other
# cell none. A zero-delay run would let a register behind a deeper clock
# branch take the new value of the register before it, so shifts would skip
# stages; with this delay the whole clock tree settles first.
def write_sdf(path, instances, modules, delay_ps):
    rows = []
    for master, instance in instances:
        match = FLAVOUR.match(master)
        base = match.group(1) + "R" if match else master
        if base.startswith("ICG") or not modules[base]["paths"]:
            continue
        scope = sdf_name(instance) + (".rvt" if match else "")
        iopaths = []
        for edge, source, target in modules[base]["paths"]:
            start = f"({edge} {source})" if edge else source
            iopaths.append(f"    (IOPATH {start} {target} ({delay_ps}) ({delay_ps}))")
        rows.append(f" (CELL\n  (CELLTYPE \"{base}\")\n  (INSTANCE {scope})\n  (DELAY\n   (ABSOLUTE\n"
                    + "\n".join(iopaths) + "\n   )\n  )\n )")
    with open(path, "w") as handle:
        handle.write("(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"expander\")\n (DIVIDER .)\n (TIMESCALE 1ps)\n")
        handle.write("\n".join(rows))
        handle.write("\n)\n")
    return len(rows)


def main():
    parser = argparse.ArgumentParser(description="Writes the cell views that a gate-level run of a netlist needs.")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--flavours", required=True, help="LVT and SLVT models that instantiate the RVT ones")
    parser.add_argument("--sdf", required=True, help="clock-to-output delays of registers and latches")
    parser.add_argument("--delay-ps", type=int, default=50)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    for path in args.netlists:
        if not os.path.isfile(path):
            print(f"cell_models: netlist {path} not found", file=sys.stderr)
            return 2
    modules = kit_modules(args.kit)
    if not modules:
        print(f"cell_models: no models in {args.kit}", file=sys.stderr)
        return 2
    instances = netlist_instances(args.netlists)
    if not instances:
        print("cell_models: no kit cells in the netlist", file=sys.stderr)
        return 2

    masters = {master for master, _ in instances}
    flavours, missing = set(), []
    for master in masters - set(modules):
        match = FLAVOUR.match(master)
        if match and match.group(1) + "R" in modules:
            flavours.add(master)
        else:
            missing.append(master)
    if missing:
        print(f"cell_models: no model for {', '.join(sorted(missing))}", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.flavours)), exist_ok=True)
    write_flavours(args.flavours, flavours, modules)
    annotated = write_sdf(args.sdf, instances, modules, args.delay_ps)
    print(f"cell_models: {len(instances)} cells of {len(masters)} kinds, {len(flavours)} flavour models, "
          f"{annotated} registers and latches at {args.delay_ps} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
