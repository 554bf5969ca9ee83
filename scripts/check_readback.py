#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

FIELDS = ["mode", "corner", "side", "derates", "group", "check", "engine", "slack", "start", "end", "kind"]
CORNERS = ["slow", "typical", "fast"]

# Comparisons: name, derates at the top, derates of the flat timing. The
# first is the chip's use of the views and is held to the tolerance.
COMPARISONS = [
    ("sign-off", "delays", "sdc"),
    ("models alone", "none", "sdc"),
    ("checks again", "checks", "sdc"),
    ("no derates", "none", "none"),
]

DELAY = re.compile(r"^set_(input|output)_delay \S+ -clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^}]*)\}\]$")
INNER = re.compile(r"\[get_(pins|cells|nets) ")


def read_rows(paths):
    rows = []
    for path in paths:
        with open(path, newline="") as handle:
            for values in csv.reader(handle):
                if len(values) != len(FIELDS):
                    raise ValueError(f"{path}: a line has {len(values)} fields: {values}")
                row = dict(zip(FIELDS, values))
                row["slack"] = float(row["slack"]) if row["slack"] else None
                rows.append(row)
    return rows


def read_gaps(path):
    gaps = {}
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 4:
                raise ValueError(f"{path}: a gap needs mode, group, check and reason: {line}")
            gaps[tuple(fields[:3])] = fields[3]
    return gaps


def port_clocks(sdc):
    """The clock of each port's input and output budget, as patterns."""
    clocks = {"input": [], "output": []}
    for line in Path(sdc).read_text().splitlines():
        match = DELAY.match(line)
        if not match:
            continue
        way, clock, ports = match.groups()
        for port in ports.split():
            pattern = re.escape(port).replace(r"\[\*\]", r"\[\d+\]")
            clocks[way].append((re.compile(pattern + "$"), clock))
    return clocks


def inner_objects(sdc):
    """Lines of a view SDC that name objects inside the block, which a top
    reading the models does not have."""
    return [line for line in Path(sdc).read_text().splitlines() if INNER.search(line)]


def block_port(name, side, role):
    """The block's port where a path starts or ends, or None inside it. At the
    top, rst_n's budget stands on the engine's pin."""
    if side == "model":
        if role == "start" and re.fullmatch(r"u_engine\d/rst_n", name):
            return "rst_n"
        if "/" in name:
            return None
        return re.sub(r"^engine\d_", "", name)
    return None if "/" in name else name


def budget_clock(clocks, way, port):
    if port is None:
        return None
    for pattern, clock in clocks[way]:
        if pattern.match(port):
            return clock
    return None


def at_equal_reference(row, slack, clocks, reference):
    """Slack with the budgets' reference arrivals taken out."""
    start = budget_clock(clocks, "input", block_port(row["start"], row["side"], "start"))
    end = budget_clock(clocks, "output", block_port(row["end"], row["side"], "end"))
    sign = 1 if row["check"] == "setup" else -1
    if start:
        slack += sign * reference(start)
    if end:
        slack -= sign * reference(end)
    return slack


def main():
    parser = argparse.ArgumentParser(description="Compares the views read back at a top with flat timing.")
    parser.add_argument("--views", required=True, help="folder of the views that the top read")
    parser.add_argument("--results", required=True, help="folder of the top's results")
    parser.add_argument("--flat", required=True, help="folder of the flat results")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sdc-name", default="expander_{mode}_{corner}.sdc",
                        help="name of the view SDC that the top read for a mode and corner")
    parser.add_argument("--folded", nargs="+", default=["same"], metavar="CORNER",
                        help="corners whose reference arrivals the view SDCs fold into -max and -min budgets: "
                             "same, or a setup and a hold corner")
    parser.add_argument("--tolerance-ps", type=float, nargs=2, required=True, metavar=("OPTIMISTIC", "PESSIMISTIC"),
                        help="how far the top's slack may be from flat sign-off's")
    parser.add_argument("--gaps", required=True, help="groups that the models cannot time in a mode")
    parser.add_argument("--table", required=True, help="CSV written with every comparison")
    args = parser.parse_args()
    optimistic, pessimistic = args.tolerance_ps

    try:
        model = read_rows(Path(args.results) / f"model_{mode}_{corner}.csv"
                          for mode in args.modes for corner in args.corners)
        flat = read_rows(Path(args.flat) / f"flat_{mode}_{corner}.csv"
                         for mode in args.modes for corner in args.corners)
        sdcs = {(mode, corner): Path(args.views) / args.sdc_name.format(mode=mode, corner=corner)
                for mode in args.modes for corner in args.corners}
        clocks = {key: port_clocks(sdc) for key, sdc in sdcs.items()}
        inner = {key: inner_objects(sdc) for key, sdc in sdcs.items()}
        gaps = read_gaps(args.gaps)
    except (OSError, ValueError) as error:
        print(f"READBACK FAIL: {error}")
        return 1
    if args.folded != ["same"] and len(args.folded) != 2:
        print("READBACK FAIL: --folded takes same, or a setup corner and a hold corner")
        return 1

    references = {}
    flat_rows = {}
    for row in flat:
        if row["group"] == "reference":
            references[(row["derates"], row["mode"], row["corner"], row["check"], row["engine"])] = row["slack"]
        else:
            flat_rows[(row["derates"], row["mode"], row["corner"], row["group"], row["check"])] = row

    def reference_of(derates, mode, corner, check):
        def find(clock):
            key = (derates, mode, corner, check, clock)
            if key not in references:
                raise KeyError(f"no reference arrival of {clock} in {mode} at {corner}")
            return references[key]
        return find

    # The views fold the late arrival into -max budgets and the early one into
    # -min budgets, with the block's derates, of their own corner or of the
    # corners named.
    def folded(mode, corner, check):
        if args.folded != ["same"]:
            corner = args.folded[0] if check == "setup" else args.folded[1]
        return reference_of("sdc", mode, corner, check)

    failures = []
    for (mode, corner), lines in sorted(inner.items()):
        for line in lines:
            failures.append(f"{sdcs[(mode, corner)].name}: names an object inside the block, which the models "
                            f"do not have: {line}")
    table = []
    seen_gaps = set()
    for name, model_derates, flat_derates in COMPARISONS:
        judged = name == COMPARISONS[0][0]
        for row in model:
            if row["derates"] != model_derates or row["engine"] == "top":
                continue
            mode, corner, group, check = row["mode"], row["corner"], row["group"], row["check"]
            where = f"{mode} {corner} {group} {check} {row['engine']}"
            other = flat_rows.get((flat_derates, mode, corner, group, check))
            if other is None:
                failures.append(f"{where}: no flat result")
                continue
            entry = {"comparison": name, "mode": mode, "corner": corner, "group": group, "check": check,
                     "engine": row["engine"], "model": row["slack"], "flat": other["slack"],
                     "model_kind": row["kind"], "flat_kind": other["kind"],
                     "difference": None, "at_equal_reference": None, "verdict": ""}
            gap = gaps.get((mode, group, check))
            differs = False
            if row["slack"] is None and other["slack"] is None:
                entry["verdict"] = "untimed"
            elif row["slack"] is None or other["slack"] is None:
                differs = True
                entry["verdict"] = "FAIL"
                if judged and not gap:
                    side = "the model" if row["slack"] is None else "flat timing"
                    failures.append(f"{name}: {where}: {side} times no path")
            else:
                # A path delay bound counts from the bound alone, so a result
                # that a bound holds at either side is compared as it is.
                bounded = "bound" in (row["kind"], other["kind"])
                try:
                    model_slack = row["slack"] if bounded else \
                        at_equal_reference(row, row["slack"], clocks[(mode, corner)], folded(mode, corner, check))
                    flat_slack = other["slack"] if bounded else \
                        at_equal_reference(other, other["slack"], clocks[(mode, corner)],
                                           reference_of(flat_derates, mode, corner, check))
                except KeyError as error:
                    print(f"READBACK FAIL: {error}")
                    return 1
                # The chip reads the top's slack as it stands, so that is what
                # is judged. The difference at equal reference is kept to tell
                # a wrong budget from a wrong model.
                entry["difference"] = row["slack"] - other["slack"]
                entry["at_equal_reference"] = model_slack - flat_slack
                differs = not -pessimistic <= entry["difference"] <= optimistic
                entry["verdict"] = "FAIL" if differs else "ok"
                if judged and differs and not gap:
                    failures.append(f"{name}: {where}: model {row['slack']:.1f} ps, flat {other['slack']:.1f} ps, "
                                    f"{entry['difference']:+.1f} ps ({entry['at_equal_reference']:+.1f} ps "
                                    f"at equal reference)")
            if gap:
                entry["verdict"] = "gap"
                if judged and differs:
                    seen_gaps.add((mode, group, check))
            table.append(entry)

    for key in gaps:
        if key[0] in args.modes and key not in seen_gaps:
            failures.append(f"{key[0]} {key[1]} {key[2]}: listed as a gap, but the model agrees with flat timing "
                            f"at every corner")

    with open(args.table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(table[0]) if table else ["comparison"])
        writer.writeheader()
        for entry in table:
            writer.writerow({key: (f"{value:.1f}" if isinstance(value, float) else value)
                             for key, value in entry.items()})

    # Most optimistic and most pessimistic difference, outside the gaps, per
    # comparison, mode and corner: on clocked paths, and on paths that a bound
    # holds at either side; and the same at equal reference.
    print(f"{'comparison':14} {'mode':8} {'corner':8} {'optimistic':>10} {'pessimistic':>11} {'bounds':>8} "
          f"{'equal ref':>17}  most optimistic clocked group")
    for name, _, _ in COMPARISONS:
        for mode in args.modes:
            for corner in args.corners:
                entries = [entry for entry in table if entry["comparison"] == name and entry["mode"] == mode
                           and entry["corner"] == corner and entry["difference"] is not None
                           and entry["verdict"] != "gap"]
                clocked = [entry for entry in entries if "bound" not in (entry["model_kind"], entry["flat_kind"])]
                bounded = [entry for entry in entries if entry not in clocked]
                if not clocked:
                    continue
                high = max(clocked, key=lambda entry: entry["difference"])
                low = min(entry["difference"] for entry in clocked)
                bound = max((entry["difference"] for entry in bounded), default=None)
                bound_text = f"{bound:+8.1f}" if bound is not None else f"{'':>8}"
                equal = [entry["at_equal_reference"] for entry in clocked]
                print(f"{name:14} {mode:8} {corner:8} {high['difference']:+10.1f} {low:+11.1f} {bound_text} "
                      f"{max(equal):+8.1f}/{min(equal):+.1f}  {high['group']} {high['check']}")

    for row in model:
        if row["engine"] == "top" and row["derates"] == COMPARISONS[0][1] and row["slack"] is not None:
            print(f"top: {row['mode']} {row['corner']} {row['group']} {row['check']} {row['slack']:.1f} ps")

    for key in sorted(seen_gaps):
        print(f"gap: {' '.join(key)}: {gaps[key]}")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"READBACK FAIL: {len(failures)} differences")
        return 1
    judged = sum(1 for entry in table if entry["comparison"] == COMPARISONS[0][0] and entry["verdict"] == "ok")
    print(f"READBACK PASS: {judged} group slacks in {len(args.modes)} modes at {len(args.corners)} corners "
          f"within {optimistic:g} ps optimistic and {pessimistic:g} ps pessimistic of flat sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
