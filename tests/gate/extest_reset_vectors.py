#!/usr/bin/env python3
import argparse
import csv
import os
import sys

CHAINS = 24
MAX_SHIFTS = 1024


class PatternError(Exception):
    pass


# The SVF bench samples the output ports in this order, bit 0 first.
def bench_outputs():
    names = ["launch_ready", "release_valid"] + [f"release_data[{bit}]" for bit in range(64)]
    names += ["apb_ready", "apb_slverr"] + [f"apb_rdata[{bit}]" for bit in range(32)]
    for port in range(4):
        names += [f"dispatch{port}_valid"] + [f"dispatch{port}_data[{bit}]" for bit in range(128)]
    return names


def read_rows(path, header):
    if not os.path.isfile(path):
        raise PatternError(f"{path} not found")
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != header:
        raise PatternError(f"{path}: the header is not {','.join(header)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            raise PatternError(f"{path}: row {number} has {len(row)} fields, not {len(header)}")
    return rows[1:]


def bit(word, path):
    if word not in ("0", "1"):
        raise PatternError(f"{path}: '{word}' is not 0 or 1")
    return word


def main():
    parser = argparse.ArgumentParser(description="Turns the scan load and port values of the reset pattern into "
                                                 "SVF bench files.")
    parser.add_argument("--load", required=True, help="scan load of the hand-off")
    parser.add_argument("--outputs", required=True, help="port values of the hand-off")
    parser.add_argument("--output", required=True, help="folder of the bench files")
    args = parser.parse_args()

    try:
        # LOAD
        load = {}
        for chain, scan_in, shifts, bits in read_rows(args.load, ["chain", "scan_in", "shifts", "bits"]):
            if scan_in != f"scan_in[{chain}]" or chain in load:
                raise PatternError(f"{args.load}: chain {chain} on {scan_in} is listed twice or on the wrong input")
            if not shifts.isdigit() or len(bits) != int(shifts) or not 0 < int(shifts) <= MAX_SHIFTS:
                raise PatternError(f"{args.load}: chain {chain} gives {len(bits)} bits against {shifts} shifts")
            load[chain] = "".join(bit(value, args.load) for value in bits)
        if sorted(load, key=int) != [str(chain) for chain in range(CHAINS)]:
            raise PatternError(f"{args.load} lists {len(load)} chains, not 0 to {CHAINS - 1}")
        lengths = {len(bits) for bits in load.values()}
        if len(lengths) != 1:
            raise PatternError(f"{args.load}: the chains take different numbers of shifts")

        # PORTS
        values = {}
        for port, loaded, at_capture in read_rows(args.outputs, ["port", "loaded", "at_capture"]):
            if port in values:
                raise PatternError(f"{args.outputs}: {port} is listed twice")
            values[port] = (bit(loaded, args.outputs), bit(at_capture, args.outputs))
        names = bench_outputs()
        unknown = sorted(set(values) - set(names))
        missing = [name for name in names if name not in values]
        if unknown or missing:
            raise PatternError(f"{args.outputs}: {len(missing)} output ports missing and {len(unknown)} unknown, "
                               f"first {(missing + unknown)[0]}")
    except (OSError, PatternError) as error:
        print(f"extest_reset_vectors: {error}", file=sys.stderr)
        return 2

    # BENCH FILES
    # Load rows are read with $readmemb, so shift 0 is the last character.
    os.makedirs(args.output, exist_ok=True)
    shifts = lengths.pop()
    with open(os.path.join(args.output, "load.mem"), "w") as handle:
        for chain in range(CHAINS):
            handle.write(load[str(chain)][::-1] + "\n")
    with open(os.path.join(args.output, "shifts.mem"), "w") as handle:
        handle.write(f"{shifts:x}\n")
    with open(os.path.join(args.output, "outputs.mem"), "w") as handle:
        for name in names:
            handle.write(f"{values[name][0]} {values[name][1]} {name}\n")
    low = sum(values[name][1] == "0" for name in names)
    print(f"extest_reset_vectors: {CHAINS} chains of {shifts} shifts, {len(names)} output ports, "
          f"{low} expected low at the capture")
    return 0


if __name__ == "__main__":
    sys.exit(main())
