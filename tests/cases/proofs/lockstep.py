from pyosys import libyosys as ys

HELP = """
    lockstep -original NAME -mutant NAME -started WIRE [-own REGISTER]...

The mutated instance of a flat miter reads the registers of the original
instead of its own, and one assertion for each of its registers holds the
next value equal to the original's. A register named by -own keeps its own
flip-flops, which read as the original's while the started wire is low. Every
register must be a $dff (run dffunmap first) and the design holds no memory.

If the assertions and the miter's own output assertions hold in every state
that the original reaches, the mutant started from the same state follows the
original register for register, apart from the -own registers, so its outputs
are the same.
"""


def bit_signal(bit):
    return ys.SigSpec(bit, 1)


def register_name(bit, prefix):
    name = bit.wire.name.str() if bit.is_wire() else ""
    return name[len(prefix):] if name.startswith(prefix) else None


class Lockstep(ys.Pass):
    def __init__(self):
        super().__init__("lockstep", "run the mutated copy of a miter on the registers of the original")

    def help(self):
        ys.log(HELP)

    def execute(self, args, design):
        options = {"-original": None, "-mutant": None, "-started": None}
        own = set()
        for position in range(1, len(args), 2):
            word = args[position]
            value = args[position + 1] if position + 1 < len(args) else None
            if value is None or (word not in options and word != "-own"):
                ys.log_cmd_error(f"lockstep: cannot read the option {word}\n")
            if word == "-own":
                own.add(value)
            else:
                options[word] = value
        if None in options.values():
            ys.log_cmd_error("lockstep: -original, -mutant and -started are required\n")

        module = design.top_module()
        original_prefix = "\\" + options["-original"] + "."
        mutant_prefix = "\\" + options["-mutant"] + "."
        started_wire = module.wire(ys.IdString("\\" + options["-started"]))
        if started_wire is None:
            ys.log_cmd_error(f"lockstep: the miter has no wire {options['-started']}\n")
        started = ys.SigSpec(started_wire)

        # REGISTERS OF BOTH COPIES
        original_bits = {}
        mutant_cells = []
        for cell in list(module.cells_.values()):
            kind = cell.type.str()
            if kind.startswith("$mem"):
                ys.log_cmd_error(f"lockstep: {cell.name.str()} is a memory\n")
            if not cell.is_builtin_ff():
                continue
            if kind != "$dff":
                ys.log_cmd_error(f"lockstep: {cell.name.str()} is {kind}, not $dff\n")
            q = cell.getPort(ys.IdString("\\Q"))
            d = cell.getPort(ys.IdString("\\D"))
            if register_name(q.bits()[0], original_prefix) is not None:
                for q_bit, d_bit in zip(q.bits(), d.bits()):
                    key = (register_name(q_bit, original_prefix), q_bit.offset)
                    original_bits[key] = (q_bit, d_bit)
            elif register_name(q.bits()[0], mutant_prefix) is not None:
                mutant_cells.append(cell)
            elif q != started:
                ys.log_cmd_error(f"lockstep: {cell.name.str()} belongs to neither copy\n")

        # MUTANT ON THE ORIGINAL'S REGISTERS
        shared = 0
        kept = 0
        paired = set()
        names = set()
        for cell in mutant_cells:
            stem = "$lockstep$" + cell.name.str()[1:]
            q = cell.getPort(ys.IdString("\\Q"))
            d = cell.getPort(ys.IdString("\\D"))
            own_q = ys.SigSpec(module.addWire(ys.IdString(stem + "$q"), q.size()))
            cell.setPort(ys.IdString("\\Q"), own_q)
            mutant_next = ys.SigSpec()
            original_next = ys.SigSpec()
            register = register_name(q.bits()[0], mutant_prefix)
            for index, (q_bit, d_bit) in enumerate(zip(q.bits(), d.bits())):
                key = (register_name(q_bit, mutant_prefix), q_bit.offset)
                if key not in original_bits:
                    ys.log_cmd_error(f"lockstep: {key[0]}[{key[1]}] of the mutant is not a register of the original\n")
                paired.add(key)
                original_q, original_d = original_bits[key]
                if key[0] in own:
                    coupled = module.addWire(ys.IdString(f"{stem}$coupled{index}"), 1)
                    module.addMux(ys.IdString(f"{stem}$power_up{index}"), bit_signal(original_q),
                                  own_q.extract(index, 1), started, ys.SigSpec(coupled))
                    module.connect(bit_signal(q_bit), ys.SigSpec(coupled))
                    kept += 1
                else:
                    module.connect(bit_signal(q_bit), bit_signal(original_q))
                    mutant_next.append(bit_signal(d_bit))
                    original_next.append(bit_signal(original_d))
                    shared += 1
            if mutant_next.size() == 0:
                continue
            first = q.bits()[0]
            last = q.bits()[q.size() - 1]
            name = f"\\lockstep.{register}"
            if q.size() < first.wire.width:
                name += f"[{last.offset}:{first.offset}]" if q.size() > 1 else f"[{first.offset}]"
            if name in names:
                ys.log_cmd_error(f"lockstep: {name[1:]} is driven by two flip-flops\n")
            names.add(name)
            equal = module.addWire(ys.IdString(stem + "$equal"), 1)
            module.addEq(ys.IdString(stem + "$eq"), mutant_next, original_next, ys.SigSpec(equal))
            assertion = module.addAssert(ys.IdString(name), ys.SigSpec(equal), ys.SigSpec(ys.State.S1, 1))
            assertion.set_src_attribute("lockstep")

        # EVERY REGISTER PAIRED
        missing = [key for key in original_bits if key not in paired]
        if missing:
            ys.log_cmd_error(f"lockstep: {len(missing)} register bits of the original, the first "
                             f"{missing[0][0]}[{missing[0][1]}], have no register in the mutant\n")
        if own and kept == 0:
            ys.log_cmd_error("lockstep: no register named by -own was found\n")
        ys.log(f"lockstep: {shared} register bits shared, {kept} kept by the mutant\n")


PASS = Lockstep()
