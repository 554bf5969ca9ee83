#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys

CELL = re.compile(r"^(.*)\.g_cell\[(\d+)\]\.u_cell\.capture\b")
CHAINS = 24


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]


# WRAPPER BANKS
# Cell n of a bank sits on bit n of its func_in concatenation in the top level.
def wrapper_banks():
    banks = {
        "u_wrap_launch_in": ("in", ["launch_valid"] + bits("launch_data", 128)),
        "u_wrap_launch_out": ("out", ["launch_ready"]),
        "u_wrap_release_out": ("out", ["release_valid"] + bits("release_data", 64)),
        "u_wrap_release_in": ("in", ["release_ready"]),
        "u_wrap_apb_in": ("in", ["apb_sel", "apb_enable", "apb_write"] + bits("apb_addr", 12) + bits("apb_wdata", 32)),
        "u_wrap_apb_out": ("out", ["apb_ready", "apb_slverr"] + bits("apb_rdata", 32)),
    }
    for port in range(4):
        banks[f"g_port_wrap[{port}].u_wrap_dispatch_out"] = (
            "out", [f"dispatch{port}_valid"] + bits(f"dispatch{port}_data", 128))
        banks[f"g_port_wrap[{port}].u_wrap_dispatch_in"] = ("in", [f"dispatch{port}_ready"])
        banks[f"g_port_wrap[{port}].u_wrap_retire_in"] = (
            "in", [f"retire{port}_valid"] + bits(f"retire{port}_slot", 8) + bits(f"retire{port}_count", 4))
    return banks


def read_chains(path):
    with open(path) as handle:
        description = json.load(handle)
    chains = description["chains"]
    if len(chains) != CHAINS:
        raise ValueError(f"{len(chains)} chains, expected {CHAINS}")
    for chain in chains:
        if chain["problems"]:
            raise ValueError(f"chain {chain['index']}: {'; '.join(chain['problems'])}")
    return chains


def locate_cells(chains, banks):
    cells = {}
    for chain in chains:
        flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
        if len(flops) != chain["length"]:
            raise ValueError(f"chain {chain['index']} lists {len(flops)} flops against length {chain['length']}")
        for position, cell in enumerate(flops):
            match = CELL.match(cell["name"])
            if not match or match.group(1) not in banks:
                continue
            direction, ports = banks[match.group(1)]
            index = int(match.group(2))
            if index >= len(ports):
                raise ValueError(f"{cell['name']} is beyond its bank of {len(ports)}")
            cells[ports[index]] = {"chain": chain["index"], "position": position,
                                   "inverted": cell["inverted"], "direction": direction}
    return cells


# BENCH FILES

def write_ports(path, inputs, outputs):
    lines = [f"localparam int INPUT_BITS = {len(inputs)};",
             f"localparam int OUTPUT_BITS = {len(outputs)};",
             "",
             "task automatic drive_inputs(logic [INPUT_BITS-1:0] value);"]
    lines += [f"  {name} = value[{index}];" for index, name in enumerate(inputs)]
    lines += ["endtask", "",
              "function automatic logic [OUTPUT_BITS-1:0] sample_outputs();",
              "  logic [OUTPUT_BITS-1:0] value;"]
    lines += [f"  value[{index}] = {name};" for index, name in enumerate(outputs)]
    lines += ["  return value;", "endfunction", "",
              "function automatic string output_name(int index);",
              "  case (index)"]
    lines += [f"    {index}: return \"{name}\";" for index, name in enumerate(outputs)]
    lines += ["    default: return \"?\";", "  endcase", "endfunction", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_rows(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the patterns of the wrapper load and capture run.")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--output", required=True, help="folder of the bench files")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        banks = wrapper_banks()
        cells = locate_cells(chains, banks)
    except (OSError, KeyError, ValueError) as error:
        print(f"check_extest: cannot read the chain file {args.chains}: {error}", file=sys.stderr)
        return 2
    expected = sum(len(ports) for _, ports in banks.values())
    if len(cells) != expected:
        print(f"check_extest: {len(cells)} wrapper cells in the chains, expected {expected}", file=sys.stderr)
        return 2

    inputs = [name for direction, ports in banks.values() if direction == "in" for name in ports]
    outputs = [name for direction, ports in banks.values() if direction == "out" for name in ports]
    generator = random.Random(args.seed)
    longest = max(chain["length"] for chain in chains)

    # LOAD
    # After `longest` shifts, position k of a chain holds the bit shifted in at
    # cycle longest - 1 - k, complemented where the path to its scan input inverts.
    load = [[generator.randint(0, 1) for _ in range(longest)] for _ in range(CHAINS)]
    output_values = []
    for name in outputs:
        cell = cells[name]
        value = generator.randint(0, 1)
        load[cell["chain"]][longest - 1 - cell["position"]] = value ^ int(cell["inverted"])
        output_values.append(value)

    # CAPTURE AND UNLOAD
    # Before unload shift j the scan output shows position length - 1 - j.
    input_values = [generator.randint(0, 1) for _ in inputs]
    unload = [[0] * longest for _ in range(CHAINS)]
    mask = [[0] * longest for _ in range(CHAINS)]
    for name, value in zip(inputs, input_values):
        cell = cells[name]
        chain = chains[cell["chain"]]
        shift = chain["length"] - 1 - cell["position"]
        unload[cell["chain"]][shift] = value ^ int(cell["inverted"]) ^ int(chain["output_inverted"])
        mask[cell["chain"]][shift] = 1

    os.makedirs(args.output, exist_ok=True)
    write_ports(os.path.join(args.output, "extest_ports.svh"), inputs, outputs)
    write_rows(os.path.join(args.output, "load.mem"), load)
    write_rows(os.path.join(args.output, "unload.mem"), unload)
    write_rows(os.path.join(args.output, "unload_mask.mem"), mask)
    write_rows(os.path.join(args.output, "outputs.mem"), [output_values])
    write_rows(os.path.join(args.output, "inputs.mem"), [input_values])
    with open(os.path.join(args.output, "shifts.mem"), "w") as handle:
        handle.write(f"{longest:x}\n")
    print(f"check_extest: {len(outputs)} output and {len(inputs)} input cells in {CHAINS} chains, "
          f"{longest} shifts to load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
