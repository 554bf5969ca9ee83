#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

RULE = "clock_trunk"
BIN_UM = 5.0
NET_KEYWORDS = {"SOURCE", "WEIGHT", "PROPERTY", "ESTCAP", "PATTERN", "ORIGINAL", "FIXEDBUMP", "FREQUENCY"}


class ReadError(Exception):
    pass


# TECH LEF
def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", " ", text)
    text = re.sub(r'"[^"]*"', " ", text)
    tokens = text.replace(";", " ; ").split()
    layers = {}
    vias = {}
    position = 0

    def block(start, name):
        for index in range(start, len(tokens) - 1):
            if tokens[index] == "END" and tokens[index + 1] == name:
                return tokens[start:index], index + 2
        raise ReadError(f"{path}: no END {name}")

    while position < len(tokens):
        word = tokens[position]
        if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = tokens[position + 1]
            body, position = block(position + 2, name)
            if word == "LAYER":
                layers[name] = layer_entry(body)
            elif word == "VIA":
                vias[name] = lef_via(body)
        elif word in ("PROPERTYDEFINITIONS", "UNITS"):
            _, position = block(position + 1, word)
        elif word == "END":
            break
        else:
            while position < len(tokens) and tokens[position] != ";":
                position += 1
            position += 1
    return layers, vias


def layer_entry(body):
    entry = {"type": None, "width": None, "spacing": None, "direction": None}
    for index, word in enumerate(body[:-2]):
        statement = body[index + 2] == ";" and (index == 0 or body[index - 1] == ";")
        if word == "TYPE" and entry["type"] is None:
            entry["type"] = body[index + 1]
        elif word == "DIRECTION" and entry["direction"] is None:
            entry["direction"] = body[index + 1]
        elif word == "WIDTH" and statement and entry["width"] is None:
            entry["width"] = float(body[index + 1])
        elif word == "SPACING" and statement and entry["spacing"] is None:
            entry["spacing"] = float(body[index + 1])
    return entry


def lef_via(body):
    shapes = []
    layer = None
    for index, word in enumerate(body):
        if word == "LAYER":
            layer = body[index + 1]
        elif word == "RECT":
            start = index + 3 if body[index + 1] == "MASK" else index + 1
            shapes.append((layer, *[float(value) for value in body[start:start + 4]]))
    return shapes


# DEF SECTIONS
def def_via(tokens):
    if "VIARULE" in tokens:
        values = {}
        for index, word in enumerate(tokens):
            if word in ("CUTSIZE", "CUTSPACING", "ORIGIN"):
                values[word] = [int(tokens[index + 1]), int(tokens[index + 2])]
            elif word in ("ENCLOSURE", "OFFSET"):
                values[word] = [int(value) for value in tokens[index + 1:index + 5]]
            elif word == "ROWCOL":
                values[word] = [int(tokens[index + 1]), int(tokens[index + 2])]
            elif word == "LAYERS":
                values[word] = tokens[index + 1:index + 4]
        rows, columns = values.get("ROWCOL", [1, 1])
        cut_x, cut_y = values["CUTSIZE"]
        space_x, space_y = values["CUTSPACING"]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        origin_x, origin_y = values.get("ORIGIN", [0, 0])
        offset = values.get("OFFSET", [0, 0, 0, 0])
        bottom, _, top = values["LAYERS"]
        enclosure = values["ENCLOSURE"]
        shapes = []
        for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            x = origin_x + dx
            y = origin_y + dy
            shapes.append((layer, x - width // 2 - ex, y - height // 2 - ey, x + width // 2 + ex, y + height // 2 + ey))
        return shapes
    shapes = []
    for index, word in enumerate(tokens):
        if word == "RECT":
            start = index + 5 if tokens[index + 2] == "+" else index + 2
            numbers = [value for value in tokens[start:start + 8] if value not in ("(", ")")]
            shapes.append((tokens[index + 1], *[int(value) for value in numbers]))
        elif word == "POLYGON":
            raise ReadError("via with a POLYGON")
    return shapes


def via_metal(shapes, lef_layers):
    metal = [shape for shape in shapes if lef_layers.get(shape[0], {}).get("type") == "ROUTING"]
    layers = sorted({shape[0] for shape in metal}, key=list(lef_layers).index)
    if len(layers) != 2:
        raise ReadError(f"via with metal on {layers}")
    return layers, metal


def read_rules(lines):
    tokens = " ".join(lines).replace(";", " ; ").split()
    rules = defaultdict(dict)
    name = None
    for index, word in enumerate(tokens):
        if word == "-":
            name = tokens[index + 1]
        elif word == "LAYER" and tokens[index - 1] == "+":
            layer = tokens[index + 1]
            entry = {}
            for key in ("WIDTH", "SPACING"):
                for scan in range(index + 2, len(tokens)):
                    if tokens[scan] in ("+", ";"):
                        break
                    if tokens[scan] == key:
                        entry[key.lower()] = int(tokens[scan + 1])
            rules[name][layer] = entry
    return rules


def sections(path, wanted, stop=None):
    """Yields (section, entry lines) for the entries of the wanted sections."""
    section = None
    entry = []
    ended = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words and words[0] == stop:
                    return
                if words and words[0] in wanted and len(words) >= 2:
                    section = words[0]
                    declared = int(words[1])
                    count = 0
                    entry = []
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    yield "UNITS", [stripped]
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if stripped.startswith("END " + section):
                if entry:
                    count += 1
                    yield section, entry
                if count != declared:
                    raise ReadError(f"{section} declares {declared} entries and lists {count}")
                section = None
                continue
            if stripped.startswith("- ") and entry:
                count += 1
                yield section, entry
                entry = []
            if stripped:
                entry.append(stripped)
    if section is not None or not ended:
        raise ReadError(f"{path} ends before END {section or 'DESIGN'}")


# NET ROUTING
class Layout:
    def __init__(self, path, lef_layers, lef_vias):
        self.path = path
        self.lef_layers = lef_layers
        self.lef_vias = lef_vias
        self.scale = None
        self.rules = {}
        self.vias = {}
        self.seen = set()

    def width(self, layer, rule):
        if rule is not None:
            width = self.rules.get(rule, {}).get(layer, {}).get("width")
            if width:
                return width
        entry = self.lef_layers.get(layer)
        if not entry or entry["width"] is None:
            raise ReadError(f"no width for layer {layer}")
        return round(entry["width"] * self.scale)

    def via(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef_vias:
            shapes = [(layer, *[round(value * self.scale) for value in box]) for layer, *box in self.lef_vias[name]]
            self.vias[name] = via_metal(shapes, self.lef_layers)
            return self.vias[name]
        raise ReadError(f"unknown via {name}")

    def header(self, path):
        """Units, rules and vias, read before the nets."""
        for section, lines in sections(path, ("NONDEFAULTRULES", "VIAS"), stop="COMPONENTS"):
            if section == "UNITS":
                self.scale = int(lines[0].split()[3])
            elif section == "NONDEFAULTRULES":
                self.rules.update(read_rules(lines))
            elif section == "VIAS":
                tokens = " ".join(lines).replace(";", " ; ").split()
                self.vias[tokens[1]] = via_metal(def_via(tokens), self.lef_layers)
            self.seen.add(section)
        if self.scale is None:
            raise ReadError("no UNITS")

    def nets(self):
        """Yields (name, use, rule, shapes) for every regular net."""
        for section, lines in sections(self.path, ("NETS",)):
            self.seen.add(section)
            if section != "NETS":
                continue
            try:
                yield self.net(" ".join(lines).replace(";", " ; ").split())
            except (IndexError, ValueError, KeyError, TypeError, ReadError) as error:
                raise ReadError(f"net {lines[0].split()[1]}: {error}") from None

    def net(self, tokens):
        if tokens[0] != "-":
            raise ReadError(f"entry starts with {tokens[0]}")
        name = tokens[1]
        use = "SIGNAL"
        rule = None
        routing = []
        index = 2
        while tokens[index] == "(":
            index = tokens.index(")", index) + 1
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise ReadError(f"unexpected {tokens[index]}")
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                end = index + 2
                while tokens[end] not in ("+", ";"):
                    end += 1
                routing.append(tokens[index + 2:end])
                index = end
            elif keyword == "USE":
                use = tokens[index + 2]
                index += 3
            elif keyword == "NONDEFAULTRULE":
                rule = tokens[index + 2]
                index += 3
            elif keyword in NET_KEYWORDS:
                index += 2
                while tokens[index] not in ("+", ";"):
                    index += 1
            else:
                raise ReadError(f"unknown keyword {keyword}")
        shapes = []
        for words in routing:
            self.paths(words, rule, shapes)
        return name, use, rule, shapes

    def paths(self, words, net_rule, shapes):
        """Appends (kind, layer, x0, y0, x1, y1, length, ruled) for each wire, patch and via metal."""
        index = 0
        while index < len(words):
            layer = words[index]
            index += 1
            rule = net_rule
            if words[index] == "TAPER":
                rule = None
                index += 1
            elif words[index] == "TAPERRULE":
                rule = words[index + 1]
                index += 2
            if words[index] == "STYLE":
                raise ReadError("wire with a STYLE")
            point = None
            while index < len(words) and words[index] != "NEW":
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    width = self.width(layer, rule)
                    extension = int(values[2]) if len(values) > 2 else width // 2
                    if point is not None:
                        self.segment(shapes, layer, point, (x, y, extension), width, rule, net_rule)
                    point = (x, y, extension)
                    index = close + 1
                elif word == "MASK":
                    index += 2
                elif word == "RECT":
                    close = words.index(")", index)
                    dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:close])
                    shapes.append(("patch", layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1,
                                   0, False))
                    index = close + 1
                elif word == "VIRTUAL":
                    close = words.index(")", index)
                    point = (int(words[index + 2]), int(words[index + 3]), None)
                    index = close + 1
                else:
                    metal_layers, metal = self.via(word)
                    if layer not in metal_layers:
                        raise ReadError(f"via {word} does not land on {layer}")
                    for via_layer, x0, y0, x1, y1 in metal:
                        shapes.append(("via", via_layer, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1,
                                       0, False))
                    layer = metal_layers[1] if layer == metal_layers[0] else metal_layers[0]
                    point = (point[0], point[1], None)
                    index += 1
            index += 1

    def segment(self, shapes, layer, start, end, width, rule, net_rule):
        (xa, ya, ea), (xb, yb, eb) = start, end
        half = width // 2
        ea = half if ea is None else ea
        if ya == yb and xa != xb:
            if xa > xb:
                (xa, ea), (xb, eb) = (xb, eb), (xa, ea)
            box = (xa - ea, ya - half, xb + eb, ya + width - half)
        elif xa == xb and ya != yb:
            if ya > yb:
                (ya, ea), (yb, eb) = (yb, eb), (ya, ea)
            box = (xa - half, ya - ea, xa + width - half, yb + eb)
        elif xa == xb:
            return
        else:
            raise ReadError(f"diagonal wire on {layer}")
        ruled = net_rule is not None and rule == net_rule
        shapes.append(("wire", layer, *box, abs(xb - xa) + abs(yb - ya), ruled))


# MEASURES
def taper_lengths(layout):
    """Taper length of every clock net, in database units."""
    lengths = {}
    for name, use, rule, shapes in layout.nets():
        if use == "CLOCK":
            lengths[name] = sum(shape[6] for shape in shapes if shape[0] == "wire" and rule and not shape[7])
    return lengths


def union_length(intervals):
    total = 0
    reach = None
    for start, end in sorted(intervals):
        if reach is None or start > reach:
            total += end - start
            reach = end
        elif end > reach:
            total += end - reach
            reach = end
    return total


def measure(layout):
    bin_size = round(BIN_UM * layout.scale)
    if RULE not in layout.rules:
        raise ReadError(f"no non-default rule {RULE}")
    spacing = {layer: entry["spacing"] for layer, entry in layout.rules[RULE].items() if entry.get("spacing")}

    # Trunk wire, rule and taper, binned by its reach
    trunks = {}
    trunk_boxes = []
    grid = defaultdict(list)
    clocks = {}
    for name, use, rule, shapes in layout.nets():
        if use == "CLOCK":
            clocks[name] = {"taper": 0, "rule_wire": 0}
            for kind, layer, x0, y0, x1, y1, length, ruled in shapes:
                if kind == "wire" and rule and not ruled:
                    clocks[name]["taper"] += length
                elif kind == "wire" and ruled:
                    clocks[name]["rule_wire"] += length
        if rule != RULE:
            continue
        trunks[name] = True
        for kind, layer, x0, y0, x1, y1, length, ruled in shapes:
            if kind != "wire":
                continue
            if layer not in spacing:
                raise ReadError(f"rule {RULE} has no spacing on {layer}")
            reach = spacing[layer]
            number = len(trunk_boxes)
            trunk_boxes.append((name, layer, x0, y0, x1, y1, ruled))
            for column in range((x0 - reach) // bin_size, (x1 + reach) // bin_size + 1):
                for row in range((y0 - reach) // bin_size, (y1 + reach) // bin_size + 1):
                    grid[layer, column, row].append(number)
    if not trunks:
        raise ReadError(f"no net under the rule {RULE}")

    # Other nets' metal inside the rule spacing
    beside = defaultdict(list)
    corners = 0
    uses = {}
    for name, use, rule, shapes in layout.nets():
        uses[name] = use
        for kind, layer, x0, y0, x1, y1, length, _ in shapes:
            candidates = set()
            for column in range(x0 // bin_size, x1 // bin_size + 1):
                for row in range(y0 // bin_size, y1 // bin_size + 1):
                    candidates.update(grid.get((layer, column, row), ()))
            for number in candidates:
                trunk, _, tx0, ty0, tx1, ty1, ruled = trunk_boxes[number]
                if trunk == name:
                    continue
                reach = spacing[layer]
                gap_x = max(tx0 - x1, x0 - tx1)
                gap_y = max(ty0 - y1, y0 - ty1)
                horizontal = tx1 - tx0 >= ty1 - ty0
                if gap_x < 0 and gap_y < reach and (gap_y >= 0 or horizontal):
                    beside[trunk, ruled, name, layer, kind, "x", y0 + y1].append((max(x0, tx0), min(x1, tx1)))
                elif gap_y < 0 and gap_x < reach:
                    beside[trunk, ruled, name, layer, kind, "y", x0 + x1].append((max(y0, ty0), min(y1, ty1)))
                elif gap_x >= 0 and gap_y >= 0 and gap_x * gap_x + gap_y * gap_y < reach * reach:
                    corners += 1
    return spacing, trunks, clocks, uses, beside, corners, trunk_boxes


# REPORT
def read_allowances(path):
    allowed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 4 or words[1] not in ("taper", "beside"):
                raise ReadError(f"{path}:{number}: expected NET taper|beside UM REASON")
            allowed[words[0], words[1]] = float(words[2])
    return allowed


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def main():
    parser = argparse.ArgumentParser(description="Measures other nets' metal inside the clock trunk rule "
                                     "spacing and the taper of clock nets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", help="technology LEF, by default the platform's under $FLOW_HOME")
    parser.add_argument("--reference", help="DEF whose clock taper each net may reach")
    parser.add_argument("--allow", help="stated excesses: NET taper|beside UM REASON")
    parser.add_argument("--csv", help="figures per net")
    parser.add_argument("--reroute", help="names of the nets to route again, one a line")
    args = parser.parse_args()

    try:
        if args.lef is None:
            if "FLOW_HOME" not in os.environ:
                raise ReadError("no --lef and no FLOW_HOME")
            args.lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7_tech_1x_201209.lef")
        lef_layers, lef_vias = read_lef(args.lef)
        layout = Layout(args.def_file, lef_layers, lef_vias)
        layout.header(args.def_file)
        spacing, trunks, clocks, uses, beside, corners, trunk_boxes = measure(layout)
        if "NETS" not in layout.seen:
            raise ReadError("no NETS section")
        reference = {}
        if args.reference:
            base = Layout(args.reference, lef_layers, lef_vias)
            base.header(args.reference)
            reference = taper_lengths(base)
            if not reference:
                raise ReadError(f"{args.reference} has no clock nets")
        allowed = read_allowances(args.allow) if args.allow else {}
    except (OSError, ReadError, ValueError, IndexError, KeyError) as error:
        print(f"check_trunk_spacing: {error}", file=sys.stderr)
        print(f"TRUNK SPACING FAIL: cannot read the input ({error})")
        return 2

    scale = float(layout.scale)
    wired = {box[1] for box in trunk_boxes}
    layers = [layer for layer in lef_layers if layer in wired]

    # Taper beyond the reference
    over = {}
    for name, clock in clocks.items():
        excess = clock["taper"] - reference.get(name, 0)
        if args.reference and excess > 0 and clock["taper"] / scale > allowed.get((name, "taper"), -1):
            over[name] = excess

    # Other nets beside trunk wire. Beside tapered wire counts only where the
    # trunk is tapered beyond the reference, so that it is routed again with
    # its neighbours.
    per_trunk = defaultdict(lambda: defaultdict(int))
    neighbours = defaultdict(set)
    lines = defaultdict(list)
    for (trunk, ruled, name, layer, kind, axis, line), intervals in beside.items():
        counted = ruled or trunk in over
        per_trunk[trunk][layer, ruled] += union_length(intervals)
        neighbours[trunk].add(name)
        lines[counted, ruled, name, layer, kind, axis, line].extend(intervals)
    intrusion = defaultdict(int)
    by_layer = defaultdict(int)
    by_kind = defaultdict(int)
    for (counted, ruled, name, layer, kind, axis, line), intervals in lines.items():
        length = union_length(intervals)
        by_layer[layer, counted, ruled] += length
        if counted:
            intrusion[name] += length
            by_kind[kind] += length

    rows = []
    reroute = {}
    for name in sorted(set(clocks) | set(intrusion)):
        clock = clocks.get(name)
        use = "clock" if uses.get(name) == "CLOCK" else "signal"
        inside = intrusion.get(name, 0) / scale
        if inside > allowed.get((name, "beside"), 0):
            reroute[name] = f"{use} beside"
        if name in over:
            reroute[name] = "clock taper" if name not in reroute else "clock beside taper"
        if not clock and not inside:
            continue
        rows.append({
            "net": name, "use": use, "trunk": "yes" if name in trunks else "no",
            "rule_wire_um": f"{clock['rule_wire'] / scale:.3f}" if clock else "",
            **{f"beside_{layer}_um": f"{(per_trunk[name][layer, True] + per_trunk[name][layer, False]) / scale:.3f}"
               if name in trunks else "" for layer in layers},
            "beside_taper_um": f"{sum(per_trunk[name][layer, False] for layer in layers) / scale:.3f}"
            if name in trunks else "",
            "neighbours": " ".join(sorted(neighbours[name])),
            "inside_rule_um": f"{inside:.3f}",
            "taper_um": f"{clock['taper'] / scale:.3f}" if clock else "",
            "reference_taper_um": f"{reference.get(name, 0) / scale:.3f}" if clock and args.reference else "",
            "reroute": reroute.get(name, ""),
        })

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]) if rows else ["net"])
            writer.writeheader()
            writer.writerows(rows)
    if args.reroute:
        with open(args.reroute, "w") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(reroute)))

    rule_wire = sum(clock["rule_wire"] for clock in clocks.values()) / scale
    taper_total = sum(clock["taper"] for clock in clocks.values()) / scale
    reference_total = sum(reference.values()) / scale
    inside_excess = sum(length / scale for name, length in intrusion.items()
                        if length / scale > allowed.get((name, "beside"), 0))
    signal = sorted(name for name, why in reroute.items() if why.startswith("signal"))
    clock_beside = sorted(name for name, why in reroute.items() if why.startswith("clock") and "beside" in why)
    tapered = sorted(over)
    taper_excess = sum(over.values()) / scale

    print(f"check_trunk_spacing: {args.def_file}")
    print(f"  rule {RULE} spacing (um): " + ", ".join(f"{layer} {spacing[layer] / scale:g}" for layer in layers))
    print(f"  {len(trunks)} trunk nets, {rule_wire:.1f} um of rule wire on clock nets")
    print("  other nets' metal inside the rule spacing of trunk wire (um):")
    print("    layer  rule wire  taper, counted  taper, not counted")
    for layer in layers:
        print(f"    {layer:<5} {by_layer[layer, True, True] / scale:10.3f} {by_layer[layer, True, False] / scale:15.3f} "
              f"{by_layer[layer, False, False] / scale:19.3f}")
    print(f"    counted {sum(intrusion.values()) / scale:.3f} um from {len(intrusion)} nets, of which wire "
          f"{by_kind['wire'] / scale:.3f}, via metal {by_kind['via'] / scale:.3f} and patches "
          f"{by_kind['patch'] / scale:.3f}")
    print(f"    beside tapered wire counts where the trunk is tapered beyond the reference; "
          f"{corners} corner approaches without a parallel run are not counted")
    if args.reference:
        print(f"  taper on clock nets {taper_total:.1f} um, {reference_total:.1f} um in {args.reference}")
    else:
        print(f"  taper on clock nets {taper_total:.1f} um, no reference layout given")
    for (name, kind), limit in sorted(allowed.items()):
        print(f"  stated excess: {name} {kind} up to {limit:g} um")
    print(f"  to route again: {plural(len(signal), 'signal net')} and {plural(len(clock_beside), 'clock net')} "
          f"beside trunks, {plural(len(tapered), 'clock net')} tapered beyond the reference")
    for name in signal + clock_beside + tapered:
        print(f"    {name} ({reroute[name]})")
    problems = []
    if inside_excess > 0:
        problems.append(f"{inside_excess:.3f} um beside trunks ({plural(len(signal) + len(clock_beside), 'net')})")
    if tapered:
        problems.append(f"taper {taper_excess:.3f} um beyond the reference ({plural(len(tapered), 'clock net')})")
    if problems:
        print("TRUNK SPACING FAIL: " + ", ".join(problems))
        return 1
    print(f"TRUNK SPACING PASS: nothing inside the rule spacing, taper {taper_total:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
