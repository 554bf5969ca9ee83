#!/usr/bin/env python3
import argparse
import os
import sys

from check_extest import CHAINS, locate_cells, read_chains, wrapper_banks

PATTERN = "wrapper_extest_reset"
HANDSHAKE_OUTPUTS = ["launch_ready", "release_valid"] + [f"dispatch{port}_valid" for port in range(4)] + ["apb_ready"]

# Every output cell is loaded with 1, so that the six handshake outputs and
# apb_ready are the only ports that rst_n and apb_rst_n can pull low. Every
# other bit shifted in is 0.
LOADED_VALUE = 1


def main():
    parser = argparse.ArgumentParser(description="Writes the scan load and port values of the reset pattern "
                                                 "of external test.")
    parser.add_argument("--chains", required=True, help="chain description traced from the layout")
    parser.add_argument("--output", required=True, help="folder of the hand-off files")
    parser.add_argument("--target", default="test-handoff", help="make target named in the files")
    parser.add_argument("--handshake-load", type=int, choices=(0, 1), default=LOADED_VALUE,
                        help="value loaded into the cells of the gated outputs")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        banks = wrapper_banks()
        cells = locate_cells(chains, banks)
    except (OSError, KeyError, ValueError) as error:
        print(f"extest_reset_pattern: cannot read the chain file {args.chains}: {error}", file=sys.stderr)
        return 2
    outputs = [name for direction, ports in banks.values() if direction == "out" for name in ports]
    missing = [name for name in outputs + HANDSHAKE_OUTPUTS if name not in cells]
    if missing:
        print(f"extest_reset_pattern: no wrapper cell in the chains for {', '.join(missing[:5])}", file=sys.stderr)
        return 2

    # LOAD
    # After `longest` shifts, position k of a chain holds the bit shifted in at
    # shift longest - 1 - k, complemented where the path to its scan input
    # inverts. A chain shorter than the longest takes its padding first.
    longest = max(chain["length"] for chain in chains)
    load = [[0] * longest for _ in range(CHAINS)]
    loaded = {name: args.handshake_load if name in HANDSHAKE_OUTPUTS else LOADED_VALUE for name in outputs}
    for name in outputs:
        cell = cells[name]
        load[cell["chain"]][longest - 1 - cell["position"]] = loaded[name] ^ int(cell["inverted"])

    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, f"{PATTERN}_load.csv"), "w") as handle:
        handle.write(f"# make {args.target}\nchain,scan_in,shifts,bits\n")
        for chain in chains:
            bits = "".join(str(bit) for bit in load[chain["index"]])
            handle.write(f"{chain['index']},{chain['scan_in']},{longest},{bits}\n")

    # PORTS AT THE CAPTURE
    # With rst_n and apb_rst_n low the port gates hold the gated outputs at 0,
    # and every other output shows its cell.
    with open(os.path.join(args.output, f"{PATTERN}_outputs.csv"), "w") as handle:
        handle.write(f"# make {args.target}\nport,loaded,at_capture\n")
        for name in outputs:
            at_capture = 0 if name in HANDSHAKE_OUTPUTS else loaded[name]
            handle.write(f"{name},{loaded[name]},{at_capture}\n")

    loads = f"with {LOADED_VALUE}" if args.handshake_load == LOADED_VALUE else \
        f"with {LOADED_VALUE}, the handshake cells with {args.handshake_load},"
    print(f"extest_reset_pattern: {len(outputs)} output cells loaded {loads} in {longest} shifts, "
          f"{len(HANDSHAKE_OUTPUTS)} gated outputs expected at 0 with rst_n and apb_rst_n low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
