#!/usr/bin/env python3
import argparse
import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import InputError, read_def, read_lefs, read_settings, tcl_list, trace_chains  # noqa: E402

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def overlaps(a, b, slack=0.001):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def covers(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) < 1e-3


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0
        self.figures = {}

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


# OUTLINE AND UTILIZATION

def check_outline(check, design, masters, settings):
    rows = design["rows"]
    dbu = design["dbu"]
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[0] + r[2] * r[4] for r in rows) / dbu, max(r[1] for r in rows) / dbu + float(settings["row_height"]))
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = float(settings["aspect_ratio"])
    check.expect(abs(width / height - aspect) <= 0.01 * aspect,
                 f"outline: core {width:.2f} x {height:.2f} um is not {aspect:g}:1")
    die = design["die"]
    margin = float(settings["core_margin"])
    check.expect(abs(core[0] - die[0] - margin) < 0.01 and abs(die[2] - core[2] - margin) < 0.01
                 and abs(core[1] - die[1] - margin) < 0.01 and abs(die[3] - core[3] - margin) < 0.01,
                 f"outline: core is not {margin} um inside the die")

    # Utilization counts every standard cell (logic, taps, clock tree, repair
    # and hold buffers) and the macros, and leaves out fill and decap.
    cell_area = macro_area = 0.0
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if master is None or master["size"] is None:
            raise InputError(f"no LEF size for {comp['master']}")
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif master.get("subclass") != "SPACER":
            cell_area += area
    utilization = (cell_area + macro_area) / (width * height)
    check.figures["utilization_pct"] = 100 * utilization
    check.figures["cell_area_um2"] = cell_area
    check.figures["macro_area_um2"] = macro_area
    check.figures["core_area_um2"] = width * height
    target = float(settings["utilization"])
    growth = float(settings["cell_growth"])
    # The placed design lies between the scan netlist (the target less the
    # growth still to come) and the target itself.
    low = target - growth * target
    check.expect(low <= utilization <= target + 0.005,
                 f"utilization: {100 * utilization:.1f} % outside {100 * low:.1f} to {100 * target + 0.5:.1f} %")
    return core


# MACROS, HALOS AND CHANNELS

def macro_boxes(design, masters):
    boxes = {}
    for name, comp in design["components"].items():
        master = masters[comp["master"]]
        if master["class"] != "BLOCK":
            continue
        width, height = master["size"]
        if comp["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height) if comp["x"] is not None else None
    return boxes


def check_macros(check, design, masters, settings, core):
    boxes = macro_boxes(design, masters)
    check.expect(len(boxes) == 13, f"macros: {len(boxes)} found, 13 expected")
    grid_x, grid_y = float(settings["macro_grid_x"]), float(settings["macro_grid_y"])
    for name, box in boxes.items():
        comp = design["components"][name]
        check.expect(box is not None and comp["status"] in ("FIXED", "FIRM", "PLACED"), f"macro {name}: not placed")
        if box is None:
            continue
        orient = ORIENTATIONS.get(comp["orient"], comp["orient"])
        check.expect(orient in ("R0", "MY"), f"macro {name}: orientation {orient}, not R0 or MY")
        check.expect(covers(core, box), f"macro {name}: not inside the core")
        check.expect(on_grid(box[0], grid_x) and on_grid(box[1], grid_y),
                     f"macro {name}: origin ({box[0]:.3f}, {box[1]:.3f}) off the {grid_x} x {grid_y} um grid")
        for other, other_box in boxes.items():
            if other > name and other_box is not None:
                check.expect(not overlaps(box, other_box), f"macros {name} and {other} overlap")

    halo = float(settings["macro_halo"])
    expanded = {name: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for name, b in boxes.items() if b}
    intruders = 0
    for name, comp in design["components"].items():
        master = masters[comp["master"]]
        if master["class"] == "BLOCK" or comp["x"] is None:
            continue
        cell = (comp["x"], comp["y"], comp["x"] + master["size"][0], comp["y"] + master["size"][1])
        for box in expanded.values():
            if overlaps(cell, box):
                intruders += 1
                break
    check.expect(intruders == 0, f"halos: {intruders} cells lie within {halo} um of a macro")

    # Facing pairs and narrow gaps must carry a blockage.
    limit = float(settings["channel_min"])
    pair_limit = float(settings["pair_channel"]) + grid_x
    blockages = [b["box"] for b in design["blockages"]]
    for name, a in boxes.items():
        for other, b in boxes.items():
            if name == other or a is None or b is None:
                continue
            if b[0] >= a[2] and min(a[3], b[3]) > max(a[1], b[1]):
                gap = b[0] - a[2]
                facing = (ORIENTATIONS[design["components"][name]["orient"]] == "MY"
                          and ORIENTATIONS[design["components"][other]["orient"]] == "R0" and gap <= pair_limit)
                if facing or gap < limit:
                    channel = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                    check.expect(any(covers(block, channel) for block in blockages),
                                 f"channel between {name} and {other}: no blockage")


# PINS

def check_pins(check, design, settings):
    die = design["die"]
    tolerance = 0.1
    for group in tcl_list(settings["pin_groups"]):
        edge, start, end, names = tcl_list(group)
        start, end = float(start), float(end)
        ports = []
        for name in tcl_list(names):
            if name in design["pins"]:
                ports.append(name)
                continue
            bits = sorted((int(pin[len(name) + 1:-1]), pin) for pin in design["pins"]
                          if pin.startswith(name + "[") and pin.endswith("]"))
            check.expect(bool(bits), f"pins: no port {name}")
            ports += [pin for _, pin in bits]
        along = []
        for port in ports:
            pin = design["pins"][port]
            if pin["x"] is None:
                check.expect(False, f"pin {port}: not placed")
                continue
            x, y = pin["x"], pin["y"]
            side = {"left": abs(x - die[0]) < tolerance, "right": abs(x - die[2]) < tolerance,
                    "bottom": abs(y - die[1]) < tolerance, "top": abs(y - die[3]) < tolerance}
            check.expect(side[edge], f"pin {port}: not on the {edge} edge")
            position = x if edge in ("bottom", "top") else y
            length = die[2] - die[0] if edge in ("bottom", "top") else die[3] - die[1]
            check.expect(start * length - tolerance <= position <= end * length + tolerance,
                         f"pin {port}: at {position:.2f} um, outside {start:g} to {end:g} of the {edge} edge")
            along.append(position)
        check.expect(all(a < b for a, b in zip(along, along[1:])), f"pins: group {tcl_list(names)[0]} out of port order")


# ROUTING LAYERS

def check_layers(check, design, settings):
    low, high = tcl_list(settings["signal_layers"])
    check.expect(LAYER_ORDER.index(low) >= 0 and LAYER_ORDER.index(high) <= LAYER_ORDER.index("M7"),
                 f"layers: signal routing {low} to {high} reaches above M7")
    check.expect(tcl_list(settings["supply_layers"]) == ["M8", "M9"], "layers: M8 and M9 are not the supply layers")
    top = LAYER_ORDER.index("M7")
    for port, pin in design["pins"].items():
        if pin["special"]:
            continue
        check.expect(pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) <= top,
                     f"pin {port}: on {pin['layer']}, above M7")
    high_nets = [net for net, layers in design["wire_layers"].items()
                 if any(layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top for layer in layers)]
    check.expect(not high_nets, f"layers: {len(high_nets)} signal nets routed above M7, such as {high_nets[:1]}")
    for net in ("VDD", "VSS"):
        layers = design["special_layers"].get(net, set())
        check.expect({"M8", "M9"} <= layers, f"layers: {net} has no straps on M8 and M9")


# SCAN

def check_scan(check, design, masters, settings):
    chains, scan_flops = trace_chains(design, masters, settings)
    check.expect(len(chains) == int(settings["scan_chains"]), f"scan: {len(chains)} chains")
    lengths = [chain["length"] for chain in chains]
    balance = int(settings["scan_balance"])
    check.expect(max(lengths) - min(lengths) <= balance,
                 f"scan: chain lengths {min(lengths)} to {max(lengths)} differ by more than {balance}")
    chained = set()
    for chain in chains:
        for problem in chain["problems"]:
            check.expect(False, f"scan chain {chain['index']}: {problem}")
        clock = None
        for cell in chain["cells"]:
            if cell["kind"] == "lockup":
                check.expect(clock is not None, f"scan chain {chain['index']}: lockup latch {cell['name']} starts the chain")
                clock = "lockup"
                continue
            chained.add(cell["name"])
            check.expect(clock in (None, "lockup", cell["clock"]),
                         f"scan chain {chain['index']}: {cell['name']} changes clock without a lockup latch")
            clock = cell["clock"]
        check.expect(not chain["ends_on_crossing"],
                     f"scan chain {chain['index']}: ends on a flop that captures another clock's data")
    missing = [name for name in scan_flops if name not in chained]
    check.expect(not missing, f"scan: {len(missing)} scan flops in no chain, such as {missing[:1]}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()
    check = Check()
    try:
        settings = read_settings(args.settings)
        masters = read_lefs(tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"]))
        design = read_def(args.def_file)
        core = check_outline(check, design, masters, settings)
        check_macros(check, design, masters, settings, core)
        check_pins(check, design, settings)
        check_layers(check, design, settings)
        chains = check_scan(check, design, masters, settings)
    except (InputError, KeyError, ValueError, IndexError, OSError) as error:
        print(f"check_floorplan: FAIL, cannot read the design: {error}")
        return 2
    for failure in check.failures:
        print(f"FAIL {failure}")
    lengths = [chain["length"] for chain in chains]
    figures = check.figures
    print(f"check_floorplan: utilization {figures['utilization_pct']:.1f} % "
          f"(cells {figures['cell_area_um2']:.1f} um2, macros {figures['macro_area_um2']:.1f} um2, "
          f"core {figures['core_area_um2']:.1f} um2)")
    print(f"check_floorplan: {check.passes} checks passed, {len(check.failures)} failed; "
          f"chains {min(lengths)} to {max(lengths)} flops")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
