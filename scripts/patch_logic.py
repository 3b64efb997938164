#!/usr/bin/env python3
# Functional patch logic

import argparse
import fnmatch
import hashlib
import json
import re
import sys
from collections import defaultdict

import numpy as np

VECTORS = 16384
DEGENERATE = 24
CONSTANT_PORTS = {"scan_en": 0}
# Half of the vectors run in scan mode, so that nets of equal function are equal with the reset bypass on and off
MODE_PORTS = {"scan_mode"}


def fail(message):
    print(f"patch: {message}")
    sys.exit(2)


# Read the cells' functions and pin kinds from Liberty
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth, index = 1, match.end()
        while depth:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        body = text[match.end():index]
        # Leave out the scan cells' test views, whose pins repeat the cell's own
        test = re.search(r"\btest_cell\s*\(\s*\)\s*\{", body)
        if test:
            depth, end = 1, test.end()
            while depth:
                if body[end] == "{":
                    depth += 1
                elif body[end] == "}":
                    depth -= 1
                end += 1
            body = body[:test.start()] + body[end:]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            depth, end = 1, pin.end()
            while depth:
                if body[end] == "{":
                    depth += 1
                elif body[end] == "}":
                    depth -= 1
                end += 1
            pin_body = body[pin.end():end]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            clock = re.search(r"\bclock\s*:\s*\"?true", pin_body)
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "internal",
                "function": function.group(1) if function else None,
                "clock": bool(clock),
            }
        # Registers, latches, clock gates and macros, whose outputs no function gives, are sources and sinks
        sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body)) or \
            not any(pin["direction"] == "output" and pin["function"] for pin in pins.values())
        cells[name] = {"pins": pins, "sequential": sequential}
    if not cells:
        fail(f"no cells in {path}")
    return cells


# Turn a Liberty function into a Python expression over whole signature words
def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"function {text!r} does not read")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return f"(MASK ^ {factor()})"
        if token == "(":
            value = expression()
            if take() != ")":
                fail(f"function {text!r} does not read")
        elif token in ("0", "1"):
            value = "0" if token == "0" else "MASK"
        elif token in pins:
            value = f"v[{token!r}]"
        else:
            fail(f"function {text!r} names {token}")
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def xor_term():
        value = factor()
        while peek() == "^":
            take()
            value = f"({value} ^ {factor()})"
        return value

    def and_term():
        value = xor_term()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {xor_term()})"
        return value

    def expression():
        value = and_term()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {and_term()})"
        return value

    result = expression()
    if position != len(tokens):
        fail(f"function {text!r} does not read")
    return result


# Read a flat gate netlist
def read_netlist(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    words = re.findall(r"\\\S+|[A-Za-z_$][\w$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-F]+|\[\d+:\d+\]|[(),;.{}=]", text)
    inputs, outputs, instances = [], [], []
    widths = {}
    index = 0

    def name(word):
        return word[1:] if word.startswith("\\") else word

    while index < len(words):
        word = words[index]
        if word in ("input", "output", "wire"):
            index += 1
            width = None
            if re.fullmatch(r"\[\d+:\d+\]", words[index]):
                high, low = map(int, words[index][1:-1].split(":"))
                width = (high, low)
                index += 1
            while words[index] != ";":
                if words[index] != ",":
                    base = name(words[index])
                    bits = [base] if width is None else [f"{base}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    if width is not None:
                        widths[base] = width
                    if word == "input":
                        inputs += bits
                    elif word == "output":
                        outputs += bits
                index += 1
            index += 1
        elif word == "assign":
            fail(f"{path} has an assign statement, which this reader does not take")
        elif word in ("module", "endmodule"):
            if word == "module":
                while words[index] != ";":
                    index += 1
            index += 1
        elif index + 2 < len(words) and words[index + 2] == "(":
            cell, instance = word, name(words[index + 1])
            index += 3
            pins = {}
            while words[index] != ")":
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != ".":
                    fail(f"{path}: unread connection at {instance}")
                pin = words[index + 1]
                if words[index + 2] != "(":
                    fail(f"{path}: unread connection at {instance}")
                index += 3
                if words[index] == ")":
                    nets = []
                elif words[index] == "{":
                    nets = []
                    index += 1
                    while words[index] != "}":
                        if words[index] != ",":
                            nets.append(name(words[index]))
                        index += 1
                    index += 1
                    nets = [(f"{pin}[{len(nets) - 1 - place}]", net) for place, net in enumerate(nets)]
                else:
                    net = name(words[index])
                    index += 1
                    if net in widths:
                        high, low = widths[net]
                        nets = [(f"{pin}[{bit}]", f"{net}[{bit}]") for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        nets = [(pin, net)]
                if words[index] != ")":
                    fail(f"{path}: unread connection at {instance}/{pin}")
                index += 1
                for bit_pin, net in nets:
                    if re.fullmatch(r"\d+'[bdh][0-9a-fA-F]+", net):
                        fail(f"{path}: constant at {instance}/{bit_pin}")
                    pins[bit_pin] = net
            index += 2
            instances.append((cell, instance, pins))
        else:
            fail(f"{path}: unread word {word}")
    return inputs, outputs, instances


# Key a register or macro pin by its instance without the synthesis suffix
def key_of(instance, pin):
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", instance) + "/" + pin


class Design:
    def __init__(self, path, cells):
        self.cells = cells
        self.inputs, self.outputs, self.instances = read_netlist(path, cells)
        self.driver = {}
        self.sources = {}
        self.sinks = {}
        self.loads = defaultdict(list)
        self.kind = {}
        macro_pins = []
        for cell, instance, pins in self.instances:
            library = cells.get(cell)
            self.kind[instance] = cell
            for pin, net in pins.items():
                if not cell.startswith("sg13g2_"):
                    macro_pins.append((instance, pin, net))
                    continue
                if library is None:
                    fail(f"{path}: no Liberty for {cell} ({instance})")
                info = library["pins"].get(pin)
                if info is None:
                    fail(f"{cell} has no pin {pin}")
                direction = info["direction"]
                if direction == "output":
                    if library["sequential"]:
                        self.sources[net] = key_of(instance, pin)
                    else:
                        self.driver[net] = (cell, instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
                    if library["sequential"] and not info["clock"]:
                        self.sinks[key_of(instance, pin)] = net
        for port in self.inputs:
            self.sources[port] = "port/" + port

        # A macro pin is an input where something else drives its net, else an output
        for instance, pin, net in macro_pins:
            if net in self.driver or net in self.sources:
                self.sinks[key_of(instance, pin)] = net
                self.loads[net].append((instance, pin))
        for instance, pin, net in macro_pins:
            if net not in self.driver and net not in self.sources:
                self.sources[net] = key_of(instance, pin)
        for port in self.outputs:
            self.sinks["port/" + port] = port
        self.functions = {}
        for cell, library in cells.items():
            for pin, info in library["pins"].items():
                if info["direction"] == "output" and info["function"] and not library["sequential"]:
                    self.functions[(cell, pin)] = compile(
                        compile_function(info["function"], library["pins"]), f"{cell}/{pin}", "eval")
        self.pins = {instance: pins for cell, instance, pins in self.instances}

    def inputs_of(self, instance):
        cell = self.kind[instance]
        return {pin: net for pin, net in self.pins[instance].items()
                if self.cells[cell]["pins"][pin]["direction"] == "input"}

    def simulate(self, values):
        mask = values["MASK"]
        signature = {}
        order = []
        state = {}
        for start in list(self.driver):
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    fail(f"combinational loop through {net}")
                state[net] = 1
                stack.append((net, True))
                cell, instance, pin = self.driver[net]
                for source in self.inputs_of(instance).values():
                    if source in self.driver and state.get(source) != 2:
                        stack.append((source, False))
        for net, key in self.sources.items():
            signature[net] = values["source"](key)
        for net in order:
            cell, instance, pin = self.driver[net]
            v = {}
            for input_pin, source in self.inputs_of(instance).items():
                if source in signature:
                    v[input_pin] = signature[source]
                else:
                    fail(f"{instance}/{input_pin} reads {source}, which nothing drives")
            signature[net] = eval(self.functions[(cell, pin)], {"MASK": mask, "v": v})
        return signature


# Draw source values: buses often take small or nearly full values, so that decodes of a few address bits are hit
def make_values(vectors):
    mask = (1 << vectors) - 1
    buses = {}

    def bus(base):
        if base not in buses:
            seed = int.from_bytes(hashlib.sha256(base.encode()).digest()[:8], "little")
            generator = np.random.default_rng(seed)
            uniform = generator.integers(0, 2 ** 63, vectors, dtype=np.uint64) * np.uint64(2) \
                + generator.integers(0, 2, vectors, dtype=np.uint64)
            choice = generator.random(vectors)
            small = generator.integers(0, 16, vectors, dtype=np.uint64)
            medium = generator.integers(0, 64, vectors, dtype=np.uint64)
            value = np.where(choice < 0.4, uniform, np.where(choice < 0.7, small, np.where(
                choice < 0.85, medium, ~medium)))
            buses[base] = value
        return buses[base]

    def source(key):
        port = key[5:] if key.startswith("port/") else None
        if port in CONSTANT_PORTS:
            return mask if CONSTANT_PORTS[port] else 0
        if port in MODE_PORTS:
            return mask ^ ((1 << (vectors // 2)) - 1)
        match = re.fullmatch(r"(.*)\[(\d+)\](/\w+)?", key)
        if match and int(match.group(2)) < 64:
            bits = (bus(match.group(1) + (match.group(3) or "")) >> np.uint64(int(match.group(2)))) & np.uint64(1)
        else:
            bits = bus(key) & np.uint64(1)
        return int.from_bytes(np.packbits(bits.astype(np.uint8), bitorder="little").tobytes(), "little")

    return {"MASK": mask, "source": source}


def ones(value):
    return bin(value).count("1")


def main():
    parser = argparse.ArgumentParser(description="functional patch logic of a routed netlist")
    parser.add_argument("--base", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesis of the new RTL")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty of the cells and macros")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout, for cell places")
    parser.add_argument("--near", default="u_regs.", help="instance prefix whose cells the cut nets should lie near")
    parser.add_argument("--out", required=True)
    parser.add_argument("--vectors", type=int, default=VECTORS)
    parser.add_argument("--ignore", action="append", default=[],
                        help="points that the layout adds or rewires, such as port/scan_out*")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    print(f"patch: {len(cells)} cells in {len(arguments.liberty)} Liberty files")
    base = Design(arguments.base, cells)
    new = Design(arguments.new, cells)
    print(f"patch: base {len(base.instances)} instances, {len(base.sinks)} points; "
          f"new {len(new.instances)} instances, {len(new.sinks)} points")

    # Simulate both on the same source values
    values = make_values(arguments.vectors)
    base_signature = base.simulate(values)
    new_signature = new.simulate(values)
    mask = values["MASK"]
    print(f"patch: simulated {arguments.vectors} vectors")

    # Registers of the new netlist without a twin in the base
    base_registers = {key.split("/")[0] for key in base.sources.values()}
    new_registers = sorted({key.split("/")[0] for key in new.sources.values() if not key.startswith("port/")}
                           - base_registers)

    # Points whose function differs, and points of new registers
    changed = []
    for key, net in sorted(new.sinks.items()):
        if any(fnmatch.fnmatchcase(key, pattern) for pattern in arguments.ignore):
            continue
        if key in base.sinks:
            if new_signature.get(net) != base_signature.get(base.sinks[key]):
                changed.append(key)
        elif key.split("/")[0] in new_registers:
            changed.append(key)
        else:
            fail(f"point {key} of the new netlist has no twin in the base and belongs to no new register")
    for key, net in base.sinks.items():
        if key not in new.sinks and key.split("/")[0] in {k.split("/")[0] for k in new.sinks}:
            pin = key.split("/")[1]
            if pin not in ("SCD", "SCE"):
                fail(f"point {key} of the base has no twin in the new netlist")
    print(f"patch: {len(new_registers)} new registers, {len(changed)} points that differ")

    # Places of the base cells, for the choice among equal nets
    places = {}
    with open(arguments.def_file) as handle:
        for line in handle:
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    near = [place for instance, place in places.items() if instance.startswith(arguments.near)]
    if not near:
        fail(f"no placed cell starts with {arguments.near}")
    centre = (sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near))

    def distance(net):
        if net in base.driver:
            instance = base.driver[net][1]
        else:
            loads = base.loads.get(net)
            instance = loads[0][0] if loads else None
        place = places.get(instance)
        if place is None:
            return float("inf")
        return abs(place[0] - centre[0]) + abs(place[1] - centre[1])

    # Index the base nets by signature, leaving out near-constant ones
    index = {}
    for net, signature in base_signature.items():
        count = ones(signature)
        if count < DEGENERATE or arguments.vectors - count < DEGENERATE:
            continue
        index.setdefault(signature, []).append(net)
    for signature in index:
        index[signature].sort(key=lambda net: (distance(net), net))

    # Walk each changed point's cone from the point back, cutting at base nets of the same function
    new_register_q = {}
    for register in new_registers:
        for net, key in new.sources.items():
            if key.split("/")[0] == register:
                new_register_q[net] = "patch_" + re.sub(r"\W", "_", key.replace("/Q", "")).strip("_") + "_q"
    # Find where a net of the new netlist can be taken from the base: a register or port twin, or a base net of the
    # same function
    def twin(net):
        if net in new.sources:
            key = new.sources[net]
            if net in new_register_q:
                return ("new", new_register_q[net])
            if key.startswith("port/") and key[5:] in CONSTANT_PORTS:
                return ("const", CONSTANT_PORTS[key[5:]])
            twins = [b for b, k in base.sources.items() if k == key]
            if not twins:
                fail(f"source {key} has no twin in the base")
            return ("base", twins[0])
        signature = new_signature[net]
        if signature in index:
            return ("base", index[signature][0])
        if net not in new.driver:
            fail(f"{net} has no driver in the new netlist")
        return None

    # Gates of a net's cone down to the nets that the base gives
    def cone(net, cut, gates):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in cut or net in gates:
                continue
            found = twin(net)
            if found:
                cut[net] = found
                continue
            cell, instance, pin = new.driver[net]
            gates[net] = (cell, instance, pin)
            stack.extend(new.inputs_of(instance).values())
        return gates

    def cone_size(net):
        return len(cone(net, {}, {}))

    # Try to keep a changed point's base logic and add only the difference. The new function is sought as the base
    # point's net OR a term, or AND a term, where the term is one literal or two ANDed (ORed) literals of nets from
    # the new cone or the base point's own cone.
    def cone_nets(design, net, limit=4000):
        found, stack = {}, [net]
        while stack and len(found) < limit:
            net = stack.pop()
            if net in found:
                continue
            found[net] = True
            if net in design.driver:
                stack.extend(design.inputs_of(design.driver[net][1]).values())
        return list(found)

    def literal_cost(literal):
        origin, net, inverted = literal
        if origin == "base":
            return 1 if inverted else 0
        size = 0 if twin(net) else cone_size(net)
        return size + (1 if inverted else 0)

    def rectify(key):
        if key not in base.sinks:
            return None
        old_net = base.sinks[key]
        old = base_signature[old_net]
        target = new_signature[new.sinks[key]]
        literals = []
        for net in cone_nets(new, new.sinks[key]):
            literals.append((("new", net, False), new_signature[net]))
            literals.append((("new", net, True), mask ^ new_signature[net]))
        for net in cone_nets(base, old_net):
            if net == old_net:
                continue
            literals.append((("base", net, False), base_signature[net]))
            literals.append((("base", net, True), mask ^ base_signature[net]))
        best = None
        for form in ("or", "and"):
            if form == "or":
                # N = O | X: X covers N & ~O and stays inside N
                need, inside = target & (mask ^ old), target
                if old & (mask ^ target):
                    continue
            else:
                # N = O & X, written as ~N = ~O | ~X
                need, inside = (mask ^ target) & old, mask ^ target
                if (mask ^ old) & target:
                    continue
            covering = [(literal, value) for literal, value in literals if value & need == need]
            for literal, value in covering:
                if value & (mask ^ inside) == 0:
                    cost = literal_cost(literal)
                    if best is None or cost < best[0]:
                        best = (cost, form, [literal])
            # Pairs among the literals that stray least outside the new function
            covering.sort(key=lambda item: (ones(item[1] & (mask ^ inside)), literal_cost(item[0])))
            covering = covering[:600]
            for first in range(len(covering)):
                literal, value = covering[first]
                for second in range(first + 1, len(covering)):
                    other, other_value = covering[second]
                    if value & other_value & (mask ^ inside) == 0:
                        cost = literal_cost(literal) + literal_cost(other) + 1
                        if best is None or cost < best[0]:
                            best = (cost, form, [literal, other])
        return best

    # Write a difference term: for OR the literals are ANDed, for AND their complements are ORed
    def term(form, literals):
        parts = []
        for origin, net, inverted in literals:
            text = operand(net) if origin == "new" else base_text(net)
            if form == "and":
                inverted = not inverted
            parts.append(("~" if inverted else "") + text)
        joined = " & ".join(parts)
        return f"({joined})" if form == "or" else f"~({joined})"

    cut = {}
    gates = {}
    outputs = []
    rectified = {}
    for key in changed:
        net = new.sinks[key]
        if new_signature[net] in (0, mask):
            outputs.append((key, ("const", 1 if new_signature[net] else 0)))
            continue
        found = twin(net)
        if found:
            outputs.append((key, found))
            continue
        whole = cone_size(net)
        difference = rectify(key)
        if difference and difference[0] + 1 < whole:
            size, form, literals = difference
            print(f"patch: {key} keeps its base net {base.sinks[key]} and takes the difference ({form} of "
                  f"{len(literals)} literals, about {size + 1} gates against {whole} for the whole cone)")
            for origin, part, inverted in literals:
                if origin == "new":
                    if twin(part) is None:
                        cone(part, cut, gates)
                    else:
                        cut[part] = twin(part)
            rectified[key] = (form, base.sinks[key], literals)
            outputs.append((key, ("patch", key)))
        else:
            print(f"patch: {key} takes its whole cone of {whole} gates")
            cone(net, cut, gates)
            outputs.append((key, ("patch", net)))

    # Write the patch as a module of assignments, with the base nets as inputs
    # Take one of two base nets of opposite function through an inverter, so that the mapping sees them as one signal
    # (a load enable and its complement become a multiplexer's select) and loads one driver less
    complement = {}

    def base_text(net):
        return "~" + port(complement[net]) if net in complement else port(net)

    def operand(source):
        kind, target = cut.get(source, ("patch", source))
        if kind == "const":
            return "1'b" + str(target)
        if kind == "base" and target in complement:
            return "~" + port(complement[target])
        return port(str(target))

    def port(net):
        return "\\" + net + " "

    inputs = sorted({target for kind, target in cut.values() if kind == "base"} |
                    {base_net for form, base_net, literals in rectified.values()} |
                    {net for form, base_net, literals in rectified.values()
                     for origin, net, inverted in literals if origin == "base"})
    by_signature = {}
    for net in inputs:
        opposite = mask ^ base_signature[net]
        if opposite in by_signature and base_signature[net] not in (0, mask):
            complement[net] = by_signature[opposite]
            print(f"patch: {net} is taken as the complement of {by_signature[opposite]}")
        else:
            by_signature.setdefault(base_signature[net], net)
    inputs = [net for net in inputs if net not in complement]
    registers = sorted({target for kind, target in cut.values() if kind == "new"})
    logic_outputs = [(key, target) for key, (kind, target) in outputs if kind == "patch"]
    with open(f"{arguments.out}/patch.v", "w") as handle:
        handle.write("// Generated by scripts/patch_logic.py from the base layout's netlist and the new synthesis; "
                     "do not edit\n")
        handle.write("module sonar_rx_patch (\n")
        ports = [f"  input  {port(net)}" for net in inputs + registers]
        ports += [f"  output {port('point_' + str(number))}" for number, _ in enumerate(logic_outputs)]
        handle.write(",\n".join(ports) + "\n);\n")
        for net in gates:
            handle.write(f"  wire {port(net)};\n")


        for net, (cell, instance, pin) in gates.items():
            function = cells[cell]["pins"][pin]["function"]
            expression = compile_function(function, cells[cell]["pins"])
            for input_pin, source in new.inputs_of(instance).items():
                expression = expression.replace(f"v[{input_pin!r}]", operand(source))
            expression = expression.replace("MASK ^ ", "~").replace("MASK", "1'b1")
            handle.write(f"  assign {port(net)} = {expression};  // {cell} {instance}\n")
        for number, (key, net) in enumerate(logic_outputs):
            if key in rectified:
                form, base_net, literals = rectified[key]
                text = f"({base_text(base_net)} {'|' if form == 'or' else '&'} {term(form, literals)})"
            else:
                text = operand(net)
            handle.write(f"  assign {port('point_' + str(number))} = {text};  // {key}\n")
        handle.write("endmodule\n")

    # List the base nets of the same function as each base net that the patch takes
    taken = set(inputs) | {target for key, (kind, target) in outputs if kind == "base"}
    with open(f"{arguments.out}/alternates.json", "w") as handle:
        json.dump({net: index.get(base_signature[net], [net]) for net in sorted(taken)}, handle, indent=1)

    # List the points and what drives each
    with open(f"{arguments.out}/points.tsv", "w") as handle:
        handle.write("# Generated by scripts/patch_logic.py; do not edit\n")
        handle.write("# point\tregister\tpin\tdriven by\tnet\n")
        number = 0
        for key, (kind, target) in outputs:
            register, pin = key.split("/")
            instance = [i for c, i, p in new.instances if key_of(i, pin) == key]
            if kind == "patch":
                handle.write(f"point_{number}\t{register}\t{pin}\tpatch\tpoint_{number}\n")
                number += 1
            else:
                handle.write(f"-\t{register}\t{pin}\t{kind}\t{target}\n")
        for register in new_registers:
            cell = [c for c, i, p in new.instances if key_of(i, "Q").split("/")[0] == register]
            handle.write(f"new\t{register}\t{cell[0] if cell else '-'}\t-\t"
                         f"{'patch_' + re.sub(chr(92) + 'W', '_', register).strip('_') + '_q'}\n")

    print(f"patch: {len(gates)} gates of the new netlist in the cones, {len(inputs)} base nets taken, "
          f"{len(registers)} new register outputs")
    for key, (kind, target) in outputs:
        print(f"patch: point {key} from {kind} {target}")


if __name__ == "__main__":
    main()
