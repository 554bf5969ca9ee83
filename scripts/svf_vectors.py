#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import sys
from collections import deque

TCK_HZ = 50e6
CORE_HZ = 800e6

# TAP STATES
# Next state for TMS 0 and TMS 1, by the SVF names of the states.
NEXT_STATE = {
    "RESET": ("IDLE", "RESET"),
    "IDLE": ("IDLE", "DRSELECT"),
    "DRSELECT": ("DRCAPTURE", "IRSELECT"),
    "DRCAPTURE": ("DRSHIFT", "DREXIT1"),
    "DRSHIFT": ("DRSHIFT", "DREXIT1"),
    "DREXIT1": ("DRPAUSE", "DRUPDATE"),
    "DRPAUSE": ("DRPAUSE", "DREXIT2"),
    "DREXIT2": ("DRSHIFT", "DRUPDATE"),
    "DRUPDATE": ("IDLE", "DRSELECT"),
    "IRSELECT": ("IRCAPTURE", "RESET"),
    "IRCAPTURE": ("IRSHIFT", "IREXIT1"),
    "IRSHIFT": ("IRSHIFT", "IREXIT1"),
    "IREXIT1": ("IRPAUSE", "IRUPDATE"),
    "IRPAUSE": ("IRPAUSE", "IREXIT2"),
    "IREXIT2": ("IRSHIFT", "IRUPDATE"),
    "IRUPDATE": ("IDLE", "DRSELECT"),
}
STABLE_STATES = ("RESET", "IDLE", "DRPAUSE", "IRPAUSE")

# Cycles of a TRST ON with TCK running, and of a STATE RESET, which takes
# the TAP to Test-Logic-Reset from any state.
TRST_CYCLES = 2
RESET_CYCLES = 5


class SvfError(Exception):
    pass


def tms_path(start, end):
    """Shortest TMS sequence from one state to another."""
    paths = {start: []}
    queue = deque([start])
    while queue:
        state = queue.popleft()
        if state == end:
            return paths[state]
        for tms in (0, 1):
            following = NEXT_STATE[state][tms]
            if following not in paths:
                paths[following] = paths[state] + [tms]
                queue.append(following)
    raise SvfError(f"no path from {start} to {end}")


# STATEMENTS
# Comments run from '!' or '//' to the end of the line. A statement ends with
# ';' and may span lines, and so may a hex field in parentheses.
def statements(text):
    text = "\n".join(re.split(r"!|//", line, maxsplit=1)[0] for line in text.splitlines())
    line_ends = [match.start() for match in re.finditer("\n", text)]
    words, line_of_statement = [], None
    for token in re.finditer(r"\([^()]*\)|;|[^\s;()]+|\S", text):
        line = bisect.bisect_left(line_ends, token.start()) + 1
        word = token.group()
        if word == ";":
            if words:
                yield line_of_statement, words
            words = []
        elif word in ("(", ")"):
            raise SvfError(f"line {line}: unbalanced parentheses")
        else:
            if not words:
                line_of_statement = line
            words.append(word)
    if words:
        raise SvfError(f"line {line_of_statement}: statement without ';' at the end of the file")


def number(word):
    try:
        return float(word)
    except ValueError:
        raise SvfError(f"'{word}' is not a number") from None


def hex_value(field, length, keyword):
    digits = re.sub(r"\s", "", field.strip("()"))
    if not re.fullmatch(r"[0-9A-Fa-f]+", digits):
        raise SvfError(f"{keyword} ({digits}) is not hexadecimal")
    value = int(digits, 16)
    if value >> length:
        raise SvfError(f"{keyword} ({digits}) is longer than {length} bits")
    return value


def stable_state(word, keyword):
    if word not in STABLE_STATES:
        raise SvfError(f"{keyword} takes one of {', '.join(STABLE_STATES)}, not {word}")
    return word


class Player:
    def __init__(self, tck_hz, core_hz):
        self.tck_hz = tck_hz
        self.core_hz = core_hz
        self.state = None
        self.trst_n = 1
        self.end_ir = "IDLE"
        self.end_dr = "IDLE"
        self.run_state = "IDLE"
        self.run_end = "IDLE"
        self.scan = {"SIR": None, "SDR": None}
        self.vectors = []
        self.line = 0
        self.compared = 0
        self.core_waits = 0

    # VECTORS
    def cycle(self, tms, tdi=0, tdo=0, compare=0, bit=0):
        self.vectors.append(f"{self.trst_n}{tms}{tdi}{tdo}{compare} {self.line} {bit}")
        self.compared += compare
        if self.state is not None:
            self.state = NEXT_STATE[self.state][tms]

    def move(self, end):
        if self.state is None:
            raise SvfError(f"the TAP state is unknown before the move to {end}: no TRST or STATE RESET yet")
        for tms in tms_path(self.state, end):
            self.cycle(tms)

    def stay(self, cycles):
        for _ in range(cycles):
            self.cycle(int(self.state == "RESET"))

    # STATEMENT HANDLERS
    def frequency(self, words):
        if not words:
            return
        if len(words) != 2 or words[1] != "HZ":
            raise SvfError("FREQUENCY takes a value in HZ")
        if number(words[0]) < self.tck_hz:
            raise SvfError(f"the file asks for TCK at {number(words[0]):.3g} Hz or below, "
                           f"and the bench runs it at {self.tck_hz:.3g} Hz")

    def header_or_trailer(self, keyword, words):
        if not words or number(words[0]) != 0:
            raise SvfError(f"{keyword} must be 0, because the block's TAP is the only one in the chain")
        if len(words) > 1:
            raise SvfError(f"{keyword} 0 takes no data")

    def end_state(self, keyword, words):
        if len(words) != 1:
            raise SvfError(f"{keyword} takes one state")
        state = stable_state(words[0], keyword)
        if keyword == "ENDIR":
            self.end_ir = state
        else:
            self.end_dr = state

    def trst(self, words):
        if words == ["ON"]:
            self.trst_n = 0
            self.state = "RESET"
            for _ in range(TRST_CYCLES):
                self.cycle(1)
        elif words == ["OFF"]:
            self.trst_n = 1
        else:
            raise SvfError(f"TRST {' '.join(words)} is not played: tap_trst_n is driven ON or OFF only")

    def state_statement(self, words):
        if not words:
            raise SvfError("STATE names no state")
        for word in words:
            if word not in NEXT_STATE:
                raise SvfError(f"unknown state {word}")
        stable_state(words[-1], "STATE")
        if len(words) == 1:
            if words[0] == "RESET":
                for _ in range(RESET_CYCLES):
                    self.cycle(1)
                self.state = "RESET"
            else:
                self.move(words[0])
            return
        if self.state is None:
            raise SvfError("the TAP state is unknown before an explicit STATE path")
        for word in words:
            steps = [tms for tms in (0, 1) if NEXT_STATE[self.state][tms] == word]
            if not steps:
                raise SvfError(f"{word} does not follow {self.state} in a STATE path")
            self.cycle(steps[0])

    def shift(self, keyword, words):
        if not words:
            raise SvfError(f"{keyword} has no length")
        length = number(words[0])
        if length != int(length) or length < 1:
            raise SvfError(f"{keyword} length {words[0]} is not a positive whole number")
        length = int(length)
        fields = {}
        rest = words[1:]
        while rest:
            if len(rest) < 2 or rest[0] not in ("TDI", "TDO", "MASK", "SMASK") or not rest[1].startswith("("):
                raise SvfError(f"{keyword}: cannot read '{' '.join(rest)}'")
            if rest[0] in fields:
                raise SvfError(f"{keyword} gives {rest[0]} twice")
            fields[rest[0]] = hex_value(rest[1], length, rest[0])
            rest = rest[2:]

        # TDI and MASK carry over from the last scan of the same kind and
        # length. TDO does not, and without it nothing is compared. SMASK only
        # marks TDI bits as free, and TDI is driven as given.
        last = self.scan[keyword]
        if last is None or last["length"] != length:
            if "TDI" not in fields:
                raise SvfError(f"{keyword} {length} gives no TDI and no earlier {keyword} has that length")
            last = {"length": length, "MASK": (1 << length) - 1}
        for field in ("TDI", "MASK"):
            if field in fields:
                last[field] = fields[field]
        self.scan[keyword] = last
        tdo = fields.get("TDO")
        mask = last["MASK"] if tdo is not None else 0

        self.move("IRSHIFT" if keyword == "SIR" else "DRSHIFT")
        for bit in range(length):
            self.cycle(int(bit == length - 1), (last["TDI"] >> bit) & 1,
                       ((tdo or 0) >> bit) & 1, (mask >> bit) & 1, bit)
        self.move(self.end_ir if keyword == "SIR" else self.end_dr)

    def runtest(self, words):
        rest = list(words)
        run_state = None
        if rest and rest[0] in NEXT_STATE:
            run_state = stable_state(rest.pop(0), "RUNTEST")
        count, clock, min_time, max_time, end = None, "TCK", None, None, None
        if len(rest) >= 2 and rest[1] in ("TCK", "SCK"):
            count, clock = number(rest[0]), rest[1]
            rest = rest[2:]
            if count != int(count) or count < 0:
                raise SvfError(f"RUNTEST count {count} is not a whole number")
        if len(rest) >= 2 and rest[1] == "SEC":
            min_time = number(rest[0])
            rest = rest[2:]
        if len(rest) >= 3 and rest[0] == "MAXIMUM" and rest[2] == "SEC":
            max_time = number(rest[1])
            rest = rest[3:]
        if len(rest) == 2 and rest[0] == "ENDSTATE":
            end = stable_state(rest[1], "RUNTEST ENDSTATE")
            rest = []
        if rest or (count is None and min_time is None):
            raise SvfError(f"RUNTEST: cannot read '{' '.join(words)}'")
        count, min_time = int(count or 0), min_time or 0.0

        # The run state carries over, and the end state follows the run state
        # when only the run state is given.
        if run_state is not None:
            self.run_state = run_state
            self.run_end = run_state
        if end is not None:
            self.run_end = end

        self.move(self.run_state)
        if clock == "TCK":
            cycles = max(count, math.ceil(min_time * self.tck_hz - 1e-9))
            length = cycles / self.tck_hz
            self.stay(cycles)
        else:
            cycles = max(count, math.ceil(min_time * self.core_hz - 1e-9))
            length = cycles / self.core_hz
            self.vectors.append(f"wait {cycles} {self.line}")
            self.core_waits += 1
        if max_time is not None and length > max_time:
            raise SvfError(f"RUNTEST needs {length:.3g} s, more than its MAXIMUM of {max_time:.3g} s")
        self.move(self.run_end)

    def play(self, text):
        handlers = {
            "FREQUENCY": self.frequency,
            "TRST": self.trst,
            "STATE": self.state_statement,
            "RUNTEST": self.runtest,
        }
        for line, words in statements(text):
            self.line = line
            keyword, arguments = words[0].upper(), [word.upper() for word in words[1:]]
            try:
                if keyword in handlers:
                    handlers[keyword](arguments)
                elif keyword in ("HIR", "TIR", "HDR", "TDR"):
                    self.header_or_trailer(keyword, arguments)
                elif keyword in ("ENDIR", "ENDDR"):
                    self.end_state(keyword, arguments)
                elif keyword in ("SIR", "SDR"):
                    self.shift(keyword, arguments)
                else:
                    raise SvfError(f"statement {keyword} is not supported")
            except SvfError as error:
                raise SvfError(f"line {line}: {error}") from None


def main():
    parser = argparse.ArgumentParser(description="Turns an SVF file into TCK-cycle vectors for the gate-level SVF bench.")
    parser.add_argument("svf", help="SVF file")
    parser.add_argument("--output", required=True, help="vector file")
    parser.add_argument("--tck-hz", type=float, default=TCK_HZ, help="TCK frequency of the bench")
    parser.add_argument("--core-hz", type=float, default=CORE_HZ, help="core clock frequency of the bench")
    args = parser.parse_args()

    name = os.path.basename(args.svf)
    player = Player(args.tck_hz, args.core_hz)
    try:
        with open(args.svf) as handle:
            player.play(handle.read())
    except (OSError, SvfError) as error:
        print(f"svf_vectors: {name}: {error}", file=sys.stderr)
        return 2
    tck_cycles = len(player.vectors) - player.core_waits

    # Vector lines: TRST_N, TMS, TDI, expected TDO and compare as five bits,
    # then the SVF line and the bit within its scan. 'wait N LINE' holds TCK
    # low for N core cycles. The last line repeats the counts, so a cut file
    # is found.
    with open(args.output, "w") as handle:
        handle.write(f"# {name}: TCK at {args.tck_hz:.3g} Hz, core clock at {args.core_hz:.3g} Hz\n")
        handle.write("\n".join(player.vectors) + "\n")
        handle.write(f"end {tck_cycles} {player.compared}\n")
    print(f"svf_vectors: {name}: {tck_cycles} TCK cycles, {player.core_waits} core clock waits, "
          f"{player.compared} TDO bits compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
