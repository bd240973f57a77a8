#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change touches.

Compares two synthesized netlists of one top, register by register, and
writes the cells that the new netlist needs beyond the old one as a Tcl
file that the layout's ECO script reads. A net of the new netlist whose
logic, traced back to registers, ports and constants, equals a net of the
old one is taken from the old netlist (its driving instance and pin), so
only logic that differs is copied.
"""

import argparse
import gzip
import random
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFERS = re.compile(r"^(BUF|HB[0-9])")
TIES = {"TIEHI": "1", "TIELO": "0"}


def cell_function(cell):
    """The cell's logic function: its name without drive strength and Vt."""
    base = cell.split("_ASAP7")[0]
    return re.sub(r"x[0-9p]+[a-z]*$", "", base)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"eco cone: no module in {path}")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[[^\]]+\]\s+)?([^;]+);", body):
        for name in names.split(","):
            name = unescape(name.strip())
            if not width:
                ports[name] = direction
                continue
            high, low = (int(value) for value in re.findall(r"-?\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, connections in pattern.findall(body):
        if cell in ("input", "output", "inout", "wire", "module", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net.startswith("{"):
                bits = [unescape(bit.strip()) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = unescape(net)
        instances[unescape(name)] = (cell, pins)
    return ports, instances


def read_functions(libs):
    """Output functions of the library cells, as Python expressions of their input pins."""
    functions = {}
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    expression = found.group(1).replace("*", "&").replace("+", "|").replace("!", "~")
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def read_directions(lefs):
    outputs = defaultdict(set)
    for path in lefs:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                sys.exit(f"eco cone: no pin directions for {cell}")
            for pin, net in pins.items():
                if pin in outputs[cell]:
                    self.driver[net] = (name, pin)
        self.outputs = outputs
        self.memo = {}

    def is_sequential(self, name):
        cell = self.instances[name][0]
        return bool(SEQUENTIAL.match(cell)) or not cell.endswith(("_R", "_L", "_SL"))

    def inputs(self, name):
        cell, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if pin not in self.outputs[cell]}

    def simulate(self, functions, width, leaf_values):
        """Values of every net under random leaves, and the leaves each net depends on."""
        mask = (1 << width) - 1
        value = {}
        support = {}
        order = {}
        for net in self.driver:
            if net in value:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in value:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None:
                    value[current] = 0
                    support[current] = 0
                    stack.pop()
                    continue
                name, pin = driver
                if name == "port" or self.is_sequential(name):
                    key = f"{name}/{pin}"
                    if key not in order:
                        order[key] = len(order)
                    value[current] = leaf_values(key) & mask
                    support[current] = 1 << order[key]
                    stack.pop()
                    continue
                inputs = self.inputs(name)
                missing = [source for source in inputs.values() if source not in value]
                if missing:
                    stack.extend(missing)
                    continue
                cell = self.instances[name][0]
                expression = functions.get(cell, {}).get(pin)
                if expression is None:
                    sys.exit(f"eco cone: no function for {cell}/{pin}")
                variables = {p: value[n] for p, n in inputs.items()}
                value[current] = eval(expression, {}, {"v": variables}) & mask
                joined = 0
                for source in inputs.values():
                    joined |= support[source]
                support[current] = joined
                stack.pop()
        return value, support

    def signature(self, net):
        """A digest of the logic behind a net, back to registers, ports and constants."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.memo[current] = "undriven:" + current
                stack.pop()
                continue
            name, pin = driver
            if name == "port" or self.is_sequential(name):
                self.memo[current] = f"leaf:{name}/{pin}"
                stack.pop()
                continue
            cell = self.instances[name][0]
            function = cell_function(cell)
            if function in TIES:
                self.memo[current] = "const:" + TIES[function]
                stack.pop()
                continue
            inputs = self.inputs(name)
            missing = [source for source in inputs.values() if source not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if BUFFERS.match(function) and len(inputs) == 1:
                self.memo[current] = self.memo[next(iter(inputs.values()))]
            else:
                terms = ",".join(f"{p}={self.memo[n]}" for p, n in sorted(inputs.items()))
                self.memo[current] = hashlib.sha1(f"{function}.{pin}({terms})".encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--shared-support", type=int, default=10,
                        help="nets of at most this many registers and ports are matched by simulation too")
    parser.add_argument("--changed", action="append", default=[],
                        help="registers whose logic the change alters (regular expression); new registers are always taken")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    if old.ports != new.ports:
        sys.exit("eco cone: the two netlists have different ports")

    # every net of the old netlist by its logic
    known = {}
    for net in old.driver:
        known.setdefault(old.signature(net), net)

    # Small functions are also matched by value under random registers and
    # ports, so that decodes and reductions that the old netlist already has
    # are reused whatever their form. Wider logic is copied as it is, so that
    # the copy keeps the new netlist's structure for the equivalence proof.
    functions = read_functions(args.lib)
    width = 16384
    seeds = {}

    def leaf_values(key):
        if key not in seeds:
            seeds[key] = random.Random(key).getrandbits(width)
        return seeds[key]

    old_value, old_support = old.simulate(functions, width, leaf_values)
    new_value, new_support = new.simulate(functions, width, leaf_values)
    by_value = {}
    for net, support in old_support.items():
        if bin(support).count("1") <= args.shared_support and net in old.driver:
            by_value.setdefault(old_value[net], net)

    # registers whose inputs changed, and registers that are new
    old_registers = {name for name in old.instances if old.is_sequential(name)}
    new_registers = {name for name in new.instances if new.is_sequential(name)}
    removed = sorted(old_registers - new_registers)
    if removed:
        sys.exit(f"eco cone: registers removed by the change: {removed[:10]}")
    added = sorted(new_registers - old_registers)
    changed = []
    differing = 0
    for name in sorted(new_registers & old_registers):
        if cell_function(new.instances[name][0]) != cell_function(old.instances[name][0]):
            sys.exit(f"eco cone: {name} changed its kind of cell")
        old_inputs = old.inputs(name)
        for pin, net in sorted(new.inputs(name).items()):
            if pin not in old_inputs or new.signature(net) != old.signature(old_inputs[pin]):
                if any(re.fullmatch(pattern, name) for pattern in args.changed):
                    changed.append((name, pin))
                else:
                    differing += 1
    changed_ports = [port for port, direction in sorted(new.ports.items())
                     if direction == "output" and new.signature(port) != old.signature(port)]
    if changed_ports:
        sys.exit(f"eco cone: outputs changed, which this script does not rewire: {changed_ports}")

    # copy back from every changed input until the logic is known
    copied = {}
    new_nets = {}
    references = {}
    matched_by_value = set()

    def reference(net):
        if net in references:
            return references[net]
        signature = new.signature(net)
        driver = new.driver.get(net)
        if signature in known and (driver is None or driver[0] not in added):
            old_net = known[signature]
            old_driver = old.driver[old_net]
            if old_driver[0] == "port":
                references[net] = f"port {tcl_word(old_driver[1])}"
            else:
                references[net] = f"pin {tcl_word(old_driver[0])} {old_driver[1]} {tcl_word(old_net)}"
            return references[net]
        if driver is None:
            sys.exit(f"eco cone: {net} has no driver")
        name, pin = driver
        if name != "port" and name not in added and not new.is_sequential(name) \
                and bin(new_support[net]).count("1") <= args.shared_support and new_value[net] in by_value:
            old_net = by_value[new_value[net]]
            old_driver = old.driver[old_net]
            matched_by_value.add(net)
            if old_driver[0] == "port":
                references[net] = f"port {tcl_word(old_driver[1])}"
            else:
                references[net] = f"pin {tcl_word(old_driver[0])} {old_driver[1]} {tcl_word(old_net)}"
            return references[net]
        if name == "port":
            sys.exit(f"eco cone: port {name} not found in the old netlist")
        if name not in added and new.is_sequential(name):
            sys.exit(f"eco cone: {net} of an existing register was not matched")
        new_nets[net] = f"{args.prefix}_net_{len(new_nets)}"
        references[net] = f"new {new_nets[net]}"
        if name not in added and name not in copied:
            copied[name] = f"{args.prefix}_cell_{len(copied)}"
            for source in new.inputs(name).values():
                reference(source)
        return references[net]

    work = [(name, pin) for name, pin in changed]
    for name in added:
        for pin in new.inputs(name):
            work.append((name, pin))
    for name, pin in work:
        reference(new.instances[name][1][pin])
    for name in added:
        for pin, net in new.instances[name][1].items():
            if pin in outputs[new.instances[name][0]]:
                reference(net)

    with open(args.out, "w") as out:
        out.write(f"# generated by flow/viq_top/eco_cone.py from {args.old} and {args.new}\n")
        out.write("set eco_nets [dict create]\n")
        for net, name in new_nets.items():
            out.write(f"dict set eco_nets {tcl_word(net)} {name}\n")
        out.write("set eco_registers {}\n")
        for name in added:
            cell, pins = new.instances[name]
            terms = " ".join(f"{pin} {{{references[net]}}}" for pin, net in sorted(pins.items()))
            out.write(f"lappend eco_registers [list {tcl_word(name)} {cell} {{{terms}}}]\n")
        out.write("set eco_cells {}\n")
        for name, new_name in copied.items():
            cell, pins = new.instances[name]
            terms = " ".join(f"{pin} {{{references[net]}}}" for pin, net in sorted(pins.items()) if net in references)
            out.write(f"lappend eco_cells [list {new_name} {cell} {{{terms}}} {tcl_word(name)}]\n")
        out.write("set eco_rewired {}\n")
        for name, pin in changed:
            net = new.instances[name][1][pin]
            out.write(f"lappend eco_rewired [list {tcl_word(name)} {pin} {{{references[net]}}}]\n")

    functions = defaultdict(int)
    for name in copied:
        functions[cell_function(new.instances[name][0])] += 1
    print(f"eco cone: {len(added)} new registers, {len(changed)} changed register inputs, "
          f"{len(copied)} cells copied, {len(new_nets)} new nets")
    print(f"eco cone: {len(matched_by_value)} nets of the new logic taken from the old netlist by value")
    print(f"eco cone: {differing} other register inputs differ in structure alone and are kept")
    print("eco cone: changed inputs " + " ".join(f"{name}/{pin}" for name, pin in changed))
    print("eco cone: copied cells " + " ".join(f"{k} {v}" for k, v in sorted(functions.items())))


if __name__ == "__main__":
    main()
