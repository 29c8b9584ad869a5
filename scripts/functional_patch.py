#!/usr/bin/env python3
"""Computes a metal-only functional patch: the logic by which a patched RTL's synthesized netlist differs from a
routed start netlist, built on the start's free spare cells, and the loads that move onto it."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
import zlib
from collections import ChainMap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_logic import (Model, Patterns, Stimulus, compiled, function_pins, parse_function, popcount, read_liberty,
                           read_verilog, register_key, verilog_expression)


class PatchError(Exception):
    pass


# places in the start database

def read_places(def_file, lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    text = Path(def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    places = {}
    section = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S).group(1)
    pattern = r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for name, master, x, y in re.findall(pattern, section, re.M):
        width, height = sizes.get(master, (0.0, 0.0))
        places[name] = (int(x) / units + width / 2, int(y) / units + height / 2)
    section = re.search(r"^PINS \d+ ;$(.*?)^END PINS$", text, re.M | re.S)
    if section:
        for entry in section.group(1).split("\n    - ")[1:]:
            found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if found:
                places[("port", entry.split()[0])] = (int(found.group(1)) / units, int(found.group(2)) / units)
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# logic built from the nets that a target may read

class Builder:
    """Builds wanted values from allowed nets. A patched net whose values equal an allowed net, or its
    complement, becomes that net; any other copies its driving gate and recurses into the gate's inputs."""

    def __init__(self, patched, values, mask):
        self.patched = patched
        self.values = values
        self.mask = mask
        self.gate_of = {gate[0]: gate for gate in patched.gates}
        self.nodes = []
        self.pool = []
        self.pool_values = {}
        # A net that matches the wanted values only where care is set is taken on at least this many patterns of
        # each value, since fewer match by chance.
        self.evidence = 64

    def node(self, *content):
        self.nodes.append(content)
        return len(self.nodes) - 1

    def leaf(self, value, leaves, forbidden):
        # A net that rarely toggles can equal another on every pattern by chance, so such a net is built from
        # its inputs instead.
        if min(popcount(value), popcount(~value & self.mask)) < self.evidence:
            return None
        for inverted, wanted in ((False, value), (True, ~value & self.mask)):
            for candidate in leaves.get(wanted, ()):
                if candidate not in forbidden:
                    return candidate, inverted
        return None

    def build(self, net, leaves, forbidden, memo):
        if net in memo:
            return memo[net]
        value = self.values[net]
        if value in (0, self.mask):
            memo[net] = self.node("const", 1 if value else 0)
            return memo[net]
        found = self.leaf(value, leaves, forbidden)
        if found:
            leaf = self.node("leaf", found[0])
            memo[net] = self.node("not", leaf) if found[1] else leaf
            return memo[net]
        gate = self.gate_of.get(net)
        if gate is None or gate[3] is None:
            raise PatchError(f"patched net {self.patched.names[net]} matches no start net")
        if gate[3] in self.patched.clock_gates:
            raise PatchError(f"patched net {self.patched.names[net]} is a gated clock")
        cell = self.patched.library[self.patched.netlist.masters[gate[3]]]
        pins = self.patched.netlist.cells[gate[3]]
        output = next(pin for pin in cell.outputs if pins.get(pin) is not None and self.patched.index[pins[pin]] == net)
        function = cell.outputs[output]
        inputs = {pin: self.build(self.patched.index[pins[pin]], leaves, forbidden, memo)
                  for pin in cell.inputs if pin in function_pins(function)}
        memo[net] = self.node("gate", function, inputs)
        return memo[net]

    def cost(self, net, leaves, forbidden, cap):
        """The gates that build would copy for the net, or None beyond the cap."""
        seen = set()
        count = 0
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            value = self.values[current]
            if value in (0, self.mask) or self.leaf(value, leaves, forbidden):
                continue
            gate = self.gate_of.get(current)
            if gate is None or gate[3] is None or gate[3] in self.patched.clock_gates:
                return None
            count += 1
            if count > cap:
                return None
            frontier.extend(gate[2])
        return count

    def cheapest(self, want, care, leaves, forbidden, cap, tried=300):
        """The allowed or patched net, or its complement, that equals the wanted values where care is set and
        costs the fewest gates: (gates, kind, net, inverted, value), or None."""
        mask = self.mask
        want &= care
        if care != mask:
            zeros = popcount(~want & care & mask) if want != care else self.evidence
            if min(popcount(want), zeros) < self.evidence:
                return None
        if care == mask:
            found = self.leaf(want, leaves, forbidden)
            if found:
                return (0, "leaf", found[0], found[1], want)
        else:
            for value, nets in leaves.items():
                for inverted in (False, True):
                    if value not in (0, mask) and ((~value if inverted else value) & care) == want:
                        for net in nets:
                            if net not in forbidden:
                                return (0, "leaf", net, inverted, (~value & mask) if inverted else value)
        best = self.small(want, care, leaves, forbidden)
        passing = []
        for net, value in enumerate(self.values):
            if value in (0, mask):
                continue
            if (value & care) == want:
                passing.append((self.patched.level.get(net, 0), net, False))
            elif (~value & care) == want:
                passing.append((self.patched.level.get(net, 0), net, True))
        for level, net, inverted in sorted(passing)[:tried]:
            count = self.cost(net, leaves, forbidden, cap if best is None else min(cap, best[0] - 1))
            if count is not None and (best is None or count < best[0]):
                value = self.values[net]
                best = (count, "patched", net, inverted, (~value & mask) if inverted else value)
        return best

    def small(self, want, care, leaves, forbidden):
        """An AND or OR of two or three literals of the pool nets (those beside the new registers' first gates)
        that equals the wanted values where care is set: one gate."""
        mask = self.mask
        literals = []
        for net in self.pool:
            if net in forbidden:
                continue
            value = self.pool_values[net]
            literals.append(((net, False), value))
            literals.append(((net, True), ~value & mask))
        wanted = want & care
        for size in (2, 3):
            for first in range(len(literals)):
                for second in range(first + 1, len(literals)):
                    if literals[first][0][0] == literals[second][0][0]:
                        continue
                    thirds = range(second + 1, len(literals)) if size == 3 else [None]
                    for third in thirds:
                        chosen = [literals[first], literals[second]] + ([literals[third]] if third is not None else [])
                        if len({item[0][0] for item in chosen}) < size:
                            continue
                        conjunction = mask
                        disjunction = 0
                        for item in chosen:
                            conjunction &= item[1]
                            disjunction |= item[1]
                        if conjunction & care == wanted:
                            return (1, "and", tuple(item[0] for item in chosen), False, conjunction)
                        if disjunction & care == wanted:
                            return (1, "or", tuple(item[0] for item in chosen), False, disjunction)
        return None

    def plan(self, old, want, care, leaves, forbidden, cap):
        """The cheapest way to the wanted values where care is set: a net as it stands, the old net AND or OR
        another, or a select between the old net and another on a condition that holds wherever they differ.
        Returns (gates, plan, value)."""
        mask = self.mask
        choices = []
        found = self.cheapest(want, care, leaves, forbidden, cap)
        if found:
            choices.append((found[0], ("net", found), found[4]))
        if old is not None and old[0] not in forbidden:
            net, value = old
            if want & ~value & care == 0:
                found = self.cheapest(want, care & value, leaves, forbidden, cap)
                if found:
                    choices.append((found[0] + 1, ("and", net, found), value & found[4]))
            if value & ~want & care == 0:
                found = self.cheapest(want, care & ~value & mask, leaves, forbidden, cap)
                if found:
                    choices.append((found[0] + 1, ("or", net, found), value | found[4]))
            condition = self.cheapest(mask, (want ^ value) & care, leaves, forbidden, cap)
            if condition:
                found = self.cheapest(want, care & condition[4], leaves, forbidden, cap)
                if found:
                    choices.append((condition[0] + found[0] + 1, ("select", net, condition, found),
                                    (value & ~condition[4] | found[4] & condition[4]) & mask))
        if not choices:
            return None
        return min(choices, key=lambda item: item[0])

    def make(self, plan, leaves, forbidden, memo):
        def literal(item):
            node = self.node("leaf", item[0])
            return self.node("not", node) if item[1] else node

        def made(found):
            count, kind, net, inverted, value = found
            if kind in ("and", "or"):
                names = "ABC"[:len(net)]
                function = (" * " if kind == "and" else " + ").join(names)
                return self.node("gate", function, {name: literal(item) for name, item in zip(names, net)})
            node = self.node("leaf", net) if kind == "leaf" else self.build(net, leaves, forbidden, memo)
            return self.node("not", node) if inverted else node

        if plan[0] == "net":
            return made(plan[1])
        old = self.node("leaf", plan[1])
        if plan[0] == "and":
            return self.node("gate", "A * B", {"A": old, "B": made(plan[2])})
        if plan[0] == "or":
            return self.node("gate", "A + B", {"A": old, "B": made(plan[2])})
        return self.node("gate", "(A * !S) + (B * S)", {"A": old, "B": made(plan[3]), "S": made(plan[2])})


class Working:
    """The start netlist as the patch changes it: moved pins read new nets, whose values are given."""

    def __init__(self, start, start_values, patched, patched_values, mask):
        self.start = start
        self.values = list(start_values)
        self.patched = patched
        self.target = patched_values
        self.mask = mask
        self.builder = Builder(patched, patched_values, mask)
        self.readers = {}
        self.gates_of = {}
        for number, gate in enumerate(start.gates):
            for net in gate[2]:
                self.readers.setdefault(net, []).append(number)
            self.gates_of.setdefault(gate[3], []).append(number)
        self.point_pins = {}
        self.point_nets = {}
        for key, (kind, target) in start.points.items():
            if kind == "next":
                for pin in start.registers[target].pins:
                    self.point_pins.setdefault((target, pin), []).append(key)
            elif key[0] == "port":
                self.point_nets.setdefault(target, []).append(key)
            else:
                self.point_pins.setdefault((key[1], key[2]), []).append(key)
                self.point_nets.setdefault(target, []).append(key)
        self.moves = {}
        self.origin = {}
        self.registers = {}
        self.targets = []
        self.zero = self.new_net(0, "constant")
        self.one = self.new_net(mask, "constant")

    def new_net(self, value, origin):
        self.values.append(value)
        self.origin[len(self.values) - 1] = origin
        return len(self.values) - 1

    def add_register(self, key, name):
        pins = self.patched.netlist.cells[name]
        cell = self.patched.library[self.patched.netlist.masters[name]]
        for pin in cell.outputs:
            if pins.get(pin) is not None:
                net = self.new_net(self.target[self.patched.index[pins[pin]]], ("register", key, pin))
                self.registers.setdefault(key, {})[pin] = net

    def set_pool(self, register_nets):
        """Start nets that equal an input of a patched gate that reads a new register, with the new registers'
        outputs: the literals from which small gating logic is made."""
        patched, mask = self.patched, self.mask
        by_value = {}
        for net in range(self.start.size):
            if net not in self.start.clock_nets and self.values[net] not in (0, mask):
                by_value.setdefault(self.values[net], net)
        pool = [net for pins in self.registers.values() for net in pins.values()]
        for register_net in register_nets:
            for instance, pin in patched.loads.get(register_net, []):
                for other, name in patched.netlist.cells[instance].items():
                    if name is None or other in patched.library[patched.netlist.masters[instance]].outputs:
                        continue
                    value = self.target[patched.index[name]]
                    found = by_value.get(value, by_value.get(~value & mask))
                    if found is not None and found not in pool:
                        pool.append(found)
        self.builder.pool = pool
        self.builder.pool_values = {net: self.values[net] for net in pool}
        return pool

    def read(self, instance, pin, net, overlay, trial):
        moved = trial.get((instance, pin)) if trial else None
        if moved is None:
            moved = self.moves.get((instance, pin))
        if moved is not None:
            return self.values[moved]
        return overlay.get(net, self.values[net]) if overlay else self.values[net]

    def gate_value(self, gate, overlay, trial):
        output, function, arguments, name, inputs = gate
        return function(*[self.read(name, pin, net, overlay, trial) for net, pin in zip(arguments, inputs)], self.mask)

    def point_value(self, key, overlay=None, trial=None):
        kind, target = self.start.points[key]
        if kind == "net":
            if key[0] == "port":
                return overlay.get(target, self.values[target]) if overlay else self.values[target]
            return self.read(key[1], key[2], target, overlay, trial)
        register = self.start.registers[target]
        pins = self.start.netlist.cells[target]
        arguments = [self.read(target, pin, self.start.index[pins[pin]], overlay, trial) if pins.get(pin) is not None
                     else 0 for pin in register.pins]
        state = register.next_state(*arguments, self.mask)
        return state ^ (self.mask if register.negative else 0)

    def wanted(self, key):
        return self.patched.point_value(key, self.target, self.mask)

    def mismatched(self):
        return [key for key in self.patched.points if key in self.start.points and self.point_value(key) != self.wanted(key)]

    def loads(self, net):
        return [load for load in self.start.loads.get(net, []) if load not in self.moves and load[0] in self.start.netlist.cells]

    def downstream(self, pins):
        """Gates after the given input pins in topological order, the compare points that they reach, and their nets."""
        chosen = set()
        seen = set()
        points = set()
        frontier = []
        for instance, pin in pins:
            points.update(self.point_pins.get((instance, pin), []))
            for number in self.gates_of.get(instance, []):
                if pin in self.start.gates[number][4]:
                    chosen.add(number)
                    frontier.append(self.start.gates[number][0])
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            points.update(self.point_nets.get(net, []))
            for instance, pin in self.start.loads.get(net, []):
                points.update(self.point_pins.get((instance, pin), []))
            for number in self.readers.get(net, []):
                if number not in chosen:
                    chosen.add(number)
                    frontier.append(self.start.gates[number][0])
        points = [key for key in points if key in self.patched.points]
        return [self.start.gates[number] for number in sorted(chosen)], points, seen

    def trial(self, moves, reach=None):
        """Values of the compare points that the moves reach, and of the nets after them."""
        gates, points, seen = reach or self.downstream(list(moves))
        overlay = {}
        for gate in gates:
            overlay[gate[0]] = self.gate_value(gate, overlay, moves)
        return {key: self.point_value(key, overlay, moves) for key in points}, overlay

    def allowed(self, forbidden):
        """Nets by value that logic may read: no clock net, output port or helper, and none of the forbidden."""
        start = self.start
        leaves = {}
        targets = {target["net"] for target in self.targets}
        for net, value in enumerate(self.values):
            if net in forbidden or net in start.clock_nets:
                continue
            if net >= start.size and net not in targets and self.origin[net][0] != "register":
                continue
            if net < start.size and start.netlist.ports.get(start.names[net]) == "output":
                continue
            leaves.setdefault(value, []).append(net)
        # an input is read behind its buffer where one carries it, so input ports come last
        for nets in leaves.values():
            nets.sort(key=lambda net: net < start.size and start.netlist.ports.get(start.names[net]) == "input")
        return leaves

    def move(self, old, loads, value, origin, reach=None):
        new = self.new_net(value, origin)
        moves = {load: new for load in loads}
        values, overlay = self.trial(moves, reach)
        self.moves.update(moves)
        for net, changed in overlay.items():
            self.values[net] = changed
        self.targets.append(dict(kind=origin[0], old=old, net=new, loads=list(loads), origin=origin))
        return new

    def coverage(self, points, buckets=None):
        """For each start net, the given compare points after it, as a bit set; with buckets, each point sets one
        of that many bits by its hash, which estimates how many points a net reaches."""
        start = self.start
        if buckets:
            bits = {key: 1 << (zlib.crc32(repr(key).encode()) % buckets) for key in points}
        else:
            bits = {key: 1 << position for position, key in enumerate(points)}
        cover = {}
        for key in points:
            kind, target = start.points[key]
            if kind == "next":
                pins = start.netlist.cells[target]
                for pin in start.registers[target].pins:
                    if pins.get(pin) is not None and (target, pin) not in self.moves:
                        net = start.index[pins[pin]]
                        cover[net] = cover.get(net, 0) | bits[key]
            elif key[0] == "port" or (key[1], key[2]) not in self.moves:
                cover[target] = cover.get(target, 0) | bits[key]
        for output, function, arguments, name, inputs in reversed(start.gates):
            bit = cover.get(output)
            if bit:
                for net, pin in zip(arguments, inputs):
                    if (name, pin) not in self.moves:
                        cover[net] = cover.get(net, 0) | bit
        return cover

    def rectify(self, cap, tried, share=0.25):
        """Single-net rectification: a start net whose loads, all moved onto one new net, can set right every
        compare point after them. Forcing the net to 0 and to 1 shows, pattern by pattern, the value that it
        needs (either serves where both do), and the new net takes the cheapest logic that gives it. Nets after
        the most mismatched points are tried first, and the search repeats until no net serves."""
        start, mask = self.start, self.mask
        while True:
            mismatched = self.mismatched()
            if not mismatched:
                return
            wrong = set(mismatched)
            cover = self.coverage(mismatched)
            reached = self.coverage([key for key in self.patched.points if key in start.points], buckets=4096)
            candidates = []
            for net, bit in cover.items():
                if net in start.clock_nets or self.values[net] in (0, mask) or not self.loads(net):
                    continue
                count = popcount(bit)
                if count < share * popcount(reached.get(net, 0)):
                    continue
                candidates.append((-count, start.level.get(net, 0), net))
            candidates.sort()
            done = False
            for count, level, net in candidates[:tried]:
                loads = self.loads(net)
                reach = self.downstream(loads)
                gates, points, seen = reach
                if not any(key in wrong for key in points):
                    continue
                wanted = {key: self.wanted(key) for key in points}
                low, _ = self.trial({load: self.zero for load in loads}, reach)
                high, _ = self.trial({load: self.one for load in loads}, reach)
                zero_serves = mask
                one_serves = mask
                for key in points:
                    zero_serves &= ~(low[key] ^ wanted[key])
                    one_serves &= ~(high[key] ^ wanted[key])
                if (zero_serves | one_serves) & mask != mask:
                    continue
                care = (zero_serves ^ one_serves) & mask
                want = one_serves & care
                forbidden = set(seen)
                found = self.builder.plan((net, self.values[net]), want, care, self.allowed(forbidden), forbidden, cap)
                if found is None:
                    continue
                fixed = sum(1 for key in points if key in wrong)
                self.move(net, loads, found[2], ("rectify", net))
                print(f"Rectify: {len(loads)} loads of start net {start.names[net]} move onto new logic "
                      f"({found[1][0]}, {found[0]} gates before mapping), {fixed} compare points set right")
                done = True
                break
            if not done:
                return

    def buffered_from(self, net, copies):
        """Whether the net's driver is a buffer or inverter whose input is one of the copies."""
        start = self.start
        driver = start.driver.get(net)
        if driver is None:
            return False
        cell = start.library[start.netlist.masters[driver[0]]]
        if cell.kind != "logic" or len(cell.inputs) != 1:
            return False
        return start.pin_net(driver[0], cell.inputs[0]) in copies

    def frontier(self, at_reset, new_nets, least=1):
        """Moves start loads onto copies of the patched netlist's changed nets, nearest the new registers first. A
        changed patched net that, with the new registers at reset, equals start nets (or their complement) gives a
        new net, and each load of those start nets moves onto it where that lowers the mismatched patterns and
        sets no compare point wrong. The loads are swept until none moves, since a point after two copies of one
        signal is set right only once both have moved."""
        start, patched, mask = self.start, self.patched, self.mask
        index = {}
        for net in range(start.size):
            value = self.values[net]
            if value in (0, mask) or net in start.clock_nets or start.netlist.ports.get(start.names[net]) == "output":
                continue
            index.setdefault(value, []).append(net)
        steps = {net: 0 for net in new_nets}
        readers = {}
        for gate in patched.gates:
            for net in gate[2]:
                readers.setdefault(net, []).append(gate[0])
        frontier = list(new_nets)
        while frontier:
            net = frontier.pop(0)
            for output in readers.get(net, []):
                if output not in steps:
                    steps[output] = steps[net] + 1
                    frontier.append(output)
        candidates = sorted((step, patched.level.get(net, 0), net) for net, step in steps.items()
                            if step and at_reset[net] != self.target[net] and at_reset[net] not in (0, mask))
        cover = self.coverage(self.mismatched())
        for step, level, net in candidates:
            if not cover:
                return
            value = self.target[net]
            # Only the root of a buffer tree that carries the signal moves its loads, since the tree then carries
            # the new signal and keeps its drive.
            copies = set(index.get(at_reset[net], [])) | set(index.get(~at_reset[net] & mask, []))
            pins = {}
            for inverted in (False, True):
                for old in index.get(at_reset[net] ^ (mask if inverted else 0), []):
                    if cover.get(old) and not self.buffered_from(old, copies):
                        for load in self.loads(old):
                            pins[load] = (old, inverted)
            if not pins:
                continue
            reach = self.downstream(list(pins))
            wanted = {key: self.wanted(key) for key in reach[1]}
            wrong_before = {key for key in reach[1] if self.point_value(key) != wanted[key]}
            if len(wrong_before) < least:
                continue
            nets = {False: self.new_net(value, ("frontier", net, False)), True: self.new_net(~value & mask, ("frontier", net, True))}
            before = sum(popcount(self.point_value(key) ^ wanted[key]) for key in reach[1])

            # All loads moved, then each moved back where that sets fewer patterns wrong. A load whose move no
            # pattern shows stays moved, since its start net is the patched net's signal at reset and a rare
            # condition that the patterns miss may need it.
            moves = {load: nets[pins[load][1]] for load in pins}
            values, overlay = self.trial(moves, reach)
            errors = {key: popcount(values[key] ^ wanted[key]) for key in values}
            removed = True
            sub_reach = {}
            while removed:
                removed = False
                for load in sorted(moves):
                    if load not in sub_reach:
                        sub_reach[load] = self.downstream([load])
                    gates, points, seen = sub_reach[load]
                    trial_moves = dict(moves)
                    del trial_moves[load]
                    local = {}
                    layered = ChainMap(local, overlay)
                    for gate in gates:
                        local[gate[0]] = self.gate_value(gate, layered, trial_moves)
                    changed = {key: popcount(self.point_value(key, layered, trial_moves) ^ wanted[key]) for key in points}
                    if sum(changed.values()) < sum(errors[key] for key in points):
                        moves = trial_moves
                        overlay.update(local)
                        errors.update(changed)
                        removed = True
            current = sum(errors.values())
            chosen = set(moves)
            fixed = sum(1 for key in wrong_before if errors[key] == 0)
            if not chosen or current >= before or fixed < least:
                for number in sorted(nets.values(), reverse=True):
                    self.values.pop()
                    del self.origin[number]
                continue
            for load in chosen:
                self.moves[load] = nets[pins[load][1]]
            for changed, update in overlay.items():
                self.values[changed] = update
            for inverted, new in nets.items():
                loads = sorted(load for load in chosen if pins[load][1] == inverted)
                if loads:
                    self.targets.append(dict(kind="frontier", old=pins[loads[0]][0], net=new, loads=loads,
                                             origin=("frontier", net, inverted)))
            cover = self.coverage(self.mismatched())
            olds = sorted({start.names[pins[load][0]] for load in chosen})
            print(f"Frontier: {len(chosen)} of {len(pins)} loads of start nets {', '.join(olds)} take patched net "
                  f"{patched.names[net]} or its complement, {len(self.mismatched())} compare points left")


# mapping onto the spare masters

def write_logic(builder, roots, path):
    """The built logic as a Verilog module: leaf nets in, one output for each root."""
    leaves = sorted({content[1] for content in builder.nodes if content[0] == "leaf"})
    leaf_names = {net: f"leaf{position}" for position, net in enumerate(leaves)}
    lines = []
    names = {}
    for number, content in enumerate(builder.nodes):
        names[number] = f"node{number}"
        if content[0] == "const":
            expression = "1'b1" if content[1] else "1'b0"
        elif content[0] == "leaf":
            expression = leaf_names[content[1]]
        elif content[0] == "not":
            expression = f"~{names[content[1]]}"
        else:
            expression = verilog_expression(parse_function(content[1]),
                                            {pin: names[child] for pin, child in content[2].items()})
        lines.append(f"  wire node{number} = {expression};")
    for position, root in enumerate(roots):
        lines.append(f"  assign root{position} = {names[root]};")
    ports = [f"input {name}" for name in leaf_names.values()] + [f"output root{position}" for position in range(len(roots))]
    Path(path).write_text("module patch (\n  " + ",\n  ".join(ports) + "\n);\n" + "\n".join(lines) + "\nendmodule\n")
    return {name: net for net, name in leaf_names.items()}


def reduced_liberty(paths, masters, path):
    """The Liberty groups of the given cells under the first file's library header."""
    header = None
    groups = {}
    for source in paths:
        lines = Path(source).read_text().splitlines(keepends=True)
        depth = 0
        start = None
        current = None
        for number, line in enumerate(lines):
            found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if found and depth == 1:
                if header is None:
                    header = "".join(lines[:number])
                current = found.group(1)
                start = number
            depth += line.count("{") - line.count("}")
            if current is not None and depth == 1:
                if current in masters and current not in groups:
                    groups[current] = "".join(lines[start:number + 1])
                current = None
    missing = sorted(set(masters) - set(groups))
    if missing:
        raise PatchError(f"no Liberty view of the spare masters {missing}")
    Path(path).write_text(header + "".join(groups[name] for name in sorted(groups)) + "}\n")


# Yosys and ABC stand in where the synthesis tool's mapping fails, as it does on spares with no buffer. ABC's
# default script wants a buffer too, so area-oriented scripts of its older mapper are tried as well.
MAPPING_SCRIPTS = ("+strash;dch,-f;amap;topo", "+strash;dch,-f;map,-a;topo", None)


def read_mapped(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    cells = []
    for master, body in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(((?:\s*\.\w+\([^()]*\),?)+)\s*\);", text, re.M):
        cells.append((master, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}))
    assigns = {left.strip(): right.strip() for left, right in re.findall(r"assign\s+(\S+)\s*=\s*([^;]+);", text)}
    return cells, assigns


def map_logic(logic, liberty, folder, excluded, mapper, script=None):
    """Maps the built logic onto the spare masters, with the given mapping command or else with Yosys and ABC: the
    mapped cells and the assignments that remain, or None where the mapping fails."""
    mapped = Path(folder) / "mapped.v"
    mapped.unlink(missing_ok=True)
    if mapper:
        avoided = " ".join(f"--dont-use {master}" for master in sorted(excluded))
        command = shlex.split(mapper.format(liberty=liberty, logic=logic, out=mapped, avoid=avoided))
    else:
        options = "".join(f" -dont_use {master}" for master in sorted(excluded)) + (f" -script {script}" if script else "")
        command = ["yosys", "-q", "-p", f"read_verilog {logic}; hierarchy -top patch; proc; opt; techmap; opt; "
                   f"abc -liberty {liberty}{options}; opt_clean; write_verilog -noattr {mapped}"]
    # ABC stalls with an unset or dumb terminal and a long TMPDIR
    environment = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
    result = subprocess.run(command, capture_output=True, text=True, env=environment, cwd=folder)
    if result.returncode or not mapped.exists():
        return None, (result.stdout + result.stderr).strip().splitlines()[-1:] or ["no output"]
    return read_mapped(mapped), None


def map_onto_spares(logic, liberty, folder, inventory, library, mapper):
    """The mapping command's mapping where the free spares allow it, else the smallest that they allow of Yosys
    and ABC's; masters of which too few spares are free are left out and the logic mapped again."""
    combinational = {master for master in inventory if library[master].kind == "logic"}
    best = None
    ways = ([(mapper, None)] if mapper else []) + [(None, script) for script in MAPPING_SCRIPTS]
    for command, script in ways:
        excluded = set()
        while True:
            mapping, failure = map_logic(logic, liberty, folder, excluded, command, script)
            if mapping is None:
                if command:
                    print(f"Mapping command failed ({failure[0]}); Yosys and ABC stand in")
                break
            cells = substitute(mapping[0], inventory, library)
            needed = {}
            for master, pins in cells:
                needed[master] = needed.get(master, 0) + 1
            short = sorted(master for master, count in needed.items() if count > inventory.get(master, 0))
            key = (len(short) > 0, len(cells))
            if best is None or key < best[0]:
                best = (key, cells, mapping[1], needed, short, "the mapping command" if command else "Yosys and ABC")
            if not short or any(len(library[master].inputs) < 2 for master in short) or excluded >= combinational:
                break
            excluded.update(short)
        if command and best and not best[4]:
            break
    if best is None:
        raise PatchError("the logic could not be mapped onto the spare masters")
    return best[1:]


def substitute(cells, inventory, library):
    """Single-input cells beyond the free spares of their master become spares of another master with every input
    on the same net, where that gives the same function (a NAND2 or NOR2 for an inverter, say)."""
    needed = {}
    for master, pins in cells:
        needed[master] = needed.get(master, 0) + 1
    result = []
    for master, pins in cells:
        cell = library[master]
        if needed[master] <= inventory.get(master, 0) or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            result.append((master, pins))
            continue
        output, function = next(iter(cell.outputs.items()))
        own = [compiled(function, cell.inputs)(value, 1) for value in (0, 1)]
        for other in sorted(inventory):
            other_cell = library[other]
            if other_cell.kind != "logic" or len(other_cell.outputs) != 1 or needed.get(other, 0) >= inventory[other]:
                continue
            other_output, other_function = next(iter(other_cell.outputs.items()))
            tied = compiled(other_function, other_cell.inputs)
            if [tied(*[value] * len(other_cell.inputs), 1) for value in (0, 1)] == own:
                source = pins[cell.inputs[0]]
                replaced = {pin: source for pin in other_cell.inputs}
                replaced[other_output] = pins[output]
                result.append((other, replaced))
                needed[master] -= 1
                needed[other] = needed.get(other, 0) + 1
                break
        else:
            result.append((master, pins))
    return result


# the patch applied to a netlist

def apply_patch(netlist, patch):
    """Reconnects the patch's spare pins and moved loads in the netlist, in place."""
    for cell in patch["cells"]:
        if cell["name"] not in netlist.cells:
            raise PatchError(f"no instance {cell['name']} in the start netlist")
        if netlist.masters[cell["name"]] != cell["master"]:
            raise PatchError(f"{cell['name']} is a {netlist.masters[cell['name']]}, not a {cell['master']}")
        for pin, net in cell["pins"].items():
            netlist.cells[cell["name"]][pin] = net
    for move in patch["moves"]:
        pins = netlist.cells.get(move["inst"])
        if pins is None or pins.get(move["pin"]) != move["from"]:
            raise PatchError(f"{move['inst']}/{move['pin']} is not on {move['from']}")
        pins[move["pin"]] = move["to"]
    return netlist


def clock_signature(model, instance, pin):
    """The clock port, and the clock gates by name, that clock a register."""
    chain = []
    net = model.pin_net(instance, pin)
    while net is not None:
        name = model.names[net]
        if model.netlist.ports.get(name) == "input":
            return (name, tuple(chain))
        driver = model.driver.get(net)
        if driver is None:
            return ("undriven", tuple(chain))
        cell = model.library[model.netlist.masters[driver[0]]]
        if cell.kind == "clock_gate":
            chain.append(driver[0])
            net = model.pin_net(driver[0], "CLK")
        elif cell.kind == "logic" and len(cell.inputs) == 1:
            net = model.pin_net(driver[0], cell.inputs[0])
        else:
            return ("logic", tuple(chain))
    return ("open", tuple(chain))


def check(start_model, patched, realized, seed, width):
    """Simulates both netlists on fresh patterns: the compare points that differ, the registers whose clock
    differs, and the patterns that fail."""
    mask = (1 << width) - 1
    stimulus = Stimulus(seed, width)
    keys = {("register", register_key(spare)): key for key, spare in realized.items()}
    start_values = start_model.simulate(lambda key: stimulus(keys.get(key, key)), width)
    patched_values = patched.simulate(stimulus, width)
    differences = []
    clocks = []
    failing = 0
    for point, (kind, name) in patched.points.items():
        mine = ("register", register_key(realized[point])) if point in realized else point
        if mine not in start_model.points:
            differences.append((point, "missing"))
            continue
        difference = start_model.point_value(mine, start_values, mask) ^ patched.point_value(point, patched_values, mask)
        if difference:
            differences.append((point, popcount(difference)))
            failing |= difference
        if point[0] == "register":
            other = start_model.points[mine][1]
            wanted = clock_signature(patched, name, patched.registers[name].cell.clocked_on)
            found = clock_signature(start_model, other, start_model.registers[other].cell.clocked_on)
            if wanted != found:
                clocks.append((point, wanted, found))
    return differences, clocks, failing


def reached_points(model, patch):
    """The compare points after the patch's spares and moved loads."""
    by_pin = {}
    for key, (kind, target) in model.points.items():
        if kind == "next":
            for pin in model.registers[target].pins:
                by_pin.setdefault((target, pin), []).append(key)
        elif key[0] == "port":
            by_pin.setdefault(("port", target), []).append(key)
        else:
            by_pin.setdefault((key[1], key[2]), []).append(key)
    outputs = {}
    for gate in model.gates:
        outputs.setdefault(gate[3], []).append(gate[0])
    points = set()
    frontier = []
    for move in patch["moves"]:
        points.update(by_pin.get((move["inst"], move["pin"]), []))
        frontier.extend(outputs.get(move["inst"], []))
    for cell in patch["cells"]:
        frontier.extend(outputs.get(cell["name"], []))
        for pin in cell["pins"]:
            points.update(by_pin.get((cell["name"], pin), []))
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        points.update(by_pin.get(("port", net), []))
        for instance, pin in model.loads.get(net, []):
            points.update(by_pin.get((instance, pin), []))
            frontier.extend(outputs.get(instance, []))
    return points


def cone_module(model, points, keys, names):
    """The compare points' logic as a Verilog module whose inputs are the sources, named by key."""
    nets = []
    outputs = []
    for position, point in enumerate(points):
        kind, target = model.points[point]
        if kind == "net":
            nets.append(target)
            outputs.append(f"  assign point{position} = n{target};")
        else:
            register = model.registers[target]
            pins = model.netlist.cells[target]
            arguments = {}
            for pin in register.pins:
                if pins.get(pin) is None:
                    arguments[pin] = "1'b0"
                else:
                    nets.append(model.index[pins[pin]])
                    arguments[pin] = f"n{model.index[pins[pin]]}"
            state = verilog_expression(parse_function(register.cell.next_state), arguments)
            outputs.append(f"  assign point{position} = {'~' if register.negative else ''}({state});")
    gates, sources = model.cone(nets)
    lines = []
    used = set(nets)
    for key in sources:
        name = names.setdefault(keys.get(key, key), f"source{len(names)}")
        target = model.sources[key]
        if key[0] == "register":
            register = model.registers[target]
            pins = model.netlist.cells[target]
            variable = f"(~{name})" if register.negative else name
            for pin, function in register.cell.outputs.items():
                if pins.get(pin) is not None:
                    net = model.index[pins[pin]]
                    used.add(net)
                    state = {register.cell.state[0]: variable, register.cell.state[1]: f"(~{variable})"}
                    lines.append(f"  assign n{net} = {verilog_expression(parse_function(function), state)};")
        elif key[0] == "port" and key[1] in model.constants:
            used.add(target)
            lines.append(f"  assign n{target} = 1'b{model.constants[key[1]]};")
        else:
            used.add(target)
            lines.append(f"  assign n{target} = {name};")
    for output, function, arguments, instance, inputs in gates:
        used.add(output)
        used.update(arguments)
        cell = model.library[model.netlist.masters[instance]] if instance else None
        if cell is None or cell.kind == "clock_gate":
            lines.append(f"  assign n{output} = n{arguments[0]};")
            continue
        pins = model.netlist.cells[instance]
        pin = next(pin for pin in cell.outputs if pins.get(pin) is not None and model.index[pins[pin]] == output)
        expression = verilog_expression(parse_function(cell.outputs[pin]), {name: f"n{net}" for name, net in zip(inputs, arguments)})
        lines.append(f"  assign n{output} = {expression};")
    for constant, value in (("<0>", "1'b0"), ("<1>", "1'b1")):
        if model.index[constant] in used:
            lines.append(f"  assign n{model.index[constant]} = {value};")
    return lines, outputs, used


def prove(start_model, patched, realized, patch, folder, seconds):
    """A proof, by Yosys's SAT solver, that the compare points after the patch take the same next values in
    both netlists for every value of their sources, registers paired by name. Returns None when proved, a
    counterexample (values by source key) when not, and "open" when the solver gives no answer in time."""
    points = sorted(point for point in reached_points(start_model, patch) if point in patched.points)
    keys = {("register", register_key(spare)): key for key, spare in realized.items()}
    mine = [("register", register_key(realized[point])) if point in realized else point for point in points]
    names = {}
    gold, gold_outputs, _ = cone_module(patched, points, {}, names)
    gate, gate_outputs, _ = cone_module(start_model, mine, keys, names)
    ports = sorted(names.values()) + [f"point{position}" for position in range(len(points))]
    for role, lines, outputs, model in (("gold", gold, gold_outputs, patched), ("gate", gate, gate_outputs, start_model)):
        declared = sorted({int(found) for found in re.findall(r"\bn(\d+)\b", "\n".join(lines + outputs))})
        text = [f"module {role} ({', '.join(ports)});"]
        text += [f"  input {name};" for name in sorted(names.values())]
        text += [f"  output point{position};" for position in range(len(points))]
        text += [f"  wire n{net};" for net in declared]
        Path(folder, f"{role}.v").write_text("\n".join(text + lines + outputs) + "\nendmodule\n")
    script = (f"read_verilog {folder}/gold.v; read_verilog {folder}/gate.v; "
              f"miter -equiv -flatten -make_outputs gold gate miter; hierarchy -top miter; opt_clean; "
              f"sat -prove trigger 0 -show-inputs -timeout {seconds} miter")
    environment = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True, env=environment)
    if "no model found: SUCCESS" in result.stdout:
        print(f"Proof: the {len(points)} compare points after the patch are equal for all source values")
        return None
    if "model found: FAIL" not in result.stdout:
        print(f"Proof: no answer from the solver in {seconds} s on {len(points)} compare points")
        return "open"
    by_name = {name: key for key, name in names.items()}
    counterexample = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) >= 4 and words[0].startswith("\\in_") and words[0][4:] in by_name:
            counterexample[by_name[words[0][4:]]] = int(words[-1][-1])
    print(f"Proof: a counterexample with {len(counterexample)} sources set")
    return counterexample


# the patch

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the start database's netlist")
    parser.add_argument("--start-def", required=True, help="the start database's DEF, for places")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs, for the cells' sizes")
    parser.add_argument("--out", required=True, help="the patch (JSON)")
    parser.add_argument("--spares", default="spare_*", help="name pattern of the spare instances")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="INPUT=VALUE, held in both netlists")
    parser.add_argument("--ignore-output", action="append", default=[], help="outputs left out (regular expression)")
    parser.add_argument("--net-prefix", default="metal_eco_")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-seed", type=int, default=2)
    parser.add_argument("--rounds", type=int, default=8, help="most rounds of patterns")
    parser.add_argument("--check-seeds", type=int, default=3, help="pattern sets of the check in each round")
    parser.add_argument("--proof-seconds", type=int, default=600, help="time of the proof after the check")
    parser.add_argument("--gates", type=int, default=8, help="most gates of logic for one moved net, before mapping")
    parser.add_argument("--far-input", type=float, default=0.0,
                        help="a spare input farther than this (um, Manhattan) from its start net's driver reads the net "
                             "through a spare buffer beside the driver; 0 keeps every input on its net")
    parser.add_argument("--far-buffer", default="BUFx4_ASAP7_75t_L", help="the spare buffer's master for --far-input")
    parser.add_argument("--mapper", help="mapping command, with {liberty}, {logic}, {out} and {avoid} (cells not to use)")
    arguments = parser.parse_args()
    Path(arguments.out).unlink(missing_ok=True)
    try:
        patch = compute(arguments)
    except (PatchError, ValueError) as error:
        print(f"FUNCTIONAL PATCH FAILED: {error}")
        return 1
    Path(arguments.out).write_text(json.dumps(patch, indent=1) + "\n")
    print(f"FUNCTIONAL PATCH WRITTEN: {arguments.out}")
    return 0


def compute(arguments):
    width = arguments.patterns
    mask = (1 << width) - 1
    constants = {}
    for item in arguments.constant:
        name, value = item.split("=")
        constants[name] = int(value)
    options = dict(clocks=arguments.clock, constants=constants, ignored_outputs=arguments.ignore_output)

    library = read_liberty(arguments.liberty)
    start_netlist = read_verilog(arguments.start, library)
    patched_netlist = read_verilog(arguments.patched, library)
    start = Model(start_netlist, library, **options)
    patched = Model(patched_netlist, library, **options)
    places = read_places(arguments.start_def, arguments.lef)
    print(f"Start: {len(start_netlist.cells)} instances, {len(start.registers)} registers; patched: "
          f"{len(patched_netlist.cells)} instances, {len(patched.registers)} registers")

    # free spares: no output has a load
    pattern = re.compile(re.escape(arguments.spares).replace(r"\*", ".*") + "$")
    spares = {}
    for name, pins in start_netlist.cells.items():
        if not pattern.match(name):
            continue
        cell = library[start_netlist.masters[name]]
        if any(pins.get(pin) is not None and start.loads.get(start.index[pins[pin]]) for pin in cell.outputs):
            continue
        if name not in places:
            raise PatchError(f"spare {name} has no place in the DEF")
        spares[name] = start_netlist.masters[name]
    inventory = {}
    for master in spares.values():
        inventory[master] = inventory.get(master, 0) + 1
    print("Spares free: " + (", ".join(f"{count} {master}" for master, count in sorted(inventory.items())) or "none"))

    # registers by name; the patched netlist's new ones
    start_keys = {key for key in start.points if key[0] == "register"}
    new_registers = {key: name for key, (kind, name) in patched.points.items() if key[0] == "register" and key not in start_keys}
    dropped = [key for key in start_keys - set(patched.points) if start.points[key][1] not in spares]
    if dropped:
        raise PatchError(f"{len(dropped)} start registers are not in the patched netlist, such as {dropped[:3]}")
    for key in patched.points:
        if key[0] != "register" and key not in start.points:
            raise PatchError(f"compare point {key} of the patched netlist is not in the start netlist")
    print(f"New registers: {', '.join(new_registers.values()) or 'none'}")
    flops = sum(1 for name in spares if name in start.registers)
    if flops < len(new_registers):
        raise PatchError(f"missing spares: {len(new_registers)} new registers and {flops} free spare flip-flops")

    # Rounds: a check that fails on fresh patterns adds those patterns to the next round's, so that logic that
    # matched its own patterns only by chance is found and built again.
    extras = []
    check_seed = arguments.check_seed
    for round_number in range(1, arguments.rounds + 1):
        arguments.check_seed = check_seed + round_number - 1
        patch, failures = analyse(arguments, Patterns(arguments.seed, width, extras), start, patched, new_registers,
                                  spares, inventory, places, options)
        if patch is not None:
            return patch
        for seed, failing in failures:
            if isinstance(failing, dict):
                extras.append((seed, failing))
                print(f"Round {round_number}: the counterexample joins the patterns of round {round_number + 1}")
                continue
            positions = [position for position in range(arguments.patterns) if failing >> position & 1][:256]
            extras.append((seed, positions))
            print(f"Round {round_number}: {len(positions)} failing patterns of seed {seed} join the patterns of round "
                  f"{round_number + 1}")
    raise PatchError(f"the patched start netlist still differs from the patched netlist after {arguments.rounds} rounds")


def analyse(arguments, stimulus, start, patched, new_registers, spares, inventory, places, options):
    width = stimulus.width
    mask = (1 << width) - 1
    # the new registers random, and at their reset values
    patched_values = patched.simulate(stimulus, width)
    start_values = start.simulate(stimulus, width)
    resets = {}
    for key, name in new_registers.items():
        resets[key] = find_reset(patched, name, stimulus, width)
        if resets[key][1] is None:
            print(f"New register {name}: no reset, taken as 0 where the patched netlist is compared at reset")
        else:
            print(f"New register {name}: reset value {resets[key][0]} while {resets[key][1]} is {resets[key][2]}")
    at_reset = patched.simulate(lambda key: (mask if resets[key][0] else 0) if key in resets else stimulus(key), width)

    work = Working(start, start_values, patched, patched_values, mask)
    for key, name in new_registers.items():
        work.add_register(key, name)
    changed = work.mismatched()
    print(f"Compare points changed: {len(changed)} of {len(patched.points)}, and {len(new_registers)} new registers")

    register_nets = [patched.index[pins[pin]] for name in new_registers.values()
                     for pins in [patched.netlist.cells[name]] for pin in patched.registers[name].output if pins.get(pin)]
    pool = work.set_pool(register_nets)
    print(f"Gating literals: {', '.join(start.names[net] if net < start.size else str(work.origin[net][1][1]) for net in pool)}")
    work.frontier(at_reset, register_nets, least=2)
    work.rectify(arguments.gates, 100)
    work.frontier(at_reset, register_nets)
    for key in work.mismatched():
        rebuild_point(work, key, arguments.gates)
    for key, name in new_registers.items():
        pin = patched.netlist.cells[name]["D"]
        found = work.builder.plan(None, work.target[patched.index[pin]], mask, work.allowed(set()), set(), 64)
        if found is None:
            raise PatchError(f"the data of new register {name} cannot be built")
        work.targets.append(dict(kind="register", old=None, net=None, loads=[], register=key, plan=found,
                                 origin=("register", key)))
    return realize(arguments, work, new_registers, spares, inventory, places, options)


def rebuild_point(work, key, cap):
    """A compare point that no moved net sets right: its own pin moves onto logic for the patched point."""
    start, patched, mask = work.start, work.patched, work.mask
    kind, target = start.points[key]
    if key[0] == "port":
        raise PatchError(f"output {key[1]} cannot be set right by moving loads")
    if kind == "next":
        name = patched.points[key][1]
        if start.registers[target].negative != patched.registers[name].negative:
            raise PatchError(f"{target} and {name} differ in polarity")
        load = (target, "D")
        old = start.index[start.netlist.cells[target]["D"]]
    else:
        load = (key[1], key[2])
        old = target
    want = work.wanted(key)
    found = work.builder.plan((old, work.values[old]), want, mask, work.allowed(set()), set(), 8 * cap)
    if found is None:
        raise PatchError(f"compare point {key} cannot be built")
    work.move(old, [load], found[2], ("point", key))
    print(f"Rebuilt: {load[0]}/{load[1]} moves onto new logic ({found[1][0]}, {found[0]} gates before mapping)")


def find_reset(model, name, stimulus, width):
    """The value that a register takes whatever else holds, while one register of its cone is held."""
    mask = (1 << width) - 1
    register = model.registers[name]
    pins = model.netlist.cells[name]
    gates, sources = model.cone([model.index[pins[pin]] for pin in register.pins if pins.get(pin) is not None])
    point = ("register", register_key(name))
    for source in sorted(sources):
        if source[0] != "register":
            continue
        for held in (0, mask):
            values = model.simulate(lambda key: held if key == source else stimulus(key), width)
            state = model.point_value(point, values, mask)
            if state in (0, mask):
                return (1 if state else 0, source[1], 1 if held else 0)
    return (0, None, None)


def realize(arguments, work, new_registers, spares, inventory, places, options):
    start, patched, mask = work.start, work.patched, work.mask
    builder = work.builder

    # logic of each target from the final values: every moved net and each new register's data
    # A target's logic reads no net after its own loads, counting the logic of the targets built before it.
    # The two polarities of one patched net are built together: the first reads nothing after the loads of
    # either, so that the second is its inverse.
    # A target reads no start net after any moved load, nor another target's new net (the other polarity of its
    # own patched net aside), where that costs at most the given gates, so that patch logic does not run in series
    # through the start's gates or through another target: such chains put four gates on the block's admission
    # count path and failed its setup by 125.8 ps.
    moved = [load for target in work.targets for load in target["loads"]]
    after_moves = set(work.downstream(moved)[2]) if moved else set()
    roots = []
    readers = {}
    partners = {}
    for position, target in enumerate(work.targets):
        if target["kind"] == "frontier":
            partners.setdefault(target["origin"][1], []).append(position)
    for position, target in enumerate(work.targets):
        forbidden = set()
        loads = list(target["loads"])
        if target["kind"] == "frontier":
            pair = partners[target["origin"][1]]
            if pair[0] == position:
                loads += [load for other in pair[1:] for load in work.targets[other]["loads"]]
                forbidden.update(work.targets[other]["net"] for other in pair[1:])
        reached = {target["net"]} | (set(work.downstream(loads)[2]) if loads else set())
        while reached:
            loads = []
            later = set()
            for net in reached - forbidden:
                forbidden.add(net)
                for other in readers.get(net, []):
                    if work.targets[other]["net"] not in forbidden:
                        later.add(work.targets[other]["net"])
                        loads.extend(work.targets[other]["loads"])
            reached = later | (set(work.downstream(loads)[2]) if loads else set())
        others = {other["net"] for other in work.targets
                  if other["net"] is not None and other.get("origin", (None, None))[:2] != target.get("origin", (None, None))[:2]}
        if target["kind"] == "register":
            found = target["plan"]
            leaves = work.allowed(forbidden)
        else:
            # the first of these reads that needs at most the given gates, else the cheapest
            old = (target["old"], work.values[target["old"]])
            best = None
            for tier in (forbidden | after_moves | others, forbidden | after_moves, forbidden):
                tier_leaves = work.allowed(tier)
                plan = builder.plan(old, work.values[target["net"]], mask, tier_leaves, tier, 8 * arguments.gates)
                if plan is not None and plan[2] == work.values[target["net"]] and (best is None or plan[0] < best[0][0]):
                    best = (plan, tier_leaves, tier)
                if best is not None and best[0][0] <= arguments.gates:
                    break
            if best is None:
                raise PatchError(f"the logic for the loads of {start.names[target['old']]} cannot be built")
            found, leaves, forbidden = best
        first = len(builder.nodes)
        roots.append(builder.make(found[1], leaves, forbidden, {}))
        gates = sum(1 for content in builder.nodes[first:] if content[0] in ("gate", "not"))
        name = start.names[target["old"]] if target["old"] is not None else new_registers[target["register"]]
        print(f"Logic for {target['kind']} {name} ({len(target['loads'])} loads): {found[1][0]}, {gates} gates and "
              f"inverters before mapping")
        for content in builder.nodes[first:]:
            if content[0] == "leaf":
                readers.setdefault(content[1], []).append(position)

    with tempfile.TemporaryDirectory() as folder:
        logic = Path(folder) / "logic.v"
        leaf_of = write_logic(builder, roots, logic)
        combinational = {master for master in inventory if start.library[master].kind == "logic"}
        liberty = Path(folder) / "spares.lib"
        reduced_liberty(arguments.liberty, combinational, liberty)
        cells, assigns, needed, short, way = map_onto_spares(logic, liberty, folder, inventory, start.library,
                                                             arguments.mapper)
        shutil.copy(logic, Path(arguments.out).with_suffix(".logic.v"))
    print(f"Mapped by {way}: " + (", ".join(f"{count} {master}" for master, count in sorted(needed.items())) or "no gate"))
    if short:
        raise PatchError("missing spares: " + ", ".join(f"{master} ({needed[master]} needed, {inventory.get(master, 0)} "
                                                        f"free)" for master in short))
    return assemble(arguments, work, cells, assigns, leaf_of, new_registers, spares, places, options)


def assemble(arguments, work, cells, assigns, leaf_of, new_registers, spares, places, options):
    start, patched = work.start, work.patched
    netlist = start.netlist

    # names of the mapped logic's nets: start nets, new registers' outputs, targets' nets, or new
    used_names = set(start.index)
    counter = [0]

    def new_name():
        while True:
            counter[0] += 1
            name = f"{arguments.net_prefix}{counter[0]}"
            if name not in used_names:
                used_names.add(name)
                return name

    register_outputs = {net: (key, pin) for key, pins in work.registers.items() for pin, net in pins.items()}
    target_of = {target["net"]: position for position, target in enumerate(work.targets) if target["net"] is not None}
    local = {}

    def resolve(name, depth=0):
        while name in assigns and depth < 100:
            name = assigns[name]
            depth += 1
        if name in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return ("const", int(name[-1]))
        if name in leaf_of:
            net = leaf_of[name]
            if net in register_outputs:
                return ("register",) + register_outputs[net]
            if net in target_of:
                return ("target", target_of[net])
            return ("start", start.names[net])
        if name not in local:
            local[name] = ("new", new_name())
        return local[name]

    gates = [dict(master=master, nets={pin: resolve(net) for pin, net in pins.items()}) for master, pins in cells]
    root_of = [resolve(f"root{position}") for position in range(len(work.targets))]

    # the spare flop master for each new register: the same next state and outputs as the patched register's
    flop_master = {}
    for key, name in new_registers.items():
        wanted = patched.registers[name]
        for spare, master in sorted(spares.items()):
            if spare in start.registers:
                candidate = start.registers[spare]
                if candidate.negative == wanted.negative and set(wanted.output) <= set(candidate.output) \
                        and not set(candidate.pins) - {"D"} - set(pin for pin in candidate.pins if start.netlist.cells[spare].get(pin)):
                    flop_master[key] = master
                    break
        if key not in flop_master:
            raise PatchError(f"missing spares: no free spare flop serves {name}")

    def final(net):
        if net[0] in ("start", "new"):
            return net[1]
        if net[0] == "register":
            return register_net[(net[1], net[2])]
        if net[0] == "target":
            return final(root_of[net[1]])
        return tie_net(start, net[1])

    # Spare instances nearest the pins that each joins: the items with most known pins are placed first, each at
    # the free spare nearest the median of its known pins, and every item is placed again twice with all known.
    items = [("gate", number, gate["master"], list(gate["nets"].values())) for number, gate in enumerate(gates)]
    for key in new_registers:
        nets = [("register", key, pin) for pin in work.registers[key]]
        nets += [root_of[position] for position, target in enumerate(work.targets) if target.get("register") == key]
        items.append(("flop", key, flop_master[key], nets))
    users = {}
    for position, item in enumerate(items):
        for net in item[3]:
            users.setdefault(net, []).append(position)
        if item[0] == "flop":
            for pin in work.registers[item[1]]:
                users.setdefault(("register", item[1], pin), []).append(position)
    fixed = {}
    for net in users:
        points = []
        if net[0] == "start":
            driver = start.driver.get(start.index[net[1]])
            if driver is not None and driver[0] in places:
                points.append(places[driver[0]])
            elif ("port", net[1]) in places:
                points.append(places[("port", net[1])])
        for position, root in enumerate(root_of):
            if root == net:
                points.extend(places[instance] for instance, pin in work.targets[position]["loads"] if instance in places)
        fixed[net] = points

    # A spare flop keeps the clock leaf that it hangs on, so a new register takes only a spare of its own clock.
    flop_clock = {key: clock_root(patched, patched.pin_net(name, patched.registers[name].cell.clocked_on))
                  for key, name in new_registers.items()}
    for position, item in enumerate(items):
        if item[0] == "flop":
            items[position] = item[:2] + ((item[2], flop_clock[item[1]]),) + item[3:]
    chosen = {}
    free = {}
    for spare, master in spares.items():
        if spare in start.registers:
            clock = start.pin_net(spare, start.registers[spare].cell.clocked_on)
            clocked = clock is not None and clock in start.clock_nets
            for key in new_registers:
                if not clocked or clock_root(start, clock) == flop_clock[key]:
                    free.setdefault(spare, (master, flop_clock[key]) if clocked else master)
            free.setdefault(spare, (master, "another clock"))
        else:
            free[spare] = master

    def known(position):
        points = []
        for net in items[position][3]:
            points.extend(fixed.get(net, []))
            points.extend(places[chosen[other]] for other in users.get(net, []) if other != position and other in chosen)
        return points

    kinds = dict(free)
    for sweep in range(3):
        order = list(range(len(items)))
        if sweep == 0:
            order = []
            waiting = set(range(len(items)))
            while waiting:
                position = max(sorted(waiting), key=lambda number: len(known(number)))
                order.append(position)
                waiting.discard(position)
                points = known(position)
                chosen[position] = take_nearest(free, items[position][2], points, places)
            continue
        for position in order:
            spare = chosen.pop(position)
            free[spare] = kinds[spare]
            chosen[position] = take_nearest(free, items[position][2], known(position), places)
    chosen_gates = {items[position][1]: spare for position, spare in chosen.items() if items[position][0] == "gate"}
    chosen_flops = {items[position][1]: spare for position, spare in chosen.items() if items[position][0] == "flop"}
    register_net = {(key, pin): new_name() for key in new_registers for pin in work.registers[key]}

    patch = {"cells": [], "new_nets": [], "moves": []}
    new_nets = set()
    for number, gate in enumerate(gates):
        outputs = start.library[gate["master"]].outputs
        pins = {pin: final(net) for pin, net in gate["nets"].items()}
        new_nets.update(pins[pin] for pin in pins if pin in outputs)
        patch["cells"].append({"name": chosen_gates[number], "master": gate["master"], "pins": pins})

    # The layout sized each start net's driver for the loads that it had. A spare input that reads a start net
    # farther than --far-input from the net's driver reads it instead through a spare buffer at the free
    # buffer nearest that driver, so that the driver sees a short wire and the buffer drives the long one; the
    # far inputs of one net share its buffer.
    if arguments.far_input > 0:
        buffer_master = arguments.far_buffer
        buffer_cell = start.library.get(buffer_master)
        if buffer_cell is None or len(buffer_cell.inputs) != 1 or len(buffer_cell.outputs) != 1:
            raise PatchError(f"--far-buffer {buffer_master} is not a cell of one input and one output")
        buffer_in = buffer_cell.inputs[0]
        buffer_out = next(iter(buffer_cell.outputs))
        buffered = {}
        for cell in list(patch["cells"]):
            outputs = start.library[cell["master"]].outputs
            for pin, net in cell["pins"].items():
                if pin in outputs or net in new_nets:
                    continue
                index = start.index.get(net)
                driver = start.driver.get(index) if index is not None else None
                if not driver or driver[0] not in places:
                    continue
                driver_cell = start.library.get(start.netlist.masters.get(driver[0]))
                if driver_cell is None or not driver_cell.inputs:
                    continue
                if distance(places[cell["name"]], places[driver[0]]) <= arguments.far_input:
                    continue
                if net not in buffered:
                    if not any(kind == buffer_master for kind in free.values()):
                        raise PatchError(f"missing spares: no free {buffer_master} for the far input {net}")
                    spare = take_nearest(free, buffer_master, [places[driver[0]]], places)
                    buffered[net] = new_name()
                    new_nets.add(buffered[net])
                    patch["cells"].append({"name": spare, "master": buffer_master,
                                           "pins": {buffer_in: net, buffer_out: buffered[net]}})
                cell["pins"][pin] = buffered[net]
    for key, name in new_registers.items():
        spare = chosen_flops[key]
        register = start.registers[spare]
        data = next(final(root_of[position]) for position, target in enumerate(work.targets) if target.get("register") == key)
        clock = start.pin_net(spare, register.cell.clocked_on)
        if clock is not None and clock in start.clock_nets:
            leaf = start.netlist.cells[spare][register.cell.clocked_on]
        else:
            leaf = leaf_clock(start, patched, name, places[spare], places)
        pins = {"D": data, register.cell.clocked_on: leaf}
        for pin in work.registers[key]:
            pins[pin] = register_net[(key, pin)]
            new_nets.add(register_net[(key, pin)])
        patch["cells"].append({"name": spare, "master": flop_master[key], "pins": pins})
    # a load whose own net has come to carry the wanted values stays where it is
    for position, target in enumerate(work.targets):
        for instance, pin in target["loads"]:
            if netlist.cells[instance][pin] != final(root_of[position]):
                patch["moves"].append({"inst": instance, "pin": pin, "from": netlist.cells[instance][pin],
                                       "to": final(root_of[position])})
    patch["new_nets"] = sorted(new_nets)

    # the check: the start netlist with the patch against the patched netlist, on fresh patterns
    checked = apply_patch(read_verilog(arguments.start, start.library), patch)
    model = Model(checked, start.library, **options)
    print_patch(patch, start, model, places, chosen_flops, new_registers)
    failures = []
    seeds = [arguments.check_seed + 1000 * number for number in range(arguments.check_seeds)]
    for seed in seeds:
        differences, clocks, failing = check(model, patched, chosen_flops, seed, arguments.patterns)
        for point, difference in differences[:10]:
            print(f"Check seed {seed}: {point} differs ({difference} of {arguments.patterns} patterns)")
        for key, wanted, found in clocks[:10]:
            print(f"Check: {key} is clocked by {found}, not {wanted}")
        if clocks or any(difference == "missing" for point, difference in differences):
            raise PatchError(f"the patched start netlist lacks compare points of the patched netlist or clocks "
                             f"{len(clocks)} registers otherwise")
        if differences:
            print(f"Check seed {seed}: the patched start netlist differs from the patched netlist at {len(differences)} "
                  f"compare points")
            failures.append((seed, failing))
    if failures:
        return None, failures
    print(f"Check: the patched start netlist equals the patched netlist at all {len(patched.points)} compare points on "
          f"{len(seeds)} times {arguments.patterns} fresh patterns (seeds {', '.join(map(str, seeds))}), and every "
          f"register keeps its clock")
    with tempfile.TemporaryDirectory() as folder:
        answer = prove(model, patched, chosen_flops, patch, folder, arguments.proof_seconds)
    if isinstance(answer, dict):
        return None, [(arguments.check_seed, answer)]
    if answer == "open":
        print("Proof: the patch rests on the simulation alone")
    return patch, []


def take_nearest(free, master, points, places):
    if not points:
        points = [place for name, place in places.items() if not isinstance(name, tuple)]
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    centre = (xs[len(xs) // 2], ys[len(ys) // 2])
    # a spare flop with no clock serves any clock
    fits = [spare for spare, kind in free.items()
            if kind == master or isinstance(master, tuple) and kind == master[0]]
    best = min((distance(places[spare], centre), spare) for spare in fits) if fits else None
    if best is None:
        raise PatchError(f"missing spares: no free {master}")
    del free[best[1]]
    return best[1]


def tie_net(model, value):
    for name, pins in sorted(model.netlist.cells.items()):
        cell = model.library.get(model.netlist.masters[name])
        if cell is not None and cell.kind == "logic" and not cell.inputs:
            for pin, function in cell.outputs.items():
                if function.strip() == str(value) and pins.get(pin) is not None:
                    return pins[pin]
    raise PatchError(f"no tie cell of value {value}")


def leaf_clock(start, patched, name, place, places):
    """For a spare flop with no clock: the clock net of the start register nearest the place that shares the new
    register's clock in the patched netlist, a leaf net of the start's tree."""
    clock = patched.pin_net(name, patched.registers[name].cell.clocked_on)
    best = None
    for other, register in patched.registers.items():
        if other == name or patched.pin_net(other, register.cell.clocked_on) != clock:
            continue
        key = ("register", register_key(other))
        if key not in start.points or start.points[key][1] not in places:
            continue
        mine = start.points[key][1]
        length = distance(places[mine], place)
        if best is None or length < best[0]:
            best = (length, start.netlist.cells[mine][start.registers[mine].cell.clocked_on])
    if best is None:
        raise PatchError(f"no start register shares the clock of {name}")
    return best[1]


def clock_root(model, net):
    """The clock port that drives a clock net through the tree's buffers, inverters and clock gates."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = model.driver.get(net)
        if driver is None:
            return model.names[net]
        instance = driver[0]
        cell = model.library[model.netlist.masters[instance]]
        if cell.kind == "clock_gate":
            net = model.pin_net(instance, "CLK")
        elif cell.kind == "logic" and len(cell.inputs) == 1:
            net = model.pin_net(instance, cell.inputs[0])
        else:
            return model.names[net]
    raise PatchError(f"clock net {model.names[net] if net is not None else '(none)'} has no root")


def print_patch(patch, start, model, places, chosen_flops, new_registers):
    flops = {spare: new_registers[key] for key, spare in chosen_flops.items()}
    for cell in patch["cells"]:
        place = places[cell["name"]]
        print(f"Spare {cell['name']} {cell['master']} at ({place[0]:.2f}, {place[1]:.2f}) um"
              + (f", register {flops[cell['name']]}" if cell["name"] in flops else ""))
        outputs = start.library[cell["master"]].outputs
        for pin, net in cell["pins"].items():
            if pin in outputs:
                lengths = [distance(place, places[instance]) for instance, load in model.loads.get(model.index[net], [])
                           if instance in places]
                print(f"  {pin} drives {net}" + (f", loads up to {max(lengths):.1f} um away" if lengths else ""))
            else:
                print(f"  {pin} reads {net}, {source_distance(start, net, place, places)}")
    for move in patch["moves"]:
        driver = model.driver.get(model.index[move["to"]])
        length = ""
        if driver and driver[0] in places and move["inst"] in places:
            length = f", {distance(places[driver[0]], places[move['inst']]):.1f} um from {driver[0]}"
        print(f"Move {move['inst']}/{move['pin']} from {move['from']} to {move['to']}{length}")
    print(f"Patch: {len(patch['cells'])} spares, {len(patch['new_nets'])} new nets, {len(patch['moves'])} loads moved")


def source_distance(start, net, place, places):
    index = start.index.get(net)
    driver = start.driver.get(index) if index is not None else None
    if driver and driver[0] in places:
        return f"{distance(place, places[driver[0]]):.1f} um from its driver {driver[0]}"
    if ("port", net) in places:
        return f"{distance(place, places[('port', net)]):.1f} um from its pin"
    return "a new net"


if __name__ == "__main__":
    sys.exit(main())
