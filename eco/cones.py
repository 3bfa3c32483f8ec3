#!/usr/bin/env python3
# =============================================================================
# cones.py  Register cones of two netlists compared by simulation
# =============================================================================
"""Compare register next-state functions of two gate-level netlists.

Both netlists are simulated on the same random words, with every register
state, input port and unread net as a free input keyed by name (scan_en and
test_mode held low). A register's next state is the word on its D pin.

  cones.py diff  --old 7_eco.v --new 1_synth.v --lib DIR --out DIR
      lists the registers whose next state differs or that only the new
      netlist has, and for each function of the patch recipe the nets of the
      old netlist that carry it (either polarity), as a Tcl file for the ECO

  cones.py check --old 1_synth.v --new eco.v --lib DIR --map SPARE=REG ...
      fails unless every register of the old netlist has the same next state
      in the new one; --map names the spare flip-flop that holds a register
"""

import argparse
import glob
import os
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
HELD_LOW = ("scan_en", "test_mode")

# ---------------------------------------------------------------- Liberty ---


def read_liberty(directory):
    """Output functions of the combinational cells and the sequential cell names."""
    functions = {}
    sequential = set()
    for path in sorted(glob.glob(os.path.join(directory, "*_TT_*.lib"))):
        text = open(path).read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            if re.search(r"\b(ff|latch|statetable)\s*\(", block) or "clock_gating_integrated_cell" in block:
                sequential.add(name)
                continue
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
                body = pin.group(2)
                if re.search(r"direction\s*:\s*output", body):
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", body)
                    if function:
                        outputs[pin.group(1)] = function.group(1)
            if outputs:
                functions[name] = outputs
    if not functions:
        sys.exit(f"cones: no Liberty cells read from {directory}")
    return functions, sequential


def compile_function(text):
    """A Liberty function as a Python expression on the word dictionary v."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    return compile(expression, text, "eval")


# ---------------------------------------------------------------- netlist ---


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name).strip()


def register_name(instance):
    """The RTL register a flip-flop instance holds: synthesis suffix removed."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def read_netlist(path):
    """Instances (cell, name, {pin: net}), assigns (left, right) and bus widths."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    widths = {}
    inputs = set()
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            for name in declaration.group(5).split(","):
                name = clean(name)
                if declaration.group(2):
                    widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if declaration.group(1) == "input":
                    inputs.add(name)
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((left.strip(), right.strip()))
            continue
        instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            sys.exit(f"cones: unparsed statement in {path}: {statement[:120]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)", instance.group(3)):
            if pin.group(2):
                pins[pin.group(1)] = clean(pin.group(2))
        instances.append((instance.group(1), clean(instance.group(2)), pins))
    return instances, assigns, widths, inputs


def bits(expression, widths):
    """Bit names of a net expression: name, name[i], {a, b}, constants."""
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in split_concat(expression[1:-1]):
            result.extend(bits(part, widths))
        return result
    constant = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expression)
    if constant:
        count = int(constant.group(1))
        value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
        return [f"1'b{(value >> index) & 1}" for index in reversed(range(count))]
    name = clean(expression)
    ranged = re.match(r"(.*)\[(\d+):(\d+)\]$", name)
    if ranged:
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{ranged.group(1)}[{index}]" for index in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def split_concat(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    parts.append(current)
    return parts


# ------------------------------------------------------------- simulation ---


class Design:
    def __init__(self, path, functions, sequential, seed_words):
        self.path = path
        instances, assigns, widths, inputs = read_netlist(path)
        self.registers = {}       # register name -> (instance, cell, pins)
        self.drivers = {}         # net -> (kind, data)
        self.readers = {}         # net -> [(instance, pin)]
        self.cells = {}           # instance -> (cell, pins)
        for cell, name, pins in instances:
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                self.readers.setdefault(net, []).append((name, pin))
            if cell.startswith(("TIELO", "TIEHI")):
                for net in pins.values():
                    self.drivers[net] = ("const", 0 if cell.startswith("TIELO") else MASK)
            elif cell in functions:
                for pin, function in functions[cell].items():
                    if pin in pins:
                        inputs_of = {p: n for p, n in pins.items() if p not in functions[cell]}
                        self.drivers[pins[pin]] = ("gate", (compile_function(function), inputs_of, name))
            elif re.match(r"(DFF|SDF)", cell):
                self.registers[register_name(name)] = (name, cell, pins)
                for pin in ("QN", "Q"):
                    if pin in pins:
                        self.drivers[pins[pin]] = ("state", (register_name(name), pin == "QN"))
        # Registers that synthesis left unnamed, by their order
        unnamed = sorted((r for r in self.registers if re.match(r"_\d+_$", r)), key=lambda r: int(r[1:-1]))
        for index, register in enumerate(unnamed):
            instance, cell, pins = self.registers.pop(register)
            self.registers[f"unnamed_register_{index}"] = (instance, cell, pins)
            for pin in ("QN", "Q"):
                if pin in pins:
                    self.drivers[pins[pin]] = ("state", (f"unnamed_register_{index}", pin == "QN"))
        for left, right in assigns:
            for target, source in zip(bits(left, widths), bits(right, widths)):
                self.drivers[target] = ("alias", source)
        self.seed_words = seed_words
        self.values = {}

    def free(self, key):
        if key not in self.seed_words:
            self.seed_words[key] = free_word(key, self.seed_words)
        return self.seed_words[key]

    def state(self, register):
        return self.free("state:" + register)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                port = current.split("[")[0]
                self.values[current] = 0 if port in HELD_LOW else self.free("net:" + current)
                stack.pop()
                continue
            kind, data = driver
            if kind == "const":
                self.values[current] = data
            elif kind == "state":
                register, inverted = data
                word = self.state(register)
                self.values[current] = (~word & MASK) if inverted else word
            elif kind == "alias":
                if data not in self.values:
                    stack.append(data)
                    continue
                self.values[current] = self.values[data]
            else:
                code, pins, _ = data
                missing = [n for n in pins.values() if n not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                words = {p: self.values[n] for p, n in pins.items()}
                self.values[current] = eval(code, {}, {"v": words}) & MASK
            stack.pop()
        return self.values[net]

    def next_state(self, register):
        instance, cell, pins = self.registers[register]
        return self.value(pins["D"]) if "D" in pins else None

    def cone(self, net, limit=100000):
        """Nets in the fan-in of net, up to register outputs and ports."""
        seen, stack = set(), [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver and driver[0] == "gate":
                stack.extend(driver[1][1].values())
            elif driver and driver[0] == "alias":
                stack.append(driver[1])
        return seen


# Each block of 64 patterns gives every free input its own bias of 1/16, 1/2
# or 15/16, so that wide decodes (an address compare, a write strobe) are
# true in a fair share of the patterns
BLOCK = 64
BLOCK_MASKS = [((1 << BLOCK) - 1) << (BLOCK * index) for index in range(WIDTH // BLOCK)]


# The APB inputs and handshake registers lean towards an access to the
# register space, so that the write and read strobes of each word are true
# in about one pattern in a hundred, not one in thirty thousand
APB_ACTIVE = ("net:apb_psel", "net:apb_penable", "net:apb_pwrite", "state:apb_pready")
APB_IDLE = ("state:apb_pslverr", "state:u_apb_regs.readback_state[0]", "state:u_apb_regs.readback_state[1]")


def free_word(key, words):
    if key in APB_ACTIVE:
        return random.getrandbits(WIDTH) | random.getrandbits(WIDTH)
    if key in APB_IDLE:
        return random.getrandbits(WIDTH) & random.getrandbits(WIDTH)
    address = re.match(r"net:apb_paddr\[(\d+)\]$", key)
    if address and int(address.group(1)) >= 5:
        if "register_space" not in words:
            words["register_space"] = random.getrandbits(WIDTH)
        return random.getrandbits(WIDTH) & ~words["register_space"] & MASK
    return biased_word()


def biased_word():
    uniform = random.getrandbits(WIDTH)
    low = uniform & random.getrandbits(WIDTH) & random.getrandbits(WIDTH) & random.getrandbits(WIDTH)
    high = uniform | random.getrandbits(WIDTH) | random.getrandbits(WIDTH) | random.getrandbits(WIDTH)
    word = 0
    for mask in BLOCK_MASKS:
        word |= (uniform, low, high)[random.randrange(3)] & mask
    return word


# -------------------------------------------------------------- the recipe ---

# Functions that the ECO takes from the old netlist, in terms of RTL registers
# (their states) and ports. s(name) is a register, p(name) an input port.
RECIPE = {
    "apb_reset":           "s('u_rst_sync_apb.second_stage')",
    "core_reset_apb":      "s('u_apb_regs.core_reset_apb')",
    "write_bit4":          "p('apb_pwdata[4]')",
    "write_status":        "write_access & word(5)",
    "write_irq_enable":    "write_access & word(6)",
    "status_word":         "word(5)",
    "irq_enable_word":     "word(6)",
    "start_register":      "transfer_start & register_space",
}


def recipe_words(design):
    s = design.state
    p = lambda name: design.value(name)
    paddr = [p(f"apb_paddr[{i}]") for i in range(12)]
    register_space = MASK
    for index in range(5, 12):
        register_space &= ~paddr[index]
    register_space &= MASK

    def word(number):
        result = MASK
        for offset, index in enumerate(range(2, 5)):
            bit = paddr[index] if (number >> offset) & 1 else (~paddr[index] & MASK)
            result &= bit
        return result

    response_ready = s("apb_pready")
    response_error = s("apb_pslverr")
    readback_state = [s("u_apb_regs.readback_state[0]"), s("u_apb_regs.readback_state[1]")]
    readback_idle = ~(readback_state[0] | readback_state[1]) & MASK
    transfer_start = p("apb_psel") & ~response_ready & readback_idle & MASK
    transfer_end = p("apb_psel") & p("apb_penable") & response_ready
    write_access = transfer_end & p("apb_pwrite") & ~response_error & register_space & MASK
    names = {"s": s, "p": p, "word": word, "register_space": register_space,
             "transfer_start": transfer_start, "write_access": write_access}
    return {key: eval(expression, {}, names) & MASK for key, expression in RECIPE.items()}


# ------------------------------------------------------------------ modes ---


def run_diff(arguments, functions, sequential):
    words = {}
    random.seed(1)
    old = Design(arguments.old, functions, sequential, words)
    new = Design(arguments.new, functions, sequential, words)
    os.makedirs(arguments.out, exist_ok=True)
    report = open(os.path.join(arguments.out, "cones.txt"), "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    say(f"old netlist {arguments.old}: {len(old.registers)} registers")
    say(f"new netlist {arguments.new}: {len(new.registers)} registers")
    changed, added, removed = [], [], []
    for register in sorted(new.registers):
        if register not in old.registers:
            added.append(register)
        elif old.next_state(register) != new.next_state(register):
            changed.append(register)
    removed = sorted(set(old.registers) - set(new.registers))
    # Spares are not in the RTL
    removed = [r for r in removed if not r.startswith("spare_")]
    for register in added:
        say(f"added    {register}")
    for register in changed:
        say(f"changed  {register}")
    for register in removed:
        say(f"removed  {register}")

    # Nets of the old netlist by simulated word, both polarities
    old_nets = {}
    for net in list(old.drivers):
        word = old.value(net)
        old_nets.setdefault(word, []).append((net, 0))
        old_nets.setdefault(~word & MASK, []).append((net, 1))

    # Cone nets of the new registers that the old netlist already carries
    for register in added + changed:
        cone = new.cone(new.registers[register][2]["D"])
        gates = [n for n in cone if new.drivers.get(n, ("",))[0] == "gate"]
        found = [n for n in gates if new.value(n) in old_nets]
        say(f"cone     {register}: {len(gates)} gate outputs, {len(found)} carried by the old netlist, "
            f"{len(gates) - len(found)} new")

    # Recipe functions, also looked for in the new netlist as a cross-check
    tcl = open(os.path.join(arguments.out, "cones.tcl"), "w")
    tcl.write("# Generated by eco/cones.py from the two netlists below, do not edit\n")
    tcl.write(f"# old {arguments.old}\n# new {arguments.new}\n")
    missing = 0
    old_words = recipe_words(old)
    new_words = recipe_words(new)
    for key, word in old_words.items():
        if word != new_words[key]:
            say(f"FAIL recipe {key}: the two netlists disagree on its inputs")
            missing += 1
            continue
        candidates = [c for c in old_nets.get(word, []) if not c[0].startswith("spare_")]
        say(f"recipe   {key:20s} {len(candidates)} nets: " +
            " ".join(f"{'~' if inverted else ''}{net}" for net, inverted in candidates[:6]))
        if not candidates:
            missing += 1
        tcl.write(f"set eco_candidates({key}) {{" +
                  " ".join(f"{{{{{net}}} {inverted}}}" for net, inverted in candidates) + "}\n")
    tcl.write("set eco_changed {" + " ".join(f"{{{r}}}" for r in changed) + "}\n")
    tcl.write("set eco_added {" + " ".join(f"{{{r}}}" for r in added) + "}\n")
    tcl.close()
    if missing:
        say(f"FAIL {missing} recipe functions have no net in {arguments.old}")
        return 1
    say("PASS every recipe function has a net in the old netlist")
    return 0


def run_check(arguments, functions, sequential):
    words = {}
    random.seed(2)
    reference = Design(arguments.old, functions, sequential, words)
    mapping = {}
    for item in arguments.map:
        spare, register = item.split("=", 1)
        mapping[spare] = register
    # A spare flip-flop's state is the register it holds
    for spare, register in mapping.items():
        words["state:" + spare] = reference.state(register)
    design = Design(arguments.new, functions, sequential, words)
    held = {mapping.get(r, r): r for r in design.registers}
    failures = 0
    checked = 0
    for register in sorted(reference.registers):
        if register not in held:
            print(f"FAIL {register}: no register of {arguments.new} holds it")
            failures += 1
            continue
        checked += 1
        if reference.next_state(register) != design.next_state(held[register]):
            print(f"FAIL {register}: next state differs")
            failures += 1
    outputs = [n for n in reference.drivers if n in ("irq",) or n.startswith("apb_pr")]
    for net in outputs:
        if reference.value(net) != design.value(net):
            print(f"FAIL output {net} differs")
            failures += 1
    print(f"{'FAIL' if failures else 'PASS'} cones check: {checked} registers compared on "
          f"{WIDTH} random states, {failures} differences")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("diff", "check"))
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", default=".")
    parser.add_argument("--map", nargs="*", default=[])
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    functions, sequential = read_liberty(arguments.lib)
    if arguments.mode == "diff":
        return run_diff(arguments, functions, sequential)
    return run_check(arguments, functions, sequential)


if __name__ == "__main__":
    sys.exit(main())
