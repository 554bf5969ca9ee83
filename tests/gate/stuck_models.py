#!/usr/bin/env python3
import argparse
import os
import re
import sys

READ = re.compile(r"^(\s*)(\w+)\s*<=\s*mem\[(\w+)\];", re.M)
ARRAY = re.compile(r"^\s*reg\s*\[(\d+):0\]\s*mem\b", re.M)

# The instance whose hierarchical name ends with +stuck_macro= reads one
# column as 0. Names are compared without escapes and spaces, because a flat
# netlist names its macros with escaped identifiers, and %m inside the block
# ends with the block's own name.
STUCK_LOGIC = """
  // STUCK COLUMN
  reg [{msb}:0] stuck_mask;

  initial begin : select_stuck
    string target;
    string scope;
    string plain;
    string wanted;
    stuck_mask = '0;
    scope = $sformatf("%m");
    plain = "";
    for (int index = 0; index < scope.len(); index++)
      if (scope[index] != "\\\\" && scope[index] != " ")
        plain = {{plain, scope.substr(index, index)}};
    if ($value$plusargs("stuck_macro=%s", target)) begin
      wanted = {{target, ".select_stuck"}};
      if (plain.len() >= wanted.len() && plain.substr(plain.len() - wanted.len(), plain.len() - 1) == wanted) begin
        stuck_mask[{column}] = 1'b1;
        $display("stuck column {column} in %m");
      end
    end
  end
"""


def main():
    parser = argparse.ArgumentParser(description="Writes copies of macro models with a column that can read stuck at 0.")
    parser.add_argument("--output", required=True, help="folder of the copies")
    parser.add_argument("--column", type=int, default=5)
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    for path in args.models:
        if not os.path.isfile(path):
            print(f"stuck_models: {path} not found", file=sys.stderr)
            return 2
        with open(path) as handle:
            text = handle.read()
        array = ARRAY.search(text)
        reads = READ.findall(text)
        if not array or len(reads) != 1:
            print(f"stuck_models: {path} has no single read of one mem array", file=sys.stderr)
            return 2
        msb = int(array.group(1))
        text = READ.sub(lambda m: f"{m.group(1)}{m.group(2)} <= mem[{m.group(3)}] & ~stuck_mask;", text)
        text = text[:array.end()] + text[array.end():].replace(
            "\n", "\n" + STUCK_LOGIC.format(msb=msb, column=args.column), 1)
        name = os.path.splitext(os.path.basename(path))[0] + ".sv"
        with open(os.path.join(args.output, name), "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
