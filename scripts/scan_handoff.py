#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

from check_extest import CELL, wrapper_banks

CHAINS = 24
BALANCE = 8


def write_table(path, target, header, rows):
    with open(path, "w", newline="") as handle:
        handle.write(f"# make {target}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def clock_order(cells):
    order = []
    for cell in cells:
        if cell["kind"] == "flop" and cell["clock"] not in order:
            order.append(cell["clock"])
    return order


def main():
    parser = argparse.ArgumentParser(description="Writes the scan chain and boundary register tables of the test hand-off.")
    parser.add_argument("--chains", required=True, help="chain description traced from the layout")
    parser.add_argument("--output", required=True, help="folder of the tables")
    parser.add_argument("--target", default="test-handoff", help="make target named in the tables")
    args = parser.parse_args()

    try:
        with open(args.chains) as handle:
            chains = json.load(handle)["chains"]
    except (OSError, KeyError, ValueError) as error:
        print(f"scan_handoff: cannot read {args.chains}: {error}", file=sys.stderr)
        return 2
    problems = [f"chain {chain['index']}: {problem}" for chain in chains for problem in chain["problems"]]
    if len(chains) != CHAINS:
        problems.append(f"{len(chains)} chains, expected {CHAINS}")

    # CHAINS
    # Positions count from the scan input. A cell is inverted when the bit at
    # its scan input is the complement of the bit shifted in at scan_in.
    summary, order = [], []
    for chain in chains:
        cells = chain["cells"]
        flops = [cell for cell in cells if cell["kind"] == "flop"]
        clocks = clock_order(cells)
        counts = {clock: sum(1 for cell in flops if cell["clock"] == clock) for clock in clocks}
        for clock, following in zip(clocks, clocks[1:]):
            handover = next(index for index, cell in enumerate(cells) if cell["clock"] == following) - 1
            if cells[handover]["kind"] != "lockup":
                problems.append(f"chain {chain['index']} changes from {clock} to {following} without a lockup latch")
        summary.append([chain["index"], chain["scan_in"], chain["scan_out"], chain["length"],
                        " then ".join(clocks), counts.get("apb_clk", 0), counts.get("clk", 0), chain["lockups"],
                        int(chain["output_inverted"])])
        position = 0
        for cell in cells:
            if cell["kind"] == "flop":
                order.append([chain["index"], position, "flop", cell["name"], cell["clock"], int(cell["inverted"])])
                position += 1
            else:
                order.append([chain["index"], "", "lockup", cell["name"], cell["clock"], int(cell["inverted"])])

    lengths = [chain["length"] for chain in chains]
    if max(lengths) - min(lengths) > BALANCE:
        problems.append(f"chains of {min(lengths)} to {max(lengths)} flops are not balanced within {BALANCE}")

    # BOUNDARY REGISTER
    # One row a port bit, sorted by name, with the polarity of the bit that
    # loads a cell and of the bit that it shows at scan_out.
    banks = wrapper_banks()
    located = {}
    for chain in chains:
        flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
        for position, cell in enumerate(flops):
            match = CELL.match(cell["name"])
            if not match or match.group(1) not in banks:
                continue
            located[(match.group(1), int(match.group(2)))] = (chain, position, cell)
    boundary = []
    for bank, (direction, ports) in banks.items():
        for index, port in enumerate(ports):
            if (bank, index) not in located:
                problems.append(f"no wrapper cell for {port} in the chains")
                continue
            chain, position, cell = located[(bank, index)]
            boundary.append([port, "input" if direction == "in" else "output", f"{bank}.g_cell[{index}].u_cell",
                             chain["index"], position, chain["length"] - 1 - position, int(cell["inverted"]),
                             int(cell["inverted"] != chain["output_inverted"])])
    boundary.sort(key=lambda row: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", row[0])])

    if problems:
        for problem in problems:
            print(f"scan_handoff: {problem}", file=sys.stderr)
        return 1

    os.makedirs(args.output, exist_ok=True)
    write_table(os.path.join(args.output, "scan_chains.csv"), args.target,
                ["chain", "scan_in", "scan_out", "flops", "clocks", "apb_clk_flops", "clk_flops", "lockup_latches",
                 "scan_out_inverted"], summary)
    write_table(os.path.join(args.output, "scan_order.csv"), args.target,
                ["chain", "position", "kind", "instance", "clock", "inverted"], order)
    write_table(os.path.join(args.output, "boundary_register.csv"), args.target,
                ["port", "direction", "cell", "chain", "position", "shifts_to_scan_out", "load_inverted",
                 "unload_inverted"], boundary)
    inputs = sum(1 for row in boundary if row[1] == "input")
    write_table(os.path.join(args.output, "scan_summary.csv"), args.target, ["figure", "value"], [
        ["chains", len(chains)],
        ["scan_flops", sum(lengths)],
        ["shortest_chain", min(lengths)],
        ["longest_chain", max(lengths)],
        ["balance", max(lengths) - min(lengths)],
        ["lockup_latches", sum(chain["lockups"] for chain in chains)],
        ["chains_changing_clock", sum(1 for chain in chains if chain["lockups"])],
        ["inverting_chains", sum(1 for chain in chains if chain["output_inverted"])],
        ["boundary_input_cells", inputs],
        ["boundary_output_cells", len(boundary) - inputs],
    ])
    print(f"scan_handoff: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(boundary)} boundary cells ({inputs} inputs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
