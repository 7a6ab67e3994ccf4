#!/usr/bin/env python3
# Functional ECO patch from two netlists
#
# Compares the netlist synthesized from the changed RTL with the routed netlist that the ECO starts from, and
# writes the cells and connections that turn the second into the first, as Tcl data for the ECO stage.

import argparse
import fnmatch
import random
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

# Signatures are random simulations of this many patterns, every bit a pattern
WIDTH = 32768
MASK = (1 << WIDTH) - 1

# A net whose value is 1 in fewer patterns than this, or 0 in fewer, is never taken as equal to another net
# by its signature: rare decodes could match a wrong net, so their logic is copied down to balanced nets.
BALANCE = WIDTH // 64


def log(text):
    print(f"eco_patch: {text}", flush=True)


# Liberty functions of the standard cells

class Library:
    def __init__(self, path):
        self.cells = {}
        cell = None
        pin = None
        direction = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    self.cells[cell] = {"inputs": [], "outputs": {}, "sequential": False, "clock_gate": False}
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", line):
                    self.cells[cell]["sequential"] = True
                if re.match(r"\s*clock_gating_integrated_cell\b", line):
                    self.cells[cell]["clock_gate"] = True
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input":
                        self.cells[cell]["inputs"].append(pin)
                    elif direction == "output":
                        self.cells[cell]["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin and direction == "output":
                    self.cells[cell]["outputs"][pin] = match.group(1)

    def is_combinational(self, master):
        cell = self.cells.get(master)
        return cell is not None and not cell["sequential"] and \
            all(function is not None and "I" not in function for function in cell["outputs"].values())


# Liberty boolean expressions, evaluated on signatures
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!&|^*+']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Flat gate-level netlists

def plain(name):
    return name.strip()


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = []
        self.outputs = []
        self.aliases = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            if not statement.strip():
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout", "wire"):
                match = DECLARATION.match(statement)
                names = [plain(name) for name in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    if words[0] == "input":
                        self.inputs += bits
                    elif words[0] == "output":
                        self.outputs += bits
                continue
            if words[0] == "assign":
                match = ASSIGN.match(statement)
                if not match:
                    raise ValueError(f"unparsed assign: {statement.strip()[:80]}")
                self.aliases.append((plain(match.group(1)), plain(match.group(2))))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"unparsed statement: {statement.strip()[:80]}")
            master, name, pins_text = match.group(1), plain(match.group(2)), match.group(3)
            pins = {pin: plain(net) for pin, net in PIN.findall(pins_text) if net}
            self.cells[name] = (master, pins)
            outputs = library.cells[master]["outputs"] if master in library.cells else None
            for pin, net in pins.items():
                is_output = pin in outputs if outputs is not None else pin in MACRO_OUTPUTS.get(master, ())
                if is_output:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in self.aliases:
            self.loads.setdefault(source, []).append(("port", target))


MACRO_OUTPUTS = {}


def macro_outputs(lef_paths):
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    MACRO_OUTPUTS.setdefault(macro, set()).add(pin)


# Signatures: random values on every leaf (register outputs, inputs, macro outputs, clock gates), keyed by
# name so that both netlists see the same values, and the functions of the combinational cells in between
class Simulation:
    def __init__(self, netlist, constants, seed, zero_leaves=()):
        self.netlist = netlist
        self.values = {}
        self.constants = constants
        self.seed = seed
        self.functions = {}
        self.zero_leaves = set(zero_leaves)

    def leaf(self, key):
        if key.rsplit(":", 1)[0] in self.zero_leaves:
            return 0
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(WIDTH)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.constants:
                self.values[current] = self.constants[current]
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
            driver = self.netlist.drivers.get(current)
            if driver is None:
                alias = self.netlist.alias_source.get(current)
                if alias is not None:
                    if alias in self.values:
                        self.values[current] = self.values[alias]
                        stack.pop()
                    else:
                        stack.append(alias)
                    continue
                self.values[current] = self.leaf(f"port:{current}")
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.cells[name]
            if not self.netlist.library.is_combinational(master):
                value = self.leaf(f"{register_key(name)}:Q")
                if pin in ("Q_N", "QN"):
                    value = ~value & MASK
                elif pin not in ("Q",):
                    value = self.leaf(f"{register_key(name)}:{pin}")
                self.values[current] = value
                stack.pop()
                continue
            cell = self.netlist.library.cells[master]
            missing = [pins[input_pin] for input_pin in cell["inputs"]
                       if input_pin in pins and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: self.values[pins[input_pin]] if input_pin in pins else 0 for input_pin in cell["inputs"]}
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = parse_function(cell["outputs"][pin])
            self.values[current] = evaluate(self.functions[key], values)
            stack.pop()
        return self.values[net]


def balanced(value):
    ones = bin(value).count("1")
    return BALANCE <= ones <= WIDTH - BALANCE


def db_name(name):
    # Escaped Verilog names keep their brackets in the database only behind a backslash
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise ValueError(f"name unfit for a Tcl word: {text}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--start", required=True, help="routed netlist of the start database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", default=[], help="macro LEFs, for their output pins")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held constant")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="outputs that layout added or rewired")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    macro_outputs(arguments.lef)
    log("reading the netlists")
    changed = Netlist(arguments.changed, library)
    start = Netlist(arguments.start, library)
    for netlist in (changed, start):
        netlist.alias_source = {target: source for target, source in netlist.aliases}
        unknown = {master for master, _ in netlist.cells.values()
                   if master not in library.cells and master not in MACRO_OUTPUTS}
        if unknown:
            raise SystemExit(f"eco_patch: cells without a view: {sorted(unknown)}")
    constants = {}
    for item in arguments.hold:
        name, value = item.split("=")
        constants[name] = MASK if value == "1" else 0
    log(f"changed netlist {len(changed.cells)} cells, start netlist {len(start.cells)} cells")

    changed_sim = Simulation(changed, constants, 1)
    start_sim = Simulation(start, constants, 1)

    # Nets of the start netlist by signature, the logic's own nets ahead of buffers and delay cells
    def rank(net):
        driver = start.drivers.get(net)
        if driver is None:
            return 0
        master = start.cells[driver[0]][0]
        if re.match(r"sg13g2_(dlygate|buf|inv)", master):
            return 2
        return 1

    log("simulating the start netlist")
    by_signature = {}
    for net in list(start.drivers) + start.inputs:
        driver = start.drivers.get(net)
        if driver and start.cells[driver[0]][0].startswith("sg13g2_dlygate"):
            continue
        value = start_sim.value(net)
        by_signature.setdefault(value, []).append(net)
    for value in by_signature:
        by_signature[value].sort(key=lambda net: (rank(net), net))

    # Registers, macros and outputs of the changed netlist that the start netlist lacks or computes otherwise
    # Clock gates belong to the tree, which copies them by region, and are not compared
    def sequential(netlist, name):
        master = netlist.cells[name][0]
        if master in library.cells and library.cells[master]["clock_gate"]:
            return False
        return master in MACRO_OUTPUTS or not library.is_combinational(master)

    start_registers = {register_key(name): name for name in start.cells if sequential(start, name)}
    changed_registers = {register_key(name): name for name in changed.cells if sequential(changed, name)}
    new_registers = sorted(key for key in changed_registers if key not in start_registers)
    lost_registers = sorted(key for key in start_registers if key not in changed_registers)
    if lost_registers:
        raise SystemExit(f"eco_patch: registers of the start netlist gone from the changed one: {lost_registers[:10]}")

    # Nets that the new registers reach through logic: their function is new even where a random simulation
    # misses the difference, so every register pin on them changes and none of them is cut to a start net.
    tainted = set()
    pending = []
    for key in new_registers:
        name = changed_registers[key]
        master, pins = changed.cells[name]
        pending += [net for pin, net in pins.items() if pin in library.cells[master]["outputs"]]
    while pending:
        net = pending.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for load, pin in changed.loads.get(net, []):
            if load == "port":
                continue
            master, pins = changed.cells[load]
            if library.is_combinational(master):
                pending += [pins[output] for output in library.cells[master]["outputs"] if output in pins]

    log("comparing the endpoints")
    endpoints = []
    for key, name in sorted(changed_registers.items()):
        if key in new_registers:
            continue
        master, pins = changed.cells[name]
        start_name = start_registers[key]
        start_pins = start.cells[start_name][1]
        for pin, net in pins.items():
            if pin in library.cells.get(master, {}).get("outputs", {}) or pin in MACRO_OUTPUTS.get(master, ()):
                continue
            if pin in ("CLK", "GATE", "CLK_N") or pin.endswith("_CLK"):
                continue
            start_net = start_pins.get(pin)
            if start_net is None:
                raise SystemExit(f"eco_patch: {start_name} has no pin {pin}")
            if net in tainted or changed_sim.value(net) != start_sim.value(start_net):
                endpoints.append((key, name, pin, net))
    for port in changed.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
            continue
        if port in tainted or changed_sim.value(port) != start_sim.value(port):
            raise SystemExit(f"eco_patch: output {port} changed, which this script does not patch")
    log(f"{len(new_registers)} new registers, {len(endpoints)} changed register pins")

    # Copy the cones of the changed pins and of the new registers, down to nets that the start netlist has
    gates = {}
    nets_made = set()
    cut_nets = {}

    def realize(net):
        if net in cut_nets:
            return cut_nets[net]
        value = changed_sim.value(net)
        driver = changed.drivers.get(net)
        new_register = driver is not None and register_key(driver[0]) in new_registers
        if not new_register and net not in tainted:
            candidates = by_signature.get(value)
            if candidates and (balanced(value) or value in (0, MASK) or rank(candidates[0]) == 0):
                if value in (0, MASK):
                    ties = [candidate for candidate in candidates
                            if candidate in start.drivers and start.cells[start.drivers[candidate][0]][0].startswith("sg13g2_tie")]
                    if ties:
                        cut_nets[net] = ("start", ties[0])
                        return cut_nets[net]
                else:
                    cut_nets[net] = ("start", candidates[0])
                    return cut_nets[net]
        if driver is None:
            raise SystemExit(f"eco_patch: net {net} has no driver and no equal in the start netlist")
        name, pin = driver
        master, pins = changed.cells[name]
        cut_nets[net] = ("new", net)
        nets_made.add(net)
        if new_register:
            return cut_nets[net]
        if not library.is_combinational(master):
            raise SystemExit(f"eco_patch: {net} comes from {name} ({master}), which the start netlist lacks")
        if name not in gates:
            gates[name] = None
            connections = {}
            for input_pin in library.cells[master]["inputs"]:
                if input_pin in pins:
                    connections[input_pin] = realize(pins[input_pin])
            for output_pin in library.cells[master]["outputs"]:
                if output_pin in pins:
                    connections[output_pin] = ("new", pins[output_pin])
                    nets_made.add(pins[output_pin])
                    cut_nets[pins[output_pin]] = ("new", pins[output_pin])
            gates[name] = (master, connections)
        return cut_nets[net]

    flops = {}
    clock_siblings = {}
    for key in new_registers:
        name = changed_registers[key]
        master, pins = changed.cells[name]
        if master in MACRO_OUTPUTS:
            raise SystemExit(f"eco_patch: new macro {name}")
        connections = {}
        for pin, net in pins.items():
            if pin in library.cells[master]["outputs"]:
                connections[pin] = ("new", net)
                nets_made.add(net)
                cut_nets[net] = ("new", net)
            elif pin == "CLK":
                # The clock comes from the tree, beside a register that the changed netlist clocks from the same net
                siblings = sorted(register_key(load) for load, load_pin in changed.loads.get(net, [])
                                  if load_pin == "CLK" and register_key(load) in start_registers)
                if not siblings:
                    raise SystemExit(f"eco_patch: no register of the start netlist shares the clock of {name}")
                clock_siblings[name] = [start_registers[sibling] for sibling in siblings]
        flops[name] = (master, connections, pins)
    for name, (master, connections, pins) in flops.items():
        for pin, net in pins.items():
            if pin not in library.cells[master]["outputs"] and pin != "CLK":
                connections[pin] = realize(net)

    # Where a changed net's value with the new registers at 0 is a net of the start netlist, that start net takes
    # the change: its loads move to a copy of the changed net, and the logic behind them is kept. The search runs
    # from the new registers forward, so the changes are made as near them as possible.
    changed_zero = Simulation(changed, constants, 1, zero_leaves=new_registers)
    substitutions = {}
    claimed = {}
    frontier = []
    for key in new_registers:
        master, pins = changed.cells[changed_registers[key]]
        frontier += [net for pin, net in pins.items() if pin in library.cells[master]["outputs"]]
    visited = set()
    while frontier:
        net = frontier.pop()
        if net in visited:
            continue
        visited.add(net)
        for load, pin in changed.loads.get(net, []):
            if load == "port" or not library.is_combinational(changed.cells[load][0]):
                continue
            master, pins = changed.cells[load]
            for output in library.cells[master]["outputs"]:
                if output not in pins or pins[output] in visited or pins[output] in substitutions:
                    continue
                result = pins[output]
                old_value = changed_zero.value(result)
                found = False
                if balanced(old_value) and old_value != changed_sim.value(result):
                    # A start net goes to the first changed net that claims it. A copy of that net, which synthesis
                    # makes for fanout, finds the start net already carrying its value and needs nothing more.
                    new_value = changed_sim.value(result)
                    same_all = [candidate for candidate in by_signature.get(old_value, []) if rank(candidate) == 1]
                    opposite_all = [candidate for candidate in by_signature.get(~old_value & MASK, []) if rank(candidate) == 1]
                    same = [candidate for candidate in same_all if candidate not in claimed]
                    opposite = [candidate for candidate in opposite_all if candidate not in claimed]
                    copies = [candidate for candidate in same_all if claimed.get(candidate) == new_value] + \
                             [candidate for candidate in opposite_all if claimed.get(candidate) == ~new_value & MASK]
                    if same or opposite:
                        substitutions[result] = (same, opposite)
                        claimed.update({candidate: new_value for candidate in same})
                        claimed.update({candidate: ~new_value & MASK for candidate in opposite})
                        found = True
                    elif copies:
                        found = True
                if not found:
                    frontier.append(result)
    log(f"{len(substitutions)} start nets take the change")

    # A start net of the opposite value takes the change through a new inverter
    def substitute(net, inverted):
        if not inverted:
            return realize(net)
        name = "inverse" + db_name(net)
        gate = "inverter" + db_name(net)
        if gate not in gates:
            nets_made.add(name)
            cut_nets[name] = ("new", name)
            gates[gate] = ("sg13g2_inv_1", {"A": realize(net), "Y": ("new", name)})
        return ("new", name)

    # The start netlist with the substitutions, the new registers and the copied cones, simulated again
    def patched(reconnect_list):
        netlist = Netlist.__new__(Netlist)
        netlist.library = library
        netlist.cells = dict(start.cells)
        netlist.inputs = start.inputs
        netlist.outputs = start.outputs
        netlist.aliases = start.aliases
        netlist.alias_source = start.alias_source

        def local(reference):
            kind, net = reference
            return net if kind == "start" else "eco:" + net

        moved = {}
        for new, (same, opposite) in substitutions.items():
            moved.update({old: local(substitute(new, False)) for old in same})
            moved.update({old: local(substitute(new, True)) for old in opposite})
        for name, (master, pins) in start.cells.items():
            if any(net in moved for net in pins.values()):
                outputs = library.cells[master]["outputs"] if master in library.cells else MACRO_OUTPUTS.get(master, ())
                netlist.cells[name] = (master, {pin: moved.get(net, net) if pin not in outputs else net
                                                for pin, net in pins.items()})
        for name, pin, reference in reconnect_list:
            master, pins = netlist.cells[name]
            netlist.cells[name] = (master, dict(pins, **{pin: local(reference)}))
        for name, (master, connections) in gates.items():
            netlist.cells["eco:" + name] = (master, {pin: local(reference) for pin, reference in connections.items()})
        for name, (master, connections, pins) in flops.items():
            netlist.cells[name] = (master, {pin: local(reference) for pin, reference in connections.items()})
        netlist.drivers = {}
        netlist.loads = {}
        for name, (master, pins) in netlist.cells.items():
            outputs = library.cells[master]["outputs"] if master in library.cells else MACRO_OUTPUTS.get(master, ())
            for pin, net in pins.items():
                if pin in outputs:
                    netlist.drivers[net] = (name, pin)
                else:
                    netlist.loads.setdefault(net, []).append((name, pin))
        return Simulation(netlist, constants, 1)

    def mismatches(simulation):
        wrong = []
        for key, name in sorted(changed_registers.items()):
            master, pins = changed.cells[name]
            target = name if key in new_registers else start_registers[key]
            target_pins = simulation.netlist.cells[target][1]
            for pin, net in pins.items():
                if pin in library.cells.get(master, {}).get("outputs", {}) or pin in MACRO_OUTPUTS.get(master, ()):
                    continue
                if pin in ("CLK", "GATE", "CLK_N") or pin.endswith("_CLK"):
                    continue
                if simulation.value(target_pins[pin]) != changed_sim.value(net):
                    wrong.append((key, name, pin, net))
        return wrong

    log("simulating the start netlist with the substitutions")
    remaining = mismatches(patched([]))
    reconnect = []
    for key, name, pin, net in remaining:
        if key in new_registers:
            raise SystemExit(f"eco_patch: new register {name} pin {pin} differs after patching")
        reconnect.append((start_registers[key], pin, realize(net)))
    log(f"{len(remaining)} register pins still differ and take copied cones")
    still = mismatches(patched(reconnect))
    if still:
        raise SystemExit(f"eco_patch: {len(still)} register pins differ from the changed netlist after patching, "
                         f"such as {still[0][1]} {still[0][2]}")
    log("every register pin of the patched start netlist matches the changed netlist in simulation")

    # Loads of the new registers' outputs inside the copied cones are already in; outside them the changed
    # netlist reads a new register only through a changed pin, which the cones cover.
    def net_text(reference):
        kind, net = reference
        return db_name(net) if kind == "start" else "eco_" + db_name(net)

    # A cell may not share its name with a net in a netlist
    cell_names = {"eco_" + db_name(name) for name in gates}
    net_names = {net_text(("new", net)) for net in nets_made}
    if cell_names & net_names:
        raise SystemExit(f"eco_patch: names used for both a cell and a net: {sorted(cell_names & net_names)[:5]}")

    with open(arguments.out, "w") as out:
        out.write("# Generated by flow/eco_patch.py from the changed RTL's netlist and the start netlist; do not edit\n")
        out.write("set eco_new_nets {\n")
        for net in sorted(nets_made):
            out.write(f"    {tcl_word(net_text(('new', net)))}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name, (master, connections, pins) in sorted(flops.items()):
            pairs = " ".join(f"{pin} {tcl_word(net_text(reference))}" for pin, reference in sorted(connections.items()))
            siblings = " ".join(tcl_word(db_name(sibling)) for sibling in clock_siblings[name])
            out.write(f"    {{{tcl_word(db_name(name))} {master} {{{pairs}}} {{{siblings}}}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name, (master, connections) in sorted(gates.items()):
            pairs = " ".join(f"{pin} {tcl_word(net_text(reference))}" for pin, reference in sorted(connections.items()))
            out.write(f"    {{{tcl_word('eco_' + db_name(name))} {master} {{{pairs}}}}}\n")
        out.write("}\n")
        out.write("set eco_substitutions {\n")
        for new, (same, opposite) in sorted(substitutions.items()):
            for old, inverted in [(old, False) for old in same] + [(old, True) for old in opposite]:
                out.write(f"    {{{tcl_word(db_name(old))} {tcl_word(net_text(substitute(new, inverted)))}}}\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for name, pin, reference in reconnect:
            out.write(f"    {{{tcl_word(db_name(name))} {pin} {tcl_word(net_text(reference))}}}\n")
        out.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"changed netlist cells {len(changed.cells)}\n")
        report.write(f"start netlist cells {len(start.cells)}\n")
        report.write(f"new registers {len(flops)}\n")
        report.write(f"copied gates {len(gates)}\n")
        report.write(f"changed register pins {len(endpoints)}\n")
        report.write(f"start nets that take the change {len(substitutions)}\n")
        report.write(f"register pins moved to copied cones {len(reconnect)}\n")
        report.write(f"nets made {len(nets_made)}\n")
        report.write(f"tainted nets {len(tainted)}\n")
        report.write(f"start nets cut {sum(1 for kind, _ in cut_nets.values() if kind == 'start')}\n")
        for name in sorted(flops):
            report.write(f"register {name}\n")
        for name, (master, _) in sorted(gates.items()):
            report.write(f"gate {name} {master}\n")
        for new, (same, opposite) in sorted(substitutions.items()):
            for old, inverted in [(old, False) for old in same] + [(old, True) for old in opposite]:
                report.write(f"substitution {old} {net_text(substitute(new, inverted))}\n")
        for name, pin, reference in reconnect:
            report.write(f"pin {name}/{pin} {net_text(reference)}\n")
    log(f"{len(flops)} registers, {len(gates)} gates and {len(reconnect)} changed pins written to {arguments.out}")


if __name__ == "__main__":
    main()
