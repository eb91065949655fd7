#!/usr/bin/env python3
"""Scan chains of a netlist, and the testbench hookup that shifts them"""

import argparse
import json
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#]")
FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[lh]")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|clkbuf)")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"(?m)^\s*`.*$", " ", text)


def statements(text):
    """Yield each statement of the text as a list of tokens, without the semicolon"""
    current = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield current
            current = []
        elif token in ("endmodule", "endprimitive"):
            if current:
                yield current
            yield [token]
            current = []
        else:
            current.append(token)
    if current:
        yield current


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def read_range(tokens, at):
    """Read '[msb:lsb]' at tokens[at]; return (msb, lsb, next index) or None"""
    if at < len(tokens) and tokens[at] == "[":
        close = tokens.index("]", at)
        inner = tokens[at + 1:close]
        if len(inner) == 3 and inner[1] == ":":
            return int(inner[0]), int(inner[2]), close + 1
        raise NetlistError("cannot read the range " + " ".join(tokens[at:close + 1]))
    return None


def bits_of_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_modules(paths, cells_only=False):
    """Modules of the files: ports with directions, and for netlists their instances"""
    modules = {}
    for path in paths:
        try:
            text = strip_comments(open(path).read())
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        module = None
        skipping = False
        for tokens in statements(text):
            if not tokens:
                continue
            head = tokens[0]
            if head == "primitive":
                skipping = True
                continue
            if head == "endprimitive":
                skipping = False
                continue
            if skipping:
                continue
            if head == "module":
                module = Module(tokens[1].lstrip("\\"))
                modules[module.name] = module
                inside = tokens[2:]
                if "(" in inside:
                    module.ports = [name for name in inside if re.match(r"^\\?[A-Za-z_]", name)]
                continue
            if module is None:
                continue
            if head == "endmodule":
                module = None
                continue
            if head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                at = 1
                while at < len(tokens) and tokens[at] in ("wire", "reg", "logic", "signed", "tri"):
                    at += 1
                found = read_range(tokens, at)
                if found:
                    msb, lsb, at = found
                for name in tokens[at:]:
                    if name == ",":
                        continue
                    if name == "=":
                        break
                    if head in ("input", "output", "inout"):
                        module.direction[name] = head
                        module.width[name] = abs(found[0] - found[1]) + 1 if found else 1
                    if found:
                        module.ranges[name] = (found[0], found[1])
                continue
            if cells_only:
                continue
            if head == "assign":
                equal = tokens.index("=")
                module.aliases.append((tokens[1:equal], tokens[equal + 1:]))
                continue
            if head in ("parameter", "localparam", "specify", "endspecify", "initial", "always", "timeunit", "timeprecision"):
                continue
            # Instance: CELL [#(...)] NAME ( .PIN(expr), ... )
            at = 1
            if tokens[at] == "#":
                depth = 0
                at += 1
                while True:
                    if tokens[at] == "(":
                        depth += 1
                    elif tokens[at] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    at += 1
                at += 1
            name = tokens[at]
            pins = {}
            at += 2
            while at < len(tokens):
                if tokens[at] == ".":
                    pin = tokens[at + 1]
                    depth = 0
                    start = at + 2
                    end = start
                    while True:
                        if tokens[end] == "(":
                            depth += 1
                        elif tokens[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    pins[pin] = tokens[start + 1:end]
                    at = end + 1
                else:
                    at += 1
            module.instances.append((head, name, pins))
    return modules


def expand(module, tokens):
    """Bit names of an expression, most significant first; None for a constant bit"""
    bits = []
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token in ("{", "}", ","):
            at += 1
            continue
        if "'" in token or token.isdigit():
            if "'" in token:
                width = int(token.split("'")[0] or 32)
            else:
                width = 1
            bits.extend([None] * width)
            at += 1
            continue
        if at + 1 < len(tokens) and tokens[at + 1] == "[":
            close = tokens.index("]", at + 1)
            inner = tokens[at + 2:close]
            if len(inner) == 1:
                bits.append(f"{token}[{inner[0]}]")
            elif len(inner) == 3 and inner[1] == ":":
                bits.extend(f"{token}[{bit}]" for bit in bits_of_range(int(inner[0]), int(inner[2])))
            else:
                raise NetlistError(f"cannot read the select {' '.join(tokens[at:close + 1])} in {module.name}")
            at = close + 1
            continue
        if token in module.ranges:
            msb, lsb = module.ranges[token]
            bits.extend(f"{token}[{bit}]" for bit in bits_of_range(msb, lsb))
        else:
            bits.append(token)
        at += 1
    return bits


def port_bits(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        return [f"{port}[{bit}]" for bit in bits_of_range(msb, lsb)]
    return [port]


class Level:
    """Connectivity of one netlist module, bit by bit"""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            for a, b in zip(expand(module, left), expand(module, right)):
                if a is not None and b is not None:
                    parent[find(a)] = find(b)
        self.find = find
        self.loads = defaultdict(list)
        self.outputs = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, {})
            master = library.get(cell)
            if master is None:
                raise NetlistError(f"no model of {cell}, used by {name} in {module.name}")
            for pin, expression in pins.items():
                if not expression:
                    continue
                bits = expand(module, expression)
                names = port_bits(master, pin)
                if len(bits) != len(names):
                    raise NetlistError(f"{name}.{pin} has {len(bits)} bits, {cell} gives it {len(names)}")
                direction = master.direction.get(pin)
                if direction is None:
                    raise NetlistError(f"{cell} has no pin {pin}, used by {name}")
                for bit, pin_bit in zip(bits, names):
                    if bit is None:
                        continue
                    net = find(bit)
                    self.instances[name][1][pin_bit] = net
                    if direction == "output":
                        self.outputs[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        self.port_of = defaultdict(list)
        for port in module.ports:
            if module.direction.get(port) == "output":
                for bit in port_bits(module, port):
                    self.port_of[find(bit)].append(bit)

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def flops(self):
        return [name for name, (cell, _) in self.instances.items() if FLOP.match(cell)]

    def latches(self):
        return [name for name, (cell, _) in self.instances.items() if LATCH.match(cell)]


def next_stages(level, net, partitions):
    """Scan inputs, partition scan inputs and scan outputs that the net reaches through buffers and inverters"""
    found = []
    seen = set()
    todo = [(net, 0)]
    while todo:
        net, inverted = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in level.port_of.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inverted))
        for instance, pin in level.loads.get(net, []):
            cell = level.instances[instance][0]
            if pin == "SCD" and FLOP.match(cell):
                found.append(("flop", instance, inverted))
            elif cell in partitions and pin.startswith("scan_in["):
                found.append(("partition", (instance, pin), inverted))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                output = level.net(instance, "X") or level.net(instance, "Y")
                if output is not None:
                    todo.append((output, inverted ^ bool(INVERTER.match(cell))))
    return found


def trace(level, partitions):
    """Each chain from scan_in[k] to scan_out[k]: its length, inversion and stages"""
    module = level.module
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise NetlistError(f"{module.name} has no scan_in and scan_out buses")
    chains = []
    on_chain = {}
    for bit in sorted(bits_of_range(*module.ranges["scan_in"])):
        start = f"scan_in[{bit}]"
        net = level.find(start)
        length = 0
        inverted = False
        stages = []
        while True:
            found = next_stages(level, net, partitions)
            where = stages[-1] if stages else start
            if not found:
                raise NetlistError(f"chain {bit} is cut after {where}: its net reaches no scan input or scan output")
            if len(found) > 1:
                listed = ", ".join(str(item[1]) for item in found[:4])
                raise NetlistError(f"chain {bit} forks after {where}, to {listed}")
            kind, target, flip = found[0]
            inverted ^= bool(flip)
            if kind == "port":
                if target != f"scan_out[{bit}]":
                    raise NetlistError(f"chain {bit} ends at {target}")
                break
            if kind == "flop":
                if target in on_chain:
                    raise NetlistError(f"{target} is on chain {on_chain[target]} and again on chain {bit}")
                on_chain[target] = bit
                length += 1
                stages.append(target)
                outputs = [(level.net(target, pin), pin == "Q_N") for pin in ("Q", "Q_N")]
                outputs = [(net, flip) for net, flip in outputs if net is not None]
                if len(outputs) != 1:
                    raise NetlistError(f"{target} on chain {bit} drives {len(outputs)} of Q and Q_N")
                net, flip = outputs[0]
                inverted ^= flip
                continue
            instance, pin = target
            inner = int(pin[len("scan_in["):-1])
            partition = partitions[level.instances[instance][0]]
            inner_chain = partition["chains"][inner]
            length += inner_chain["length"]
            inverted ^= inner_chain["inverted"]
            stages.append(f"{instance}/chain {inner}")
            net = level.net(instance, f"scan_out[{inner}]")
            if net is None:
                raise NetlistError(f"{instance}.scan_out[{inner}] is not connected")
        chains.append({
            "chain": bit,
            "length": length,
            "inverted": inverted,
            "first": stages[0] if stages else "",
            "last": stages[-1] if stages else "",
        })
    return chains, on_chain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files; the top last")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--partition", action="append", default=[], help="chains of a partition, as written by --json")
    parser.add_argument("--clock", action="append", default=[], help="clock ports, all driven by the shift clock")
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("--hookup", help="write the testbench hookup of the top here")
    options = parser.parse_args()

    try:
        library = read_modules(options.models, cells_only=True)
        modules = read_modules(options.netlist)
        library.update(modules)
        partitions = {}
        for path in options.partition:
            with open(path) as handle:
                partition = json.load(handle)
            partitions[partition["top"]] = partition
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in {' '.join(options.netlist)}")
        level = Level(modules[options.top], library)
        chains, on_chain = trace(level, partitions)
    except NetlistError as error:
        print(f"scan shift: {error}")
        return 1

    # Every flip-flop of the level must be on a chain
    flops = level.flops()
    inside = 0
    for name, (cell, _) in level.instances.items():
        if cell in partitions:
            inside += partitions[cell]["flops"]
    total = len(flops) + inside
    chained = sum(chain["length"] for chain in chains)
    for chain in chains:
        print(f"scan shift: {options.top} chain {chain['chain']}: {chain['length']} flip-flops"
              f"{', inverted' if chain['inverted'] else ''}, {chain['first']} to {chain['last']}")
    print(f"scan shift: {options.top} has {total} flip-flops ({len(flops)} of its own), {chained} on its chains")
    latches = level.latches()
    if latches:
        print(f"scan shift: {options.top} has {len(latches)} latches off the chains, such as {latches[0]}")
    unchained = [name for name in flops if name not in on_chain]
    if chained != total or unchained:
        example = f", such as {unchained[0]}" if unchained else ""
        print(f"scan shift: {total - chained} of the {total} flip-flops of {options.top} are on no chain{example}")
        return 1

    if options.json:
        with open(options.json, "w") as handle:
            json.dump({"top": options.top, "flops": total, "chains": chains}, handle, indent=1)

    # Hookup: every input tied off but the clocks, resets and test controls
    if options.hookup:
        module = level.module
        held = {"rst_n": 1, "apb_rst_n": 1, "test_mode": 1, "scan_en": 1}
        connections = []
        for port in module.ports:
            direction = module.direction[port]
            if port in ("scan_in", "scan_out"):
                connections.append(f".{port}({port})")
            elif direction == "input" and port in options.clock:
                connections.append(f".{port}(shift_clock)")
            elif direction == "input" and port in held:
                connections.append(f".{port}(1'b{held[port]})")
            elif direction == "input":
                connections.append(f".{port}({module.width[port]}'d0)")
            else:
                connections.append(f".{port}()")
        longest = max(chain["length"] for chain in chains)
        lengths = ", ".join(str(chain["length"]) for chain in chains)
        inversions = ", ".join(str(int(chain["inverted"])) for chain in chains)
        with open(options.hookup, "w") as handle:
            handle.write(f"localparam int CHAINS = {len(chains)};\n")
            handle.write(f"localparam int LONGEST = {longest};\n")
            handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
            handle.write(f"localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n")
            handle.write(f"localparam string LEVEL = \"{options.top}\";\n")
            handle.write("logic [CHAINS-1:0] scan_in;\n")
            handle.write("wire [CHAINS-1:0] scan_out;\n")
            handle.write(f"{options.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
