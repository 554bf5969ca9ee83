#!/usr/bin/env python3
import argparse
import json
import sys

CHAINS = 24
MAX_LENGTH = 1024


def main():
    parser = argparse.ArgumentParser(description="Writes the chain words that the scan shift bench reads.")
    parser.add_argument("--chains", required=True, help="scan chain description")
    parser.add_argument("--output", required=True, help="memory file, one word a chain")
    args = parser.parse_args()

    try:
        with open(args.chains) as handle:
            chains = json.load(handle)["chains"]
        words, problems = [], []
        for chain in chains:
            length = int(chain["length"])
            if not 0 < length <= MAX_LENGTH:
                problems.append(f"chain {chain['index']} has length {length}")
            problems += [f"chain {chain['index']}: {problem}" for problem in chain["problems"]]
            words.append((int(bool(chain["output_inverted"])) << 31) | length)
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"check_scan_shift: cannot read {args.chains}: {error}", file=sys.stderr)
        return 2
    if len(chains) != CHAINS:
        print(f"check_scan_shift: {args.chains} has {len(chains)} chains, expected {CHAINS}", file=sys.stderr)
        return 2

    lengths = [chain["length"] for chain in chains]
    print(f"check_scan_shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(chain['lockups'] for chain in chains)} lockup latches, "
          f"{sum(1 for chain in chains if chain['output_inverted'])} inverting")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print("SCAN SHIFT FAIL: the chain description is incomplete")
        return 1
    with open(args.output, "w") as handle:
        handle.write("".join(f"{word:08x}\n" for word in words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
