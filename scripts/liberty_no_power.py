#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DROPPED_GROUPS = ("internal_power", "leakage_power")
LEAKAGE = re.compile(r"(\bcell_leakage_power\s*:\s*)[-0-9.eE+]+")


def without_groups(text, names):
    """The text with every group of these names, header to closing brace, left out."""
    header = re.compile(r"\b(" + "|".join(names) + r")\s*\([^)]*\)\s*\{")
    kept, start = [], 0
    while match := header.search(text, start):
        kept.append(text[start:match.start()])
        depth, index = 1, match.end()
        while depth:
            if index >= len(text):
                sys.exit(f"unbalanced braces in the group at offset {match.start()}")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        start = index
    kept.append(text[start:])
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser(description="Copy a macro's Liberty without its power tables.")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()

    # Sign-off adds the specified macro power on top of the Liberty's own, so the
    # view keeps its timing and gives no power at all.
    text = without_groups(args.source.read_text(), DROPPED_GROUPS)
    text, count = LEAKAGE.subn(r"\g<1>0", text)
    if not count:
        sys.exit(f"{args.source}: no cell_leakage_power found")

    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text(text)


if __name__ == "__main__":
    main()
