#!/usr/bin/env python3
"""Map a metal-only change onto unused spare cells and write the start DEF with its new connections."""

import argparse
import math
import re
import sys
from collections import defaultdict

KINDS = {
    "nand2": "sky130_fd_sc_hd__nand2_1", "nor2": "sky130_fd_sc_hd__nor2_1", "inv": "sky130_fd_sc_hd__inv_1",
    "and2": "sky130_fd_sc_hd__and2_1", "or2": "sky130_fd_sc_hd__or2_1", "xor2": "sky130_fd_sc_hd__xor2_1",
    "mux2": "sky130_fd_sc_hd__mux2_1", "a21oi": "sky130_fd_sc_hd__a21oi_1", "o21ai": "sky130_fd_sc_hd__o21ai_1",
    "buf": "sky130_fd_sc_hd__buf_4", "delay": "sky130_fd_sc_hd__dlygate4sd3_1", "diode": "sky130_fd_sc_hd__diode_2",
    "flop": "sky130_fd_sc_hd__sdfxtp_1",
}
OUTPUTS = {"X", "Y", "Q"}
HELD = re.compile(r"\b(met4|met5)\b|\bM3M4|\bM4M5")


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Design:
    def __init__(self, path):
        self.text = open(path).read()
        start = self.text.index("\nNETS ")
        end = self.text.index("\nEND NETS", start)
        self.head, self.tail = self.text[:start + 1], self.text[end:]
        body = self.text[start + 1:end]
        first_line, rest = body.split("\n", 1)
        self.statements = []
        self.index = {}
        for statement in re.findall(r"\s*- .*?;\s*\n", rest + "\n", re.S):
            name = plain(statement.split()[1])
            self.index[name] = len(self.statements)
            self.statements.append(statement)
        self.places = {}
        components = self.text[self.text.index("\nCOMPONENTS "):self.text.index("\nEND COMPONENTS")]
        self.masters = {}
        for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
            self.places[plain(match.group(1))] = (int(match.group(3)), int(match.group(4)))
            self.masters[plain(match.group(1))] = match.group(2)
        self.vias = set()
        if "\nVIAS " in self.text:
            vias = self.text[self.text.index("\nVIAS "):self.text.index("\nEND VIAS")]
            for match in re.finditer(r"- (\S+)(.*?);", vias, re.S):
                if re.search(r"\b(via3|met4|via4|met5)\b", match.group(2)):
                    self.vias.add(match.group(1))
        self.terminals = {}
        self.net_on = {}
        self.pins_of = defaultdict(list)
        for name, position in self.index.items():
            statement = self.statements[position]
            head = re.split(r"\+ ", statement, maxsplit=1)[0]
            terms = [(plain(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
            self.terminals[name] = terms
            for term in terms:
                self.net_on[term] = name
                self.pins_of[term[0]].append((term[1], name))

    def held_wiring(self, net):
        statement = self.statements[self.index[net]]
        if HELD.search(statement):
            return True
        return any(re.search(rf"\b{re.escape(via)}\b", statement) for via in self.vias)

    def place(self, net):
        points = [self.places[i] for i, _ in self.terminals.get(net, []) if i in self.places]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the routed start")
    parser.add_argument("--change", required=True, help="the change, cell by cell")
    parser.add_argument("--matches", required=True, help="the match report of the start's netlist")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--out", required=True, help="the start with the new connections, its wiring untouched")
    parser.add_argument("--nets", required=True, help="the nets whose connections change, one a line")
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    design = Design(args.def_path)
    matches = {}
    for line in open(args.matches):
        words = line.split()
        name = words[0]
        true = words[words.index("true") + 1:words.index("inverted")]
        inverted = words[words.index("inverted") + 1:words.index("alike")]
        matches[name] = ([n for n in true if n != "-"], [n for n in inverted if n != "-"])

    # unused spares by cluster: inputs on the cluster's tie, outputs open
    spares = defaultdict(list)
    for instance, master in design.masters.items():
        match = re.match(re.escape(args.prefix) + r"_((\w+?)_\d+)_(\w+?)_\d+$", instance)
        if not match:
            continue
        cluster, region, kind = match.groups()
        ties = {f"{args.prefix}_{cluster}_low", f"{args.prefix}_{cluster}_high"}
        pins = design.pins_of[instance]
        if kind == "flop":
            free = design.net_on.get((instance, "D")) in ties
        else:
            free = all((pin not in OUTPUTS and net in ties) for pin, net in pins)
        # a spare whose tie net, or a flop whose chain net, reaches met4 cannot be used, since that net would be
        # routed again
        if free and not any(design.held_wiring(net) for pin, net in pins if net in ties or pin == "Q"):
            spares[(region, kind)].append((instance, cluster))

    problems = []
    edits = []          # (instance, pin, old net or None, new net)
    new_nets = defaultdict(list)
    used = []
    anchors = {}

    def resolve(text, anchor):
        kind, _, name = text.partition(":")
        if kind == "new":
            return ("new", name)
        if kind == "reg":
            outputs = [n for (i, pin), n in design.net_on.items()
                       if pin == "Q" and re.sub(r"\$_\w+$", "", i) == name]
            if len(outputs) != 1:
                problems.append(f"register {name}: {len(outputs)} outputs")
                return None
            return ("old", outputs[0])
        if kind == "pin":
            instance, pin = name.rsplit("/", 1)
            net = design.net_on.get((instance, pin))
            if net is None:
                problems.append(f"no net on {name}")
                return None
            return ("old", net)
        if kind == "match":
            sense = 1 if name.startswith("!") else 0
            candidates = matches.get(name.lstrip("!"), ([], []))[sense]
            candidates = [n for n in candidates if n in design.index and not design.held_wiring(n)
                          and all(i != "PIN" for i, _ in design.terminals[n])]
            if not candidates:
                problems.append(f"no net for {name} without wiring on held layers")
                return None
            if anchor is None:
                return ("old", candidates[0])
            return ("old", min(candidates, key=lambda n: math.dist(design.place(n) or (1e12, 1e12), anchor)))
        problems.append(f"cannot read net {text}")
        return None

    lines = [line.split("#")[0].split() for line in open(args.change)]
    lines = [words for words in lines if words]

    # first the spares: each nearest the registers and pins it joins, or the cells placed before it; a spare
    # flop's output stays on its scan chain net, which then carries the new signal
    alias = {}
    chosen = {}
    for words in lines:
        if words[0] != "cell":
            continue
        name, kind, regions = words[1:4]
        connections = [w.split("=", 1) for w in words[4:] if not w.startswith("with=")]
        beside = [w[5:] for w in words[4:] if w.startswith("with=")]
        # the existing cells that a spare joins come first, since their drivers may be weak; only a spare that
        # joins spares alone goes by them
        points = []
        for pin, net in connections:
            if net.startswith("reg:") or net.startswith("pin:"):
                found = resolve(net, None)
                if found and design.place(found[1]):
                    points.append(design.place(found[1]))
            elif net.startswith("match:"):
                function = net[6:]
                candidates = matches.get(function.lstrip("!"), ([], []))[1 if function.startswith("!") else 0]
                places = [design.place(n) for n in candidates
                          if n in design.index and not design.held_wiring(n) and design.place(n)]
                # a tapped function whose nets lie in one place draws the spare to it; a reset spread over the
                # block does not
                if places and max(math.dist(p, places[0]) for p in places) < 200000:
                    points.append((sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places)))
        if not points:
            points = [anchors[net[4:]] for pin, net in connections if net.startswith("new:") and net[4:] in anchors]
        if not points:
            points = list(anchors.values())[-1:] or [(0, 0)]
        anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        pool = [(inst, cluster) for region in regions.split(",") for inst, cluster in spares[(region, kind)]]
        if not pool:
            problems.append(f"{name}: no unused {kind} in {regions}")
            continue
        # a cell meant to sit with another takes a spare of that one's cluster where there is one
        if beside and beside[0] in chosen:
            anchor = design.places[chosen[beside[0]][0]]
            together = [s for s in pool if s[1] == chosen[beside[0]][0].rsplit("_", 2)[0][len(args.prefix) + 1:]]
            pool = together or pool
        instance, cluster = min(pool, key=lambda s: math.dist(design.places[s[0]], anchor))
        for region in regions.split(","):
            if (instance, cluster) in spares[(region, kind)]:
                spares[(region, kind)].remove((instance, cluster))
        used.append((name, kind, instance, cluster))
        chosen[name] = (instance, anchor, connections)
        for pin, net in connections:
            if net.startswith("new:") and pin in OUTPUTS:
                anchors[net[4:]] = design.places[instance]
                existing = design.net_on.get((instance, pin))
                if existing is not None:
                    alias[net[4:]] = existing

    # a gate whose loads all lie in another cluster, and none of whose spare drivers lie in its own, moves there
    # where that cluster has a spare of its kind, so that its small drive sees a short wire
    for name, (instance, anchor, connections) in list(chosen.items()):
        outputs = [net[4:] for pin, net in connections if pin in OUTPUTS and net.startswith("new:")]
        kind = next(k for n, k, i, c in used if n == name)
        if kind == "flop" or len(outputs) != 1:
            continue
        loads = {chosen[other][0].rsplit("_", 2)[0] for other, (_, _, links) in chosen.items()
                 if other != name and any(net == "new:" + outputs[0] and p not in OUTPUTS for p, net in links)}
        here = instance.rsplit("_", 2)[0]
        inputs = [net for pin, net in connections if pin not in OUTPUTS and net.startswith("new:")]
        drivers = {chosen[other][0].rsplit("_", 2)[0] for other, (_, _, links) in chosen.items()
                   if any(p in OUTPUTS and net in inputs for p, net in links)}
        # a gate fed from its own cluster stays, or the move would only lengthen that wire instead
        if len(loads) != 1 or here in loads or here in drivers:
            continue
        target = loads.pop()
        free = [(i, c) for (region, k), pool in spares.items() if k == kind for i, c in pool
                if f"{args.prefix}_{c}" == target]
        if not free:
            continue
        new_instance, cluster = free[0]
        for (region, k), pool in spares.items():
            if (new_instance, cluster) in pool:
                pool.remove((new_instance, cluster))
        chosen[name] = (new_instance, anchor, connections)
        used[:] = [(n, k, new_instance if n == name else i, cluster if n == name else c) for n, k, i, c in used]

    # then the connections
    for words in lines:
        if words[0] == "rewire":
            instance, pin, net = words[1:]
            target = resolve(net, None)
            old = design.net_on.get((instance, pin))
            if old is None or target is None:
                problems.append(f"rewire {instance}/{pin}: no such pin or net")
                continue
            if target[0] == "new" and target[1] in alias:
                target = ("old", alias[target[1]])
            edits.append((instance, pin, old, target))
            continue
        if words[0] != "cell":
            problems.append(f"cannot read: {' '.join(words)}")
            continue
        if words[1] not in chosen:
            continue
        instance, anchor, connections = chosen[words[1]]
        for pin, net in connections:
            target = resolve(net, anchor)
            if target is None:
                continue
            if target[0] == "new" and target[1] in alias:
                if pin in OUTPUTS:
                    continue
                target = ("old", alias[target[1]])
            edits.append((instance, pin, design.net_on.get((instance, pin)), target))

    if problems:
        for problem in problems:
            print("spare plan:", problem)
        sys.exit(1)

    # connections: each pin leaves its old net and joins its new one
    changed = set()
    joins = defaultdict(list)
    leaves = defaultdict(list)
    for instance, pin, old, (sense, net) in edits:
        if old is not None:
            leaves[old].append((instance, pin))
            changed.add(old)
        if sense == "new":
            new_nets[net].append((instance, pin))
            changed.add(net)
        else:
            joins[net].append((instance, pin))
            changed.add(net)
    for net in sorted(n for n in set(leaves) | set(joins) if n in design.index):
        if design.held_wiring(net):
            print(f"spare plan: {net} has wiring on held layers and would lose it")
            sys.exit(1)

    # a spare flop's chain net takes the register's name
    renames = {existing: name for name, existing in alias.items()}
    changed = {renames.get(net, net) for net in changed}

    statements = list(design.statements)
    for net in set(leaves) | set(joins):
        statement = statements[design.index[net]]
        for instance, pin in leaves.get(net, []):
            term = f"( {escaped(instance)} {pin} )"
            if term not in statement:
                print(f"spare plan: {instance}/{pin} is not on {net}")
                sys.exit(1)
            statement = statement.replace(" " + term, "", 1)
        added = "".join(f" ( {escaped(i)} {p} )" for i, p in joins.get(net, []))
        head, rest = re.split(r"(?= \+ |\s*;)", statement, maxsplit=1)
        if net in renames:
            head = head.replace(f"- {escaped(net)} ", f"- {escaped(renames[net])} ", 1)
        statements[design.index[net]] = head + added + rest
    for net, terms in sorted(new_nets.items()):
        statements.append(f"    - {escaped(net)}" + "".join(f" ( {escaped(i)} {p} )" for i, p in terms)
                          + " + USE SIGNAL ;\n")
    count = len(statements)
    with open(args.out, "w") as out:
        out.write(design.head + f"NETS {count} ;\n" + "".join(statements).rstrip("\n") + design.tail)
    with open(args.nets, "w") as out:
        out.write("".join(f"{escaped(n)}\n" for n in sorted(changed)))
    with open(args.record, "w") as out:
        for name, kind, instance, cluster in used:
            print(f"spare {name} {kind} {instance} {cluster}", file=out)
        for instance, pin, old, (sense, net) in edits:
            print(f"connect {instance} {pin} {old or '-'} {renames.get(net, net)}", file=out)
        for old, net in sorted(renames.items()):
            print(f"renamed {old} {net}", file=out)
        for net in sorted(changed):
            print(f"net {net} {'new' if net in new_nets else 'changed'}", file=out)
    kinds = defaultdict(int)
    for _, kind, _, _ in used:
        kinds[kind] += 1
    print(f"spare plan: {len(used)} spares ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}), "
          f"{len(new_nets)} new nets, {len(changed) - len(new_nets)} nets changed")


if __name__ == "__main__":
    main()
