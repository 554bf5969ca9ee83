#!/usr/bin/env python3
import argparse
import os
import re
import sys

MACROS = 13
TCK_HZ = 50e6
CORE_HZ = 800e6

# March C- as the BIST controller runs it: every element in turn over the
# 256 rows of the descriptor store. The register files take part in rows 0
# to 63 only.
MARCH_ELEMENTS = [("up", "w0"), ("up", "r0 w1"), ("up", "r1 w0"), ("down", "r0 w1"), ("down", "r1 w0"), ("up", "r0")]
STORE_ROWS = 256
REGFILE_ROWS = 64

# Core cycles around the operations: two in the start synchronizer, one in the
# edge detector, and two after the last read before done is set.
START_CYCLES = 3
DRAIN_CYCLES = 2

# TCK edges from a core level change to the TAP's synchronized copy.
TAP_SYNC_EDGES = 2

# The wait is the run with this margin, rounded up to tens of TCK cycles.
# The status scan captures 13 TCK cycles after the wait, which adds to it.
WAIT_MARGIN = 1.2


class MapError(Exception):
    pass


# TAP MAP
# The instruction map table of the TAP notes is the source of every code and
# register length used here, and it is held to the RTL package.
def read_tap_map(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^Instruction map\n-+\n(.*?)(?=^\S[^\n]*\n-+\n|\Z)", text, re.S | re.M)
    if not section:
        raise MapError(f"{path} has no Instruction map section")
    rows, row = [], None
    for line in section.group(1).splitlines():
        start = re.match(r"^   \* - (.*)$", line)
        cell = re.match(r"^     - (.*)$", line)
        more = re.match(r"^       (\S.*)$", line)
        if start:
            row = [start.group(1)]
            rows.append(row)
        elif cell and row is not None:
            row.append(cell.group(1))
        elif more and row is not None:
            row[-1] += " " + more.group(1)
    if not rows or rows[0][:2] != ["Code", "Instruction"]:
        raise MapError(f"{path}: the instruction map has no Code and Instruction header")
    header = rows[0]
    instructions, idcode = {}, None
    for row in rows[1:]:
        entry = dict(zip(header, row))
        code = re.match(r"``([01]+)``", entry["Code"])
        if not code:
            raise MapError(f"{path}: no binary code in '{entry['Code']}'")
        instructions[entry["Instruction"]] = {"code": code.group(1), "length": int(entry["Length"])}
        captured = re.search(r"Captures ``0x([0-9A-Fa-f]{8})``", entry.get("Action", ""))
        if entry["Instruction"] == "IDCODE" and captured:
            idcode = int(captured.group(1), 16)
    if idcode is None:
        raise MapError(f"{path}: the IDCODE row gives no captured value")
    capture_ir = re.search(r"Capture-IR loads ``([01]+)``", text)
    if not capture_ir:
        raise MapError(f"{path} gives no Capture-IR value")
    if {len(entry["code"]) for entry in instructions.values()} != {len(capture_ir.group(1))}:
        raise MapError(f"{path}: the codes and the Capture-IR value differ in length")
    return {"instructions": instructions, "idcode": idcode, "capture_ir": capture_ir.group(1)}


def read_rtl_codes(path):
    with open(path) as handle:
        text = handle.read()
    codes = {name: value for name, value in re.findall(r"parameter logic \[3:0\] IR_(\w+)\s*=\s*4'b([01]{4});", text)}
    idcode = re.search(r"parameter logic \[31:0\] IDCODE\s*=\s*32'h([0-9A-Fa-f_]+);", text)
    if not codes or not idcode:
        raise MapError(f"{path} has no IR_ codes or IDCODE")
    return codes, int(idcode.group(1).replace("_", ""), 16)


def check_map(tap, rtl_codes, rtl_idcode):
    instructions, idcode = tap["instructions"], tap["idcode"]
    problems = []
    for name, code in sorted(rtl_codes.items()):
        if name not in instructions:
            problems.append(f"instruction {name} ({code}) is missing from the map")
        elif instructions[name]["code"] != code:
            problems.append(f"instruction {name} is {instructions[name]['code']} in the map and {code} in the RTL")
    for name in sorted(set(instructions) - set(rtl_codes)):
        problems.append(f"instruction {name} of the map is not in the RTL")
    if idcode != rtl_idcode:
        problems.append(f"IDCODE is {idcode:08x} in the map and {rtl_idcode:08x} in the RTL")
    return problems


# BIST TIMING
def march_operations(rows):
    return sum(len(operations.split()) * rows for _, operations in MARCH_ELEMENTS)


def bist_timing(wait_tck=None):
    operations = march_operations(STORE_ROWS)
    core_cycles = START_CYCLES + operations + DRAIN_CYCLES
    # The start level is seen by the core up to one core cycle after Update-DR,
    # and done needs TAP_SYNC_EDGES more TCK edges, plus the one that samples it.
    needed_s = (core_cycles + 1) / CORE_HZ + (TAP_SYNC_EDGES + 1) / TCK_HZ
    needed_tck = needed_s * TCK_HZ
    if wait_tck is None:
        wait_tck = int(-(-(needed_tck * WAIT_MARGIN) // 10) * 10)
    return {
        "store_operations": operations,
        "regfile_operations": march_operations(REGFILE_ROWS),
        "core_cycles": core_cycles,
        "run_us": core_cycles / CORE_HZ * 1e6,
        "needed_tck": needed_tck,
        "wait_tck": wait_tck,
        "wait_us": wait_tck / TCK_HZ * 1e6,
    }


# STEPS
# A step list is what a tester applies: TAP resets, instruction and data
# scans with the expected TDO and its mask, and waits in Run-Test/Idle.
def status_word(fail_bit):
    fail = 0 if fail_bit is None else 1 << fail_bit
    return {"tap": (fail << 3) | ((fail == 0) << 2) | 0b010,
            "apb": (fail << 16) | ((fail == 0) << 2) | 0b010}


def instruction(tap, name):
    return ("ir", name, tap["instructions"][name]["code"], tap["capture_ir"])


def data(tap, name, tdi, tdo, mask):
    return ("dr", name, tap["instructions"][name]["length"], tdi, tdo, mask)


def bist_steps(tap, timing, fail_bit):
    status = status_word(fail_bit)
    lengths = {name: entry["length"] for name, entry in tap["instructions"].items()}
    return [
        ("comment", "TAP reset; IDCODE is selected in Test-Logic-Reset"),
        ("trst",),
        ("reset",),
        data(tap, "IDCODE", 0, tap["idcode"], (1 << lengths["IDCODE"]) - 1),
        ("comment", "start March C- on all 13 macros: the start level goes from 0 to 1"),
        instruction(tap, "BIST_CONTROL"),
        data(tap, "BIST_CONTROL", 1, 0, 1),
        ("comment", f"run of {timing['core_cycles']} core cycles at 800 MHz"),
        ("wait", timing["wait_tck"], timing["wait_us"] * 1e-6),
        ("comment", "status: bit 0 running, 1 done, 2 pass, 15:3 fail bits 0 to 12"),
        instruction(tap, "BIST_STATUS"),
        data(tap, "BIST_STATUS", 0, status["tap"], (1 << lengths["BIST_STATUS"]) - 1),
    ]


def wrapper_steps(tap, name):
    return [
        ("comment", "TAP reset; the wrapper is in functional mode"),
        ("trst",),
        ("reset",),
        ("comment", f"{name} holds until the next wrapper instruction or a TAP reset"),
        instruction(tap, name),
        data(tap, name, 0, 0, 1),
    ]


# The reset pattern of external test sets the same mode. Its header names
# the files of the scan load and of the port values at the capture.
RESET_PATTERN = "wrapper_extest_reset"
RESET_PATTERN_NOTES = (
    "rst_n and apb_rst_n are held low from before TRST ON until after the capture, because the SVF cannot drive them.",
    "scan_mode and scan_en are high, as in every external test load.",
    f"After this file the chains are loaded from {RESET_PATTERN}_load.csv, scan_en is set low,",
    f"and the outputs at the capture edge are compared with {RESET_PATTERN}_outputs.csv.",
)


# SVF
def hex_field(value, length):
    return f"{value:0{(length + 3) // 4}X}"


def write_svf(path, target, steps, notes=()):
    lines = [f"! make {target}"] + [f"! {note}" for note in notes] + [
             f"FREQUENCY {TCK_HZ:.2E} HZ;",
             "HIR 0;", "TIR 0;", "HDR 0;", "TDR 0;",
             "ENDIR IDLE;", "ENDDR IDLE;"]
    for step in steps:
        kind = step[0]
        if kind == "comment":
            lines.append(f"! {step[1]}")
        elif kind == "trst":
            lines += ["TRST ON;", "TRST OFF;"]
        elif kind == "reset":
            lines += ["STATE RESET;", "STATE IDLE;"]
        elif kind == "ir":
            _, _, code, captured = step
            length = len(code)
            lines.append(f"SIR {length} TDI ({hex_field(int(code, 2), length)}) TDO ({hex_field(int(captured, 2), length)}) "
                         f"MASK ({hex_field((1 << length) - 1, length)});")
        elif kind == "dr":
            _, _, length, tdi, tdo, mask = step
            lines.append(f"SDR {length} TDI ({hex_field(tdi, length)}) TDO ({hex_field(tdo, length)}) "
                         f"MASK ({hex_field(mask, length)});")
        elif kind == "wait":
            lines.append(f"RUNTEST IDLE {step[1]} TCK {step[2]:.2E} SEC ENDSTATE IDLE;")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# VECTORS
# One line a TCK cycle, as the testbench reads it: TRST_N, TMS, TDI, the
# expected TDO and whether it is compared. TMS and TDI are applied on the
# falling edge and TDO is read on the next rising edge. The TAP starts and
# ends every step in Run-Test/Idle, as the SVF's end states say.
def tap_cycles(steps):
    cycles = []

    def cycle(tms, tdi=0, tdo=0, compare=0, trst_n=1):
        cycles.append((trst_n, tms, tdi, tdo, compare))

    def scan(length, tdi, tdo, mask):
        for bit in range(length):
            cycle(int(bit == length - 1), (tdi >> bit) & 1, (tdo >> bit) & 1, (mask >> bit) & 1)

    for step in steps:
        kind = step[0]
        if kind == "trst":
            cycle(1, trst_n=0)
            cycle(1, trst_n=0)
        elif kind == "reset":
            for _ in range(5):
                cycle(1)
            cycle(0)
        elif kind == "ir":
            _, _, code, captured = step
            for tms in (1, 1, 0, 0):
                cycle(tms)
            scan(len(code), int(code, 2), int(captured, 2), (1 << len(code)) - 1)
            cycle(1)
            cycle(0)
        elif kind == "dr":
            _, _, length, tdi, tdo, mask = step
            for tms in (1, 0, 0):
                cycle(tms)
            scan(length, tdi, tdo, mask)
            cycle(1)
            cycle(0)
        elif kind == "wait":
            for _ in range(step[1]):
                cycle(0)
    return cycles


def write_vectors(folder, steps, fail_bit, timing):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "tap.mem"), "w") as handle:
        handle.write("".join("".join(str(bit) for bit in cycle) + "\n" for cycle in tap_cycles(steps)))
    status = status_word(fail_bit)
    with open(os.path.join(folder, "apb.mem"), "w") as handle:
        handle.write(f"040 {status['apb']:08x} ffffffff\n")
    with open(os.path.join(folder, "run.mem"), "w") as handle:
        handle.write(f"{timing['store_operations']:x} {timing['regfile_operations']:x}\n")


# APB
def write_apb_reads(path, target):
    lines = [f"# make {target}",
             "case,address,data,mask"]
    for fail_bit in [None] + list(range(MACROS)):
        name = "pass" if fail_bit is None else f"fail bit {fail_bit}"
        lines.append(f"{name},0x040,0x{status_word(fail_bit)['apb']:08X},0xFFFFFFFF")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the TAP sequences of the test hand-off as SVF and bench vectors.")
    parser.add_argument("--tap-map", required=True, help="TAP notes with the instruction map")
    parser.add_argument("--package", required=True, help="RTL package with the TAP codes")
    parser.add_argument("--svf", help="folder of the SVF files")
    parser.add_argument("--vectors", help="folder of the bench vectors, one folder a case")
    parser.add_argument("--target", default="test-handoff", help="make target named in the files")
    parser.add_argument("--timing", help="file of the BIST run figures")
    parser.add_argument("--wait-tck", type=int, help="wait of the vectors in place of the derived one")
    args = parser.parse_args()

    try:
        tap = read_tap_map(args.tap_map)
        rtl_codes, rtl_idcode = read_rtl_codes(args.package)
    except (OSError, MapError, KeyError, ValueError) as error:
        print(f"tap_sequences: {error}", file=sys.stderr)
        return 2
    problems = check_map(tap, rtl_codes, rtl_idcode)
    if problems:
        for problem in problems:
            print(f"tap_sequences: {problem}", file=sys.stderr)
        print("TAP MAP FAIL: the instruction map does not match the RTL", file=sys.stderr)
        return 1
    print(f"tap_sequences: {len(tap['instructions'])} instructions and IDCODE {tap['idcode']:08X} agree with the RTL")

    timing = bist_timing()
    if args.svf:
        os.makedirs(args.svf, exist_ok=True)
        write_svf(os.path.join(args.svf, "bist.svf"), args.target, bist_steps(tap, timing, None))
        for name in ("WRAPPER_INTEST", "WRAPPER_EXTEST", "WRAPPER_FUNCTIONAL"):
            write_svf(os.path.join(args.svf, f"{name.lower()}.svf"), args.target, wrapper_steps(tap, name))
        write_svf(os.path.join(args.svf, f"{RESET_PATTERN}.svf"), args.target, wrapper_steps(tap, "WRAPPER_EXTEST"),
                  RESET_PATTERN_NOTES)
        write_apb_reads(os.path.join(args.svf, "bist_apb.csv"), args.target)
    if args.vectors:
        vector_timing = bist_timing(args.wait_tck)
        for fail_bit in [None] + list(range(MACROS)):
            folder = os.path.join(args.vectors, "pass" if fail_bit is None else f"fail_{fail_bit}")
            write_vectors(folder, bist_steps(tap, vector_timing, fail_bit), fail_bit, vector_timing)
    if args.timing:
        with open(args.timing, "w") as handle:
            handle.write(f"# make {args.target}\nfigure,value\n")
            for key, value in timing.items():
                handle.write(f"{key},{value:.3f}\n" if isinstance(value, float) else f"{key},{value}\n")
    print(f"tap_sequences: March C- {timing['store_operations']} operations on the store and "
          f"{timing['regfile_operations']} on each register file, {timing['core_cycles']} core cycles "
          f"({timing['run_us']:.3f} us), wait {timing['wait_tck']} TCK")
    return 0


if __name__ == "__main__":
    sys.exit(main())
