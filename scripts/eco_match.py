#!/usr/bin/env python3
"""Find the nets of a gate netlist that compute given functions of its registers and ports, by simulation."""

import argparse
import random
import re
import sys

SEQUENTIAL = re.compile(r"^\s*(ff|latch|statetable)\s*\(")


def read_liberty(path):
    """Each cell's output pins with their functions, and whether the cell holds state."""
    cells = {}
    cell = pin = None
    direction = function = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            cells[cell] = {"outputs": {}, "inputs": [], "state": False}
            continue
        if cell is None:
            continue
        if SEQUENTIAL.match(line):
            cells[cell]["state"] = True
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin:
            if match.group(1) == "input":
                cells[cell]["inputs"].append(pin)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and pin:
            cells[cell]["outputs"][pin] = match.group(1)
    return cells


def python_function(text):
    text = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    return compile(text, text, "eval")


def read_netlist(path):
    """Instances as (master, name, {pin: net}), and the top's input ports."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"\\(\S+)\s", lambda m: m.group(1) + " ", text)
    inputs = []
    for match in re.finditer(r"\binput\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        for name in match.group(3).replace(" ", "").split(","):
            if match.group(1):
                high, low = int(match.group(1)), int(match.group(2))
                inputs += [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                inputs.append(name)
    instances = []
    for match in re.finditer(r"\b(sky130_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^\s()]+)\s*\)", match.group(3)))
        instances.append((match.group(1), match.group(2), pins))
    return instances, inputs


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--targets", required=True, help="lines of NAME = EXPRESSION over registers and ports")
    parser.add_argument("--rare", action="append", default=[],
                        help="REGEX of registers or ports that are 1 in one pattern of eight")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, inputs = read_netlist(args.netlist)
    mask = (1 << args.patterns) - 1
    generator = random.Random(1)
    rare = [re.compile(r) for r in args.rare]

    def pattern(name):
        value = generator.getrandbits(args.patterns)
        if any(r.fullmatch(name) for r in rare):
            value &= generator.getrandbits(args.patterns) & generator.getrandbits(args.patterns)
        return value

    # sources: ports, register and macro outputs, nets nobody drives; each named for its register or port
    value = {}
    source_of = {}
    driven = {}
    gates = []
    for master, name, pins in instances:
        cell = cells.get(master)
        if cell is None or cell["state"]:
            for pin in ("Q", "Q_N"):
                if pin in pins:
                    source_of[pins[pin]] = register_name(name) + ("" if pin == "Q" else "/Q_N")
            continue
        if cell["outputs"]:
            gates.append((master, name, pins))
            for pin in cell["outputs"]:
                if pin in pins:
                    driven[pins[pin]] = len(gates) - 1
    for port in inputs:
        source_of.setdefault(port, port)
    names = {}
    for net, label in source_of.items():
        value[net] = pattern(label)
        names[label] = net

    # combinational gates in order
    functions = {}
    order = []
    state = {}

    def visit(index):
        stack = [(index, False)]
        while stack:
            current, done = stack.pop()
            if done:
                state[current] = 2
                order.append(current)
                continue
            if state.get(current):
                continue
            state[current] = 1
            stack.append((current, True))
            master, _, pins = gates[current]
            for pin in cells[master]["inputs"]:
                net = pins.get(pin)
                if net in driven and net not in value and not state.get(driven[net]):
                    stack.append((driven[net], False))

    for index in range(len(gates)):
        visit(index)
    for index in order:
        master, name, pins = gates[index]
        cell = cells[master]
        local = {"MASK": mask}
        for pin in cell["inputs"]:
            net = pins.get(pin)
            if net is None:
                local[pin] = 0
            else:
                if net not in value:
                    value[net] = pattern(net)
                local[pin] = value[net]
        for pin, text in cell["outputs"].items():
            if pin not in pins or pins[pin] in value:
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = python_function(text)
            value[pins[pin]] = eval(functions[key], {}, local) & mask

    # the registers and ports that each net depends on
    support = {net: frozenset([source_of.get(net, net)]) for net in value if net not in driven}
    for index in order:
        master, name, pins = gates[index]
        inputs_support = frozenset().union(*(support.get(pins[pin], frozenset([pins[pin]]))
                                             for pin in cells[master]["inputs"] if pin in pins))
        for pin in cells[master]["outputs"]:
            if pin in pins:
                support[pins[pin]] = inputs_support

    def cone(net, assignment, every, memo):
        """A net's value over every assignment of its support, by its own gates."""
        if net in memo:
            return memo[net]
        if net not in driven:
            result = assignment[source_of.get(net, net)]
        else:
            master, _, pins = gates[driven[net]]
            local = {"MASK": every}
            for pin in cells[master]["inputs"]:
                local[pin] = cone(pins[pin], assignment, every, memo) if pin in pins else 0
            result = None
            for pin, text in cells[master]["outputs"].items():
                if pins.get(pin) == net:
                    result = eval(functions.setdefault((master, pin), python_function(text)), {}, local) & every
        memo[net] = result
        return result

    def exhaustive(labels):
        count = len(labels)
        size = 1 << count
        every = (1 << size) - 1
        assignment = {}
        for index, label in enumerate(sorted(labels)):
            half = 1 << index
            unit = ((1 << half) - 1) << half
            assignment[label] = unit * (every // ((1 << (2 * half)) - 1))
        return assignment, every

    # targets against every net, true or complemented; a net is named only once it equals the target over
    # every value of the target's registers and ports
    by_value = {}
    for net, bits in value.items():
        by_value.setdefault(bits, []).append(net)
    report = open(args.report, "w")
    missing = 0
    targets = {}
    target_support = {}
    target_code = {}
    for line in open(args.targets):
        line = line.split("#")[0].strip()
        if not line:
            continue
        target, expression = (part.strip() for part in line.split("=", 1))
        local = {"MASK": mask}

        used = set()
        keys = {}

        def signal(match):
            label = match.group(1)
            if label in targets:
                used.update(target_support[label])
            elif label not in names:
                raise SystemExit(f"{target}: no register or port {label}")
            else:
                used.add(label)
            keys.setdefault(label, f"v{len(keys)}")
            return keys[label]

        code = re.sub(r"\{([^}]+)\}", signal, expression).replace("!", "~")

        def target_value(name, values, every):
            code, keys = target_code[name]
            local = {"MASK": every}
            for label, key in keys.items():
                local[key] = target_value(label, values, every) if label in target_code else values[label]
            return eval(code, {}, local) & every

        target_code[target] = (compile(code, target, "eval"), dict(keys))
        target_support[target] = frozenset(used)
        bits = target_value(target, {label: value[names[label]] for label in names}, mask)
        targets[target] = bits
        ones = bin(bits).count("1")
        if ones in (0, args.patterns):
            raise SystemExit(f"{target}: constant over the patterns; make its inputs less rare")
        if len(used) > 22:
            raise SystemExit(f"{target}: {len(used)} registers and ports, too many to try every value")
        true, inverted, rejected, alike = [], [], 0, []
        for sense, found in ((0, true), (1, inverted)):
            for net in sorted(by_value.get(bits ^ (mask if sense else 0), [])):
                # a net may read more registers than the target, where they cancel; every value of both is tried
                labels = used | support.get(net, frozenset([net]))
                if len(labels) > 22:
                    rejected += 1
                    alike.append(f"{'!' if sense else ''}{net}:{len(labels)}")
                    continue
                assignment, every = exhaustive(labels)
                exact = target_value(target, assignment, every)
                if cone(net, assignment, every, {}) == (exact ^ every if sense else exact):
                    found.append(net)
                else:
                    rejected += 1
                    alike.append(f"{'!' if sense else ''}{net}")
        if not true and not inverted:
            missing += 1
        print(f"{target} ones {ones} true {' '.join(true) or '-'} inverted {' '.join(inverted) or '-'} alike {' '.join(alike) or '-'}", file=report)
        print(f"{target}: {len(true)} true, {len(inverted)} inverted, {rejected} alike only on the patterns, "
              f"{ones} of {args.patterns} patterns 1, {len(used)} registers and ports")
    print(f"{missing} targets with no net")


if __name__ == "__main__":
    main()
