#!/usr/bin/env python3
# Spare cell plan of a functional patch

import argparse
import json
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from patch_logic import fail, read_liberty, read_netlist  # noqa: E402

MAX_FANOUT = 8
REPEAT_DISTANCE = 60.0
KINDS = {
    "sg13g2_nand2_1": "nand2", "sg13g2_nor2_1": "nor2", "sg13g2_a21oi_1": "aoi21", "sg13g2_o21ai_1": "oai21",
    "sg13g2_inv_2": "inv", "sg13g2_buf_2": "buf", "sg13g2_mux2_1": "mux2",
}
FLOP_KINDS = ("dff", "dffr")


def main():
    parser = argparse.ArgumentParser(description="spare cell plan of a functional patch")
    parser.add_argument("--patch", required=True, help="folder of the patch logic")
    parser.add_argument("--mapped", required=True, help="patch logic mapped onto the spare cells' kinds")
    parser.add_argument("--base", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    inputs, outputs, instances = read_netlist(arguments.base, cells)
    loads = defaultdict(int)
    members = defaultdict(list)
    driver_of = {}
    driver_cell = {}
    for cell, instance, pins in instances:
        library = cells.get(cell)
        for pin, net in pins.items():
            info = library["pins"].get(pin) if library else None
            if info and info["direction"] == "output":
                driver_of[net] = instance
                driver_cell[net] = cell
                members[net].append(instance)
            elif info is None or info["direction"] == "input":
                if cell.startswith("sg13g2_fill") or cell == "sg13g2_antennanp":
                    continue
                loads[net] += 1
                members[net].append(instance)
    for port in outputs:
        loads[port] += 1
    async_nets = {pins[pin] for cell, instance, pins in instances for pin in ("RESET_B", "SET_B")
                  if pin in pins and cell.startswith("sg13g2_") and not instance.startswith("spare_")}

    # Places of the layout's cells, and its spare cells by kind
    places = {}
    spares = defaultdict(list)
    with open(arguments.def_file) as handle:
        for line in handle:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
                spare = re.fullmatch(r"spare_(\d+)_([a-z0-9]+)_(\d+)", name)
                if spare:
                    spares[spare.group(2)].append(name)
    if not spares:
        fail(f"no spare cells in {arguments.def_file}")

    def place_of_net(net):
        if net in driver_of and driver_of[net] in places:
            return places[driver_of[net]]
        return None

    # Read the patch: points, new registers and base nets of equal function
    points, registers = [], {}
    with open(f"{arguments.patch}/points.tsv") as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "new":
                registers[fields[4]] = fields[1]
            else:
                points.append(fields)
    alternates = json.load(open(f"{arguments.patch}/alternates.json"))
    mapped_inputs, mapped_outputs, mapped = read_netlist(arguments.mapped, cells)
    for cell, instance, pins in mapped:
        if cell not in KINDS:
            fail(f"the mapped patch uses {cell}, which no spare cell is")

    # Base instance of each changed register, by name without the synthesis suffix
    base_registers = {}
    for cell, instance, pins in instances:
        base_registers[re.sub(r"\$_[A-Za-z0-9_]+_$", "", instance)] = instance

    used = set()

    def nearest(kinds, place):
        free = [name for kind in kinds for name in spares[kind] if name not in used]
        if not free:
            fail(f"no free spare cell of kind {'/'.join(kinds)}")
        best = min(free, key=lambda name: (abs(places[name][0] - place[0]) + abs(places[name][1] - place[1]), name))
        used.add(best)
        return best

    def centre(found):
        found = [place for place in found if place]
        if not found:
            return None
        return (sum(p[0] for p in found) / len(found), sum(p[1] for p in found) / len(found))

    # Put each new register on the free spare flop nearest its siblings (the same name with another index); one without
    # siblings goes beside the others, whose logic it feeds, or else nearest what feeds it
    register_spare = {}
    anchors = {}
    for q_net, register in sorted(registers.items(), key=lambda item: item[1]):
        pattern = re.compile(re.escape(re.sub(r"\[\d+\]$", "", register)) + r"\[\d+\]$")
        siblings = [places[base_registers[name]] for name in base_registers
                    if pattern.fullmatch(name) and base_registers[name] in places]
        if siblings:
            anchors[register] = centre(siblings)
    for q_net, register in sorted(registers.items(), key=lambda item: item[1]):
        if register in anchors:
            continue
        anchor = centre(list(anchors.values())) or centre([place_of_net(fields[4]) for fields in points
                                                           if fields[1] == register and fields[3] == "base"])
        if anchor is None:
            fail(f"no place to anchor the new register {register}")
        anchors[register] = anchor
    for register in sorted(anchors):
        register_spare[register] = nearest(FLOP_KINDS, anchors[register])

    # Where each point's register lies
    def register_place(register):
        if register in register_spare:
            return places[register_spare[register]]
        return places[base_registers[register]]

    # Nets of the mapped logic: the module's inputs are base nets or new register outputs, its outputs points
    point_targets = {fields[0]: fields[1] for fields in points if fields[3] == "patch"}
    net_place = {}
    for net in mapped_inputs:
        if net in registers:
            net_place[net] = places[register_spare[registers[net]]]
        else:
            net_place[net] = place_of_net(net)
    for net in mapped_outputs:
        net_place[net] = register_place(point_targets[net])

    # Place the gates where their nets pull them, a few rounds of averaging
    gate_place = {}
    for round_number in range(8):
        for cell, instance, pins in mapped:
            found = [net_place.get(net) for net in pins.values()]
            found += [gate_place.get(other) for other_cell, other, other_pins in mapped
                      if other != instance and set(other_pins.values()) & set(pins.values())]
            place = centre(found)
            if place:
                gate_place[instance] = place
    gate_spare = {}
    for cell, instance, pins in sorted(mapped, key=lambda item: gate_place.get(item[1], (0, 0))):
        if instance not in gate_place:
            fail(f"no place for the patch gate {instance}")
        gate_spare[instance] = nearest([KINDS[cell]], gate_place[instance])

    # Refine the choice by moves and swaps that shorten the patch's wire and, four times as much, the longest path into
    # each point. A base net counts from its nearest cell; the other nets by their half-perimeter.
    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def base_places(net):
        found = [places[inst] for name in alternates.get(net, [net]) for inst in members.get(name, []) if inst in places]
        return found or [place_of_net(net)]

    fixed_places = {net: base_places(net) for net in mapped_inputs if net not in registers}
    # The new registers stay beside their siblings, whose timing they share; only the gates move
    item_kind = {instance: [KINDS[cell]] for cell, instance, pins in mapped}
    assigned = dict(gate_spare)
    assigned.update(register_spare)

    def wire():
        total = 0.0
        nets = defaultdict(list)
        for cell, instance, pins in mapped:
            for pin, net in pins.items():
                nets[net].append(places[assigned[instance]])
        for net, found in nets.items():
            if net in registers:
                found = found + [places[assigned[registers[net]]]]
            elif net in mapped_outputs:
                found = found + [register_place(point_targets[net])]
            elif net in fixed_places:
                # A base net's new branch loads a driver that was sized without it: count it twice
                total += 2 * sum(min(distance(place, other) for other in fixed_places[net]) for place in found)
                continue
            xs = [place[0] for place in found]
            ys = [place[1] for place in found]
            total += max(xs) - min(xs) + max(ys) - min(ys)
        for fields in points:
            if fields[1] in register_spare and fields[3] == "base":
                total += min(distance(places[assigned[fields[1]]], other) for other in base_places(fields[4]))
        return total

    def register_place(register):
        if register in assigned:
            return places[assigned[register]]
        return places[base_registers[register]]

    # Longest wire path through each cone, from a base net's nearest cell or a register to the point's register, as a
    # stand-in for its delay: every gate and wire on it adds to a path that starts late in the register file's decode
    driver_gate = {}
    for cell, instance, pins in mapped:
        for pin, net in pins.items():
            if cells[cell]["pins"][pin]["direction"] == "output":
                driver_gate[net] = instance

    def paths():
        reach = {}

        def arrival(instance):
            if instance in reach:
                return reach[instance]
            cell, pins = gate_of[instance]
            here = places[assigned[instance]]
            worst = 0.0
            for pin, net in pins.items():
                if cells[cell]["pins"][pin]["direction"] != "input":
                    continue
                if net in driver_gate:
                    source = driver_gate[net]
                    worst = max(worst, arrival(source) + distance(places[assigned[source]], here))
                elif net in registers:
                    worst = max(worst, distance(places[assigned[registers[net]]], here))
                elif net in fixed_places:
                    worst = max(worst, min(distance(here, other) for other in fixed_places[net]))
            reach[instance] = worst
            return worst

        total = 0.0
        for net in mapped_outputs:
            source = driver_gate[net]
            total += arrival(source) + distance(places[assigned[source]], register_place(point_targets[net]))
        return total

    gate_of = {instance: (cell, pins) for cell, instance, pins in mapped}

    def cost():
        return 4 * paths() + wire()

    before = wire()
    improved = True
    while improved:
        improved = False
        for item in sorted(item_kind):
            for kind in item_kind[item]:
                for candidate in spares[kind]:
                    if candidate == assigned[item]:
                        continue
                    holder = next((other for other, spare in assigned.items() if spare == candidate), None)
                    if holder is not None and (holder not in item_kind or set(item_kind[holder]) != set(item_kind[item])):
                        continue
                    current = cost()
                    old_spare = assigned[item]
                    assigned[item] = candidate
                    if holder is not None:
                        assigned[holder] = old_spare
                    if cost() < current - 1e-6:
                        improved = True
                        used.discard(old_spare)
                        used.add(candidate)
                        if holder is not None:
                            used.add(old_spare)
                    else:
                        assigned[item] = old_spare
                        if holder is not None:
                            assigned[holder] = candidate
    gate_spare = {instance: assigned[instance] for cell, instance, pins in mapped}
    register_spare = {register: assigned[register] for register in register_spare}
    print(f"plan: patch wire estimate {before:.0f} um from the nearest spares, {wire():.0f} um after moves and swaps "
          f"that shorten the longest path into each point ({paths():.0f} um summed over the points)")
    for register, spare in sorted(register_spare.items()):
        print(f"plan: new register {register} on {spare}")
    for cell, instance, pins in mapped:
        print(f"plan: {instance} ({cell}) on {gate_spare[instance]}")

    # Choose each base net among those of the same function: the nearest with room for another load
    added = defaultdict(int)

    # An asynchronous set or reset is taken only from a net that already drives such pins, so that it stays on the
    # reset tree and under its wire rule, never from a logic net that happens to carry the same function
    def base_net(net, place, pin=None):
        choices = alternates.get(net, [net])
        if pin in ("RESET_B", "SET_B"):
            choices = [name for name in choices if name in async_nets]
            if not choices:
                fail(f"no net of the function of {net} drives a set or reset pin")
        # A driver of the smallest size counts three times as far, since the new branch adds its wire to every path
        # through that driver (a buf_1 copy of the idle access, loaded so, cost a release 1.3 read path 0.55 ns)
        def reach(name):
            where = place_of_net(name) or (1e9, 1e9)
            weak = re.search(r"_1$", driver_cell.get(name, "")) is not None
            return (abs(where[0] - place[0]) + abs(where[1] - place[1])) * (3 if weak else 1)

        choices = sorted(choices, key=lambda name: (reach(name), name))
        for name in choices:
            if loads[name] + added[name] < MAX_FANOUT:
                added[name] += 1
                return name
        fail(f"every net of the function of {net} already drives {MAX_FANOUT} loads")

    # Write the connections
    rows = []
    internal = {}
    for cell, instance, pins in mapped:
        spare = gate_spare[instance]
        for pin, net in sorted(pins.items()):
            direction = cells[cell]["pins"][pin]["direction"]
            if net in mapped_outputs:
                target = f"patch_{net}"
            elif net in registers:
                target = net
            elif net in mapped_inputs:
                target = base_net(net, places[spare]) if direction == "input" else fail(f"{instance} drives {net}")
            else:
                target = internal.setdefault(net, f"patch_net_{len(internal)}")
            rows.append(("connect", spare, pin, target))
    for fields in points:
        number, register, pin, kind, target = fields
        inst = register_spare.get(register) or base_registers.get(register)
        if inst is None:
            fail(f"no instance for the point {register}/{pin}")
        if kind == "patch":
            net = f"patch_{number}"
        elif kind == "base":
            if loads.get(target, 0) == 0 and target not in driver_of:
                fail(f"the point {register}/{pin} takes {target}, which the layout lacks")
            net = base_net(target, places[inst], pin)
        elif kind == "new":
            net = target
        else:
            fail(f"the point {register}/{pin} is held at {target}, which the plan does not take")
        rows.append(("connect", inst, pin, net))
    for q_net, register in sorted(registers.items(), key=lambda item: item[1]):
        rows.append(("connect", register_spare[register], "Q", q_net))
        rows.append(("register", register_spare[register], register, "-"))

    # Give a base net with a driver of the smallest size a spare buffer beside its driver when the patch's pins lie far
    # from its cells, so that the long new wire hangs on the buffer and not on the driver's other paths
    repeated = 0
    for base in sorted({row[3] for row in rows if row[0] == "connect" and row[3] in driver_of}):
        if not re.search(r"_1$", driver_cell.get(base, "")) or driver_of[base] not in places:
            continue
        taken = [index for index, row in enumerate(rows) if row[3] == base and row[2] not in ("RESET_B", "SET_B")
                 and row[1] in places]
        cells_of_net = [places[inst] for inst in members[base] if inst in places]
        far = [index for index in taken
               if min(distance(places[rows[index][1]], other) for other in cells_of_net) > REPEAT_DISTANCE]
        if not far:
            continue
        free = [name for name in spares["buf"] if name not in used
                and distance(places[name], places[driver_of[base]]) <= REPEAT_DISTANCE]
        if not free:
            print(f"plan: {base} (driven by {driver_cell[base]}) has no free spare buffer near its driver")
            continue
        buffer = min(free, key=lambda name: (distance(places[name], places[driver_of[base]]), name))
        used.add(buffer)
        branch = f"patch_repeat_{repeated}"
        repeated += 1
        for index in far:
            rows[index] = (rows[index][0], rows[index][1], rows[index][2], branch)
        rows.append(("connect", buffer, "A", base))
        rows.append(("connect", buffer, "X", branch))
        print(f"plan: {base} (driven by {driver_cell[base]}) reaches {len(far)} far pins through {buffer}")

    with open(f"{arguments.out}/plan.tsv", "w") as handle:
        handle.write("# Generated by scripts/patch_plan.py; do not edit\n")
        handle.write("# action\tinstance\tpin or register\tnet\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"plan: {len(gate_spare)} spare gates and {len(register_spare)} spare flops, "
          f"{len(rows)} rows in {arguments.out}/plan.tsv")
    for name, count in sorted(added.items()):
        print(f"plan: {name} takes {count} more load(s), {loads[name] + count} in all")


if __name__ == "__main__":
    main()
