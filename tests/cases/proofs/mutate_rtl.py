#!/usr/bin/env python3
import argparse
import os
import sys

GENERATOR_FILES = ["expander_pkg.sv", "generator_setup.sv", "generator_lane.sv", "index_generator.sv"]

# The second copy of the generator and its lane are renamed, so that both
# copies elaborate in one design. The setup logic and the package are shared.
RENAME = [
    ("index_generator.sv", "module index_generator\n", "module index_generator_mutant\n"),
    ("index_generator.sv", "generator_lane #(.LANE(lane)) u_lane (", "generator_lane_mutant #(.LANE(lane)) u_lane ("),
    ("generator_lane.sv", "module generator_lane\n", "module generator_lane_mutant\n"),
]

# VARIANTS
STAY_NEXT = "assign stay_next = tag == head + 2'd1;"
LEAVE_NEXT = "assign leave_next = (enter ? target_tag : wait_tag) == head + 2'd1;"
CARRY_LOAD = "        entry_small_z_step_carry[entry] <= setup_small_z_step_carry;\n"
LOAD_END = "        entry_packets_mod[entry] <= setup_packets_mod;\n      end\n"


def carry_after_load(value):
    return LOAD_END + f"      if (entry == 0) begin\n        entry_small_z_step_carry[entry] <= {value};\n      end\n"


# Mutant 8 is drawn on the netlist at the input of entry 0's flip-flop, after
# the load select, so the register holds 1 from the first clock on. A
# statement after the load branch does the same in the RTL. The loaded form
# takes 1 in the load branch of both entries instead.
VARIANTS = {
    "mutant7": [
        ("generator_lane.sv", STAY_NEXT, "assign stay_next = tag == head + ((LANE == 0) ? 2'd0 : 2'd1);"),
    ],
    "mutant7_leave": [
        ("generator_lane.sv", LEAVE_NEXT,
         "assign leave_next = (enter ? target_tag : wait_tag) == head + ((LANE == 0) ? 2'd0 : 2'd1);"),
    ],
    "mutant8": [
        ("index_generator.sv", LOAD_END, carry_after_load("'1")),
    ],
    "mutant8_loaded": [
        ("index_generator.sv", CARRY_LOAD, "        entry_small_z_step_carry[entry] <= '1;\n"),
    ],
    "mutant8_zero": [
        ("index_generator.sv", LOAD_END, carry_after_load("'0")),
    ],
}


def substitute(text, name, old, new):
    found = text.count(old)
    if found != 1:
        sys.exit(f"mutate_rtl: {name}: {old.strip()!r} found {found} times, expected once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--variant", required=True, choices=sorted(VARIANTS))
    parser.add_argument("--lanes", type=int, required=True, choices=[2, 3, 4])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sources = {}
    for name in GENERATOR_FILES:
        with open(os.path.join(args.rtl, name)) as handle:
            sources[name] = handle.read()
    sources["expander_pkg.sv"] = substitute(sources["expander_pkg.sv"], "expander_pkg.sv",
                                            "parameter int LANES = 2;", f"parameter int LANES = {args.lanes};")

    mutant = {name: sources[name] for name in ("generator_lane.sv", "index_generator.sv")}
    for name, old, new in RENAME + VARIANTS[args.variant]:
        mutant[name] = substitute(mutant[name], name, old, new)
    sources["generator_lane_mutant.sv"] = mutant["generator_lane.sv"]
    sources["index_generator_mutant.sv"] = mutant["index_generator.sv"]

    os.makedirs(args.output, exist_ok=True)
    for name, text in sources.items():
        with open(os.path.join(args.output, name), "w") as handle:
            handle.write(text)
    print(f"mutate_rtl: {args.variant} at LANES = {args.lanes} in {args.output}")


if __name__ == "__main__":
    main()
