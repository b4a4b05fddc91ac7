#!/usr/bin/env python3
# ==============================================================================
#  eco_cones.py    Changed cones of a functional ECO
# ==============================================================================
"""Finds the registers whose next state differs between two synthesized
netlists, and writes the gates of their new cones that the routed netlist
lacks, as a Tcl description for the ECO stage.

Every net of both netlists gets a signature by bit-parallel simulation from
random values on the register outputs, macro outputs and input ports, which
are keyed by name, so that equal names draw equal values. A register of the
patched netlist whose inputs carry signatures that the released netlist does
not give its register of that name is changed. Its cone is copied back from
the patched netlist as far as a net whose signature a net of the routed
netlist also has, and that net is taken. The copy is
proved later against the patched netlist, so a signature that matches by
chance makes that proof fail and is never taken silently.
"""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

SIGNATURE_BITS = 8192
MASK = (1 << SIGNATURE_BITS) - 1

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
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
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_liberty_functions(path):
    """Output functions of combinational cells, and the names of the rest."""
    functions = {}
    sequential = set()
    cell = None
    pin = None
    depth = 0
    cell_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text)
            if match:
                cell = match.group(1)
                cell_depth = depth
                functions[cell] = {}
            if cell:
                if re.match(r'(ff|latch|statetable|clock_gating_integrated_cell)\b', text):
                    sequential.add(cell)
                match = re.match(r'pin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and pin:
                    functions[cell][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if cell and depth <= cell_depth:
                cell = None
                pin = None
    return functions, sequential


def compile_function(text):
    """A Liberty function as a Python expression on masked integers."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if expression.strip() in ("0", "1"):
        return expression.strip(), []
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    return expression, names


# ------------------------------------------------------------------------------
#  Netlists
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bh][0-9a-fA-F]+|\d+|\[[^\]]*\]|\S")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.connections = {}
        self.inputs = set()
        self.outputs = set()
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] == "module":
                continue
            if tokens[0] in ("input", "output", "inout"):
                self.declare(tokens)
                continue
            if tokens[0] in ("wire", "endmodule", "assign"):
                if tokens[0] == "assign":
                    raise SystemExit(f"{path}: assign statements are not expected")
                continue
            self.instance(tokens)

    def declare(self, tokens):
        target = self.inputs if tokens[0] == "input" else self.outputs
        width = None
        names = []
        for token in tokens[1:]:
            if token.startswith("["):
                high, low = (int(value) for value in token[1:-1].split(":"))
                width = (high, low)
            elif token != ",":
                names.append(token.lstrip("\\"))
        for name in names:
            if width:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add(f"{name}[{bit}]")
            else:
                target.add(name)

    def instance(self, tokens):
        if tokens[0] == "endmodule":
            return
        cell = tokens[0]
        name = tokens[1].lstrip("\\")
        pins = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens):
                pin = tokens[index + 1]
                depth = 0
                net = []
                index += 2
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    net.append(token)
                    index += 1
                if net and net[0] == "{":
                    bits = split_concatenation(net)
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                else:
                    pins[pin] = net_name(net)
            index += 1
        self.cells[name] = cell
        self.connections[name] = pins


def net_name(tokens):
    if not tokens:
        return None
    if len(tokens) == 1:
        return tokens[0].lstrip("\\")
    if len(tokens) == 2 and tokens[1].startswith("["):
        return tokens[0].lstrip("\\") + tokens[1]
    raise SystemExit(f"unexpected net expression {' '.join(tokens)}")


def split_concatenation(tokens):
    if tokens[-1] != "}":
        raise SystemExit(f"unexpected net expression {' '.join(tokens)}")
    bits = []
    current = []
    for token in tokens[1:-1] + [","]:
        if token == ",":
            bits.append(net_name(current))
            current = []
        else:
            current.append(token)
    return bits


def register_key(name):
    """A register's name without the suffix that synthesis gives its type."""
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)


# ------------------------------------------------------------------------------
#  Signatures
# ------------------------------------------------------------------------------


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(SIGNATURE_BITS)


class Design:
    def __init__(self, netlist, directions, functions, sequential):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.sequential = sequential
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in netlist.connections.items():
            cell = netlist.cells[name]
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = directions.get(cell, {}).get(pin)
                if direction is None:
                    raise SystemExit(f"{netlist.path}: no direction for {cell}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.compiled = {}
        self.signatures = {}

    def is_leaf_cell(self, name):
        cell = self.netlist.cells[name]
        return cell in self.sequential or cell not in self.functions or cell.startswith("RM_")

    def is_register(self, name):
        cell = self.netlist.cells[name]
        return cell in self.sequential and re.search(r"df|dl", cell) is not None

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            value = self.leaf_signature(current)
            if value is not None:
                self.signatures[current] = value
                stack.pop()
                continue
            name, pin = self.driver[current]
            inputs = self.gate_inputs(name, pin)
            missing = [item for item in inputs.values() if item not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            self.signatures[current] = self.evaluate(name, pin, inputs)
            stack.pop()
        return self.signatures[net]

    def leaf_signature(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.netlist.inputs:
            return leaf_value(("port", net))
        if net not in self.driver:
            raise SystemExit(f"{self.netlist.path}: net {net} has no driver")
        name, pin = self.driver[net]
        if self.is_leaf_cell(name):
            if self.is_register(name):
                return leaf_value(("register", register_key(name), pin))
            return leaf_value(("cell", name, pin))
        return None

    def gate_inputs(self, name, pin):
        cell = self.netlist.cells[name]
        if (cell, pin) not in self.compiled:
            self.compiled[(cell, pin)] = compile_function(self.functions[cell][pin])
        _, names = self.compiled[(cell, pin)]
        pins = self.netlist.connections[name]
        return {input_pin: pins[input_pin] for input_pin in names}

    def evaluate(self, name, pin, inputs):
        cell = self.netlist.cells[name]
        expression, names = self.compiled[(cell, pin)]
        if expression == "0":
            return 0
        if expression == "1":
            return MASK
        values = {input_pin: self.signatures[net] for input_pin, net in inputs.items()}
        return eval(expression, {"__builtins__": {}}, values) & MASK


# ------------------------------------------------------------------------------
#  Changed cones
# ------------------------------------------------------------------------------


def input_pins(design, name):
    cell = design.netlist.cells[name]
    return {pin: net for pin, net in design.netlist.connections[name].items()
            if net is not None and design.directions[cell].get(pin) != "OUTPUT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the release layout")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    directions = read_lef_directions(options.lef)
    functions, sequential = read_liberty_functions(options.liberty)
    released = Design(Netlist(options.released), directions, functions, sequential)
    patched = Design(Netlist(options.patched), directions, functions, sequential)
    routed = Design(Netlist(options.routed), directions, functions, sequential)

    # Nets of the routed release by signature. Repair renames, remaps and
    # buffers the synthesized logic, so no net is found by name. Nets that
    # only serve the scan path and hold buffers' outputs are not taken.
    by_signature = defaultdict(list)
    for net in list(routed.driver) + sorted(routed.netlist.inputs):
        if net in routed.netlist.inputs:
            if net not in routed.loads:
                continue
        else:
            name, _ = routed.driver[net]
            if name.startswith("hold") or routed.netlist.cells[name] == "sg13g2_antennanp":
                continue
        loads = routed.loads.get(net, [])
        if loads and all(pin == "SCD" for _, pin in loads):
            continue
        by_signature[routed.signature(net)].append(net)

    released_registers = {register_key(name): name for name in released.netlist.cells
                          if released.is_register(name)}

    # Changed and new registers, and changed macro pins and outputs
    roots = []
    new_registers = []
    for name in sorted(patched.netlist.cells):
        if not patched.is_leaf_cell(name):
            continue
        key = register_key(name)
        if patched.is_register(name) and key not in released_registers:
            new_registers.append(name)
            roots.extend((name, pin, net) for pin, net in input_pins(patched, name).items())
            continue
        old_name = released_registers.get(key, name) if patched.is_register(name) else name
        if old_name not in released.netlist.cells:
            raise SystemExit(f"{name} of the patched netlist has no counterpart")
        old_pins = input_pins(released, old_name)
        for pin, net in input_pins(patched, name).items():
            if pin not in old_pins or patched.signature(net) != released.signature(old_pins[pin]):
                roots.append((name, pin, net))
    changed_outputs = [port for port in sorted(patched.netlist.outputs)
                       if patched.signature(port) != released.signature(port)]
    if changed_outputs:
        raise SystemExit(f"outputs change, which this stage does not handle: {changed_outputs}")

    # Copy each root's cone back to nets that the release already has
    new_gates = {}
    taken = {}
    order = []

    def resolve(net):
        if net in taken:
            return taken[net]
        value = patched.signature(net)
        candidates = routed_candidates(by_signature[value]) if value in by_signature else None
        if candidates:
            reference = ("released", candidates)
        elif value in (0, MASK):
            reference = ("constant", "1" if value else "0")
        else:
            name, pin = patched.driver[net]
            if is_buffer(patched, name, pin):
                reference = resolve(patched.netlist.connections[name]["A"])
                taken[net] = reference
                return reference
            if patched.is_leaf_cell(name):
                if name not in new_registers:
                    raise SystemExit(f"leaf {name}/{pin} is neither released nor new")
                reference = ("register", name, pin)
            else:
                gate = f"header_qp_gate_{len(new_gates)}"
                new_gates[name] = gate
                reference = ("new", f"header_qp_net_{len(new_gates) - 1}")
                taken[net] = reference
                connections = {pin: reference}
                for input_pin, input_net in patched.gate_inputs(name, pin).items():
                    connections[input_pin] = resolve(input_net)
                order.append((gate, patched.netlist.cells[name], connections))
        taken[net] = reference
        return reference

    def routed_candidates(nets):
        """Nets of the routed netlist that carry a function, with room for a load."""
        roomy = [net for net in nets if len(routed.loads.get(net, [])) < 8]
        return sorted(roomy or nets, key=lambda net: (len(routed.loads.get(net, [])), net))[:200]

    # A new register's clock, reset and scan pins take a branch of the tree
    # that serves its peers, chosen by place in the layout stage
    def peer_nets(pin, value):
        nets = []
        for key, old_name in released_registers.items():
            old_net = released.netlist.connections[old_name].get(pin)
            if old_net is None or released.signature(old_net) != value:
                continue
            routed_net = routed.netlist.connections.get(old_name, {}).get(pin)
            if routed_net and routed_net not in nets:
                nets.append(routed_net)
        return nets

    links = []
    for name, pin, net in roots:
        if name in new_registers and pin in ("CLK", "RESET_B"):
            nets = peer_nets(pin, patched.signature(net))
            if not nets:
                raise SystemExit(f"no register of the release shares {name}/{pin}")
            links.append((name, pin, ("peers", nets)))
        else:
            links.append((name, pin, resolve(net)))

    # Gates of the routed netlist that only the replaced connections used
    reused = set()
    for _, _, connections in order:
        for reference in connections.values():
            if reference[0] == "released":
                reused.update(reference[1])
    for _, _, reference in links:
        if reference[0] == "released":
            reused.update(reference[1])
    cut = defaultdict(int)
    for name, pin, _ in links:
        routed_name = released_registers.get(register_key(name), name)
        if name in new_registers:
            continue
        net = routed.netlist.connections[routed_name][pin]
        cut[net] += 1
    removed = []
    pending = list(cut)
    while pending:
        net = pending.pop()
        if net in reused or net in routed.netlist.outputs or net not in routed.driver:
            continue
        loads = routed.loads.get(net, [])
        diodes = [name for name, _ in loads if is_diode(routed, name)]
        if len(loads) - len(diodes) > cut[net]:
            continue
        name, _ = routed.driver[net]
        if routed.is_leaf_cell(name) or name in removed:
            continue
        removed.append(name)
        removed.extend(diode for diode in diodes if diode not in removed)
        for input_net in input_pins(routed, name).values():
            cut[input_net] += 1
            pending.append(input_net)

    write_tcl(options, order, new_registers, patched, links, released_registers, removed)
    write_report(options, roots, new_registers, order, removed, links)


def is_buffer(design, name, pin):
    cell = design.netlist.cells[name]
    return design.functions.get(cell, {}).get(pin) == "A"


def is_diode(design, name):
    return design.netlist.cells[name] == "sg13g2_antennanp"


def tcl_reference(reference):
    if reference[0] in ("released", "peers"):
        return "{" + reference[0] + " {" + " ".join(tcl_word(net) for net in reference[1]) + "}}"
    return "{" + " ".join(tcl_word(word) for word in reference) + "}"


def tcl_word(word):
    return "{" + word + "}"


def write_tcl(options, order, new_registers, patched, links, released_registers, removed):
    with open(options.tcl, "w") as handle:
        handle.write(f"# Generated by flow/eco_cones.py from {options.patched}\n")
        handle.write(f"# and {options.released}, {options.routed}. Not edited by hand.\n\n")
        handle.write("set eco_registers {\n")
        for name in new_registers:
            handle.write(f"  {{{tcl_word(name)} {patched.netlist.cells[name]}}}\n")
        handle.write("}\n\nset eco_gates {\n")
        for gate, cell, connections in order:
            pins = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in sorted(connections.items()))
            handle.write(f"  {{{gate} {cell} {{{pins}}}}}\n")
        handle.write("}\n\nset eco_links {\n")
        for name, pin, reference in links:
            routed_name = name if name in new_registers else released_registers.get(register_key(name), name)
            handle.write(f"  {{{tcl_word(routed_name)} {pin} {tcl_reference(reference)}}}\n")
        handle.write("}\n\nset eco_removed {\n")
        for name in removed:
            handle.write(f"  {tcl_word(name)}\n")
        handle.write("}\n")


def write_report(options, roots, new_registers, order, removed, links):
    with open(options.report, "w") as handle:
        handle.write(f"# Generated by flow/eco_cones.py\n")
        handle.write(f"changed register pins {len(roots)}\n")
        handle.write(f"new registers         {len(new_registers)}\n")
        handle.write(f"new gates             {len(order)}\n")
        handle.write(f"dead gates            {len(removed)}\n\n")
        for name, pin, reference in links:
            handle.write(f"link {name}/{pin} {reference[0]}\n")
        for gate, cell, _ in order:
            handle.write(f"gate {gate} {cell}\n")
        for name in removed:
            handle.write(f"removed {name}\n")
    print(f"eco cones: {len(roots)} changed register pins, {len(new_registers)} new registers, "
          f"{len(order)} new gates, {len(removed)} removed gates")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
