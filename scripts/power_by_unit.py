#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["internal", "switching", "leakage", "total"]
CLOCK_PORTS = ("clk", "s_axi_aclk")

REGISTER = re.compile(r"^(s?e?df|dl[rx])")
CLOCK_GATE = re.compile(r"^s?dlclkp")
PHYSICAL = re.compile(r"^(fill|tapvpwrvgnd|diode|decap)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clock_|(" + "|".join(CLOCK_PORTS) + r")_delay\d*$)")
SET_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')

UNIT_LABELS = {
    "g_engine1": "g_engine1 (engine 1)",
    "u_axi": "u_axi (register block)",
    "u_seq": "u_seq (zone sequencer)",
    "u_banks": "u_banks (bank ports)",
    "u_input": "u_input (demapper input)",
}
BACK_PARTS = {
    "u_power_pass": "u_back.u_power_pass (pass)",
    "u_tracker": "u_back.u_tracker (tracker)",
    "u_estimator": "u_back.u_estimator (estimator)",
    "u_report_link": "u_back.u_report_link (link)",
}
GATE_INSTANCES = re.compile(r"^(u_\w+_gate|g_\w+\.u_\w+_gate|u_back\.u_\w+_gate)\.")
LAYOUT_PARTS = [
    (re.compile(r"^rebuffer\d+$"), "timing repair buffers (rebuffer)"),
    (re.compile(r"^hold\d+$"), "hold repair buffers (hold)"),
    (re.compile(r"^(load_slew|max_cap)\d+$"), "slew and load repair (load_slew, max_cap)"),
    (re.compile(r"^remap\d+$"), "remapped logic (remap)"),
    (re.compile(r"^(\w+_)?(input|output)\d+$|^\w+_buffer_\d+$"), "port buffers (input, output)"),
    (re.compile(r"^ant(buf|load)\d+$"), "antenna repair (antbuf, antload)"),
    (re.compile(r"^spare_"), "spare cells"),
    (re.compile(r"^(ECO_)?FILLER_|^TAP_|^ANTENNA_"), "fill, tap, antenna, decap"),
]


class Failure(Exception):
    pass


def base_cell(cell):
    return cell.split("__", 1)[1] if "__" in cell else cell


# liberty, only as far as units, pins and their internal power
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:([A-Za-z_][\w.\[\]:]*)\s*\(([^)]*)\)\s*([{;]?)'
                       r'|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*;|(\})|;)')
    root = {"type": "root", "args": [], "attrs": {}, "groups": [], "complex": {}}
    stack = [root]
    position = 0
    while text[position:].strip():
        match = token.match(text, position)
        if not match:
            raise Failure(f"liberty: cannot read near '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group(1):
            args = [arg.strip().strip('"') for arg in match.group(2).split(",") if arg.strip()]
            if match.group(3) == "{":
                group = {"type": match.group(1), "args": args, "attrs": {}, "groups": [], "complex": {}}
                stack[-1]["groups"].append(group)
                stack.append(group)
            else:
                stack[-1]["complex"][match.group(1)] = args
        elif match.group(4):
            stack[-1]["attrs"][match.group(4)] = match.group(5).strip().strip('"')
        elif match.group(6):
            if len(stack) == 1:
                raise Failure("liberty: unbalanced braces")
            stack.pop()
    if len(stack) != 1:
        raise Failure("liberty: unbalanced braces")
    return root


def unit_value(text, base):
    match = re.fullmatch(r"\s*([\d.]+)\s*([munpf]?)" + base + r"\s*", text or "")
    if not match:
        raise Failure(f"liberty: unit '{text}' not understood")
    return float(match.group(1)) * {"": 1, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}[match.group(2)]


def read_macros(paths):
    macros = {}
    for path in paths:
        library = liberty_groups(open(path).read())["groups"][0]
        attrs = library["attrs"]
        voltage = unit_value(attrs.get("voltage_unit"), "V")
        capacitance = library["complex"].get("capacitive_load_unit")
        if not capacitance or len(capacitance) != 2:
            raise Failure(f"{os.path.basename(path)}: no capacitive_load_unit")
        farad = float(capacitance[0]) * {"pf": 1e-12, "ff": 1e-15}[capacitance[1].lower()]
        energy = farad * voltage * voltage
        for cell in library["groups"]:
            if cell["type"] != "cell":
                continue
            pins = {}
            for group in cell["groups"]:
                members = [group] + [pin for pin in group["groups"] if pin["type"] == "pin"]
                for pin in members:
                    if pin["type"] not in ("pin", "bus"):
                        continue
                    powers = []
                    for power in pin["groups"]:
                        if power["type"] != "internal_power":
                            continue
                        values = {}
                        for edge in power["groups"]:
                            if edge["type"] in ("rise_power", "fall_power"):
                                numbers = edge["complex"].get("values", [])
                                if len(numbers) != 1:
                                    raise Failure(f"{cell['args'][0]} {pin['args'][0]}: only scalar internal power "
                                                  f"is read")
                                values[edge["type"]] = float(numbers[0]) * energy
                        powers.append((power["attrs"].get("when"), values.get("rise_power", 0.0),
                                       values.get("fall_power", 0.0)))
                    if powers:
                        pins[re.sub(r"\[.*", "", pin["args"][0])] = powers
            macros[cell["args"][0]] = {"pins": pins, "library": os.path.basename(path)}
    return macros


def read_activity(path):
    activity = {}
    for number, line in enumerate(open(path), 1):
        if not line.startswith("set "):
            continue
        match = SET_LINE.fullmatch(line.strip())
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except (AttributeError, ValueError):
            raise Failure(f"activity.tcl line {number}: unparsed: {line.strip()[:80]}")
        activity[match.group(1).replace("\\", "")] = (rate, duty)
    if not activity:
        raise Failure("activity.tcl: no activity")
    return activity


# the probability that a when condition holds, with its pins independent, as the power analysis takes it
def probability(expression, duty):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&|()^*+']|\S", expression)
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
            return 1.0 - factor()
        if token == "(":
            value = alternatives()
            if take() != ")":
                raise Failure(f"when '{expression}' not understood")
            return value
        if token in ("0", "1"):
            return float(token)
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise Failure(f"when '{expression}' not understood")
        return duty(token)

    def terms():
        value = factor()
        while peek() in ("&", "*"):
            take()
            value *= factor()
        return value

    def alternatives():
        value = terms()
        while peek() in ("|", "+"):
            take()
            value = 1.0 - (1.0 - value) * (1.0 - terms())
        return value

    value = alternatives()
    if position != len(tokens):
        raise Failure(f"when '{expression}' not understood")
    return value


def port_of(pin):
    match = re.search(r"(\d+)$", pin)
    return int(match.group(1)) if match else None


def split_macro(row, model, activity):
    instance = row["instance"]

    def pin_activity(pin):
        key = f"{instance}.{pin}"
        if key not in activity:
            raise Failure(f"{instance}: no activity for pin {pin}")
        return activity[key]

    estimate = defaultdict(float)
    for pin, powers in model["pins"].items():
        port = port_of(pin)
        if port is None:
            raise Failure(f"{instance}: internal power on pin {pin}, which names no port")
        rate = pin_activity(pin)[0]
        for when, rise, fall in powers:
            weight = probability(when, lambda name: pin_activity(name)[1]) if when else 1.0
            estimate[port] += weight * (rise + fall) / 2 * rate
    total = sum(estimate.values())
    if len(estimate) < 2 or total <= 0:
        raise Failure(f"{instance}: fewer than two ports with internal power in {model['library']}")
    if abs(total - row["internal"]) > 0.01 * abs(row["internal"]):
        raise Failure(f"{instance}: the clock pins' internal power comes to {total * 1e3:.4f} mW, the instance's is "
                      f"{row['internal'] * 1e3:.4f} mW")

    outputs = defaultdict(float)
    for key, (rate, _) in activity.items():
        if key.startswith(instance + ".dout"):
            port = port_of(re.sub(r"\[.*", "", key[len(instance) + 1:]))
            if port in estimate:
                outputs[port] += rate
    output_total = sum(outputs.values())

    ports = sorted(estimate)
    parts = row["internal"] + row["switching"] + row["leakage"]
    shares = {}
    for port in ports:
        internal = row["internal"] * estimate[port] / total
        switching = row["switching"] * (outputs[port] / output_total if output_total else 1 / len(ports))
        leakage = row["leakage"] / len(ports)
        # the row's total is rounded apart from its parts, so each port takes its share of that total
        shares[port] = {"internal": internal, "switching": switching, "leakage": leakage,
                        "total": row["total"] * (internal + switching + leakage) / parts if parts else 0.0}
    return shares


def read_instances(path, failures):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"instances.tsv: cannot read {path} ({error.strerror})")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Failure(f"instances.tsv: no column {', '.join(missing)} in the header")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                failures.append(f"instances.tsv line {number}: {len(fields)} fields, expected {len(header)}")
                continue
            name, cell = fields[index[0]], fields[index[1]]
            try:
                values = [float(fields[i]) for i in index[2:]]
            except ValueError:
                failures.append(f"instances.tsv line {number}: a figure is not a number")
                continue
            if not name or not cell or not all(math.isfinite(value) for value in values):
                failures.append(f"instances.tsv line {number}: no name, no cell or a figure that is not finite")
                continue
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * max(map(abs, values)) + 1e-18:
                failures.append(f"instances.tsv line {number}: total {total} is not the sum of its parts")
                continue
            rows.append({"instance": name, "cell": cell, "internal": internal, "switching": switching,
                         "leakage": leakage, "total": total})
    if not rows:
        raise Failure("instances.tsv: no rows")
    return rows


def unit_of(name, known_units):
    if "." in name:
        first, rest = name.split(".", 1)
        if GATE_INSTANCES.match(name):
            return "clock network", "unit clock gates"
        if first in ("u_core_reset", "u_axi_reset"):
            return "reset synchronizers", first
        if first == "u_back":
            part = rest.split(".", 1)[0] if "." in rest else ""
            return "u_back (back end)", BACK_PARTS.get(part, f"u_back.{part}") if part else "u_back (own)"
        if re.fullmatch(r"u_(sum|prof)_bank\d+|u_preamble", first):
            return first, f"{first}.u_macro" if rest == "u_macro" else f"{first} wrapper"
        label = UNIT_LABELS.get(first, first)
        if ".u_product." in name:
            return label, name.split(".u_product.", 1)[0] + ".u_product"
        if first in ("u_engine0", "g_engine1"):
            return label, name.rsplit(".", 1)[0] + " (own)"
        return label, ""

    if CLOCK_NAME.match(name):
        if name.startswith("clock_trunk"):
            return "clock network", "clk trunk (clock_trunk)"
        if name.startswith("clock_root"):
            return "clock network", "clk H-tree (clock_root)"
        if name.startswith("clock_delay"):
            return "clock network", "balancing delays (clock_delay)"
        if "s_axi_aclk" in name:
            return "clock network", "s_axi_aclk tree and root delays"
        if "clock_root" in name:
            return "clock network", "clk trees below the taps"
        return "clock network", "gated clock trees"
    if re.match(r"^_\d+_", name) or "$" in name:
        return "top level (ranging_detector)", ""
    near = re.match(r"^(u_\w+?)_u_macro_\w+_near\d+$", name)
    if near and near.group(1) in known_units:
        return near.group(1), "SRAM pin buffers (near)"
    for pattern, part in LAYOUT_PARTS:
        if pattern.match(name):
            return "layout", part
    return "layout", "added by layout"


def class_of(row):
    name, cell = row["instance"], base_cell(row["cell"])
    if PHYSICAL.match(cell):
        return "fill, tap, antenna, decap"
    if CLOCK_GATE.match(cell) or CLOCK_NAME.match(name):
        return "clock network"
    if REGISTER.match(cell):
        return "registers"
    return "logic"


def zero():
    return {figure: 0.0 for figure in FIGURES}


def add(into, values):
    for figure in FIGURES:
        into[figure] += values[figure]


def format_row(label, values, cells, total, indent=0):
    share = 100 * values["total"] / total if total else 0.0
    return (f"{' ' * indent + label:<52} {cells:>7} {values['internal'] * 1e3:>9.4f} {values['switching'] * 1e3:>9.4f} "
            f"{values['leakage'] * 1e3:>9.4f} {values['total'] * 1e3:>9.4f} {share:>6.2f}")


def main():
    parser = argparse.ArgumentParser(description="power by unit and by class from sign-off's power of each instance")
    parser.add_argument("signoff", help="sign-off folder of one configuration")
    parser.add_argument("--instances", help="instead of SIGNOFF/power/instances.tsv")
    parser.add_argument("--activity", help="instead of SIGNOFF/activity/activity.tcl")
    parser.add_argument("--out", required=True, help="folder for power_units.txt, power_units.csv, power_classes.csv")
    parser.add_argument("--no-report", action="store_true", help="do not compare the sums with SIGNOFF/report.json")
    args = parser.parse_args()

    failures = []
    lines = []
    try:
        instances = args.instances or os.path.join(args.signoff, "power", "instances.tsv")
        activity_path = args.activity or os.path.join(args.signoff, "activity", "activity.tcl")
        rows = read_instances(instances, failures)
        activity = read_activity(activity_path)
        power = os.path.join(args.signoff, "power")
        libraries = sorted(os.path.join(power, name) for name in os.listdir(power)
                           if re.fullmatch(r"macro\d+\.lib", name))
        if not libraries:
            raise Failure("no macro Liberty (power/macro*.lib) in the sign-off folder")
        macros = read_macros(libraries)

        file_sum = zero()
        for row in rows:
            add(file_sum, row)

        # units
        first_levels = {row["instance"].split(".", 1)[0] for row in rows if "." in row["instance"]}
        units = defaultdict(lambda: defaultdict(zero))
        unit_cells = defaultdict(lambda: defaultdict(int))
        for row in rows:
            unit, part = unit_of(row["instance"], first_levels)
            add(units[unit][part], row)
            unit_cells[unit][part] += 1

        # classes, with each SRAM macro split between its ports
        classes = defaultdict(zero)
        class_cells = defaultdict(int)
        port_rows = []
        macro_count = 0
        for row in rows:
            if row["cell"] in macros:
                macro_count += 1
                shares = split_macro(row, macros[row["cell"]], activity)
                macro = row["instance"].rsplit(".u_macro", 1)[0]
                for port, share in shares.items():
                    label = f"SRAM {macro} port {port}"
                    add(classes[label], share)
                    class_cells[label] += 1
                    port_rows.append(label)
            elif row["cell"].startswith("sky130_sram"):
                raise Failure(f"{row['instance']}: no Liberty for {row['cell']} among the macro libraries")
            else:
                label = class_of(row)
                add(classes[label], row)
                class_cells[label] += 1

        unit_sum = zero()
        for parts in units.values():
            for values in parts.values():
                add(unit_sum, values)
        class_sum = zero()
        for values in classes.values():
            add(class_sum, values)
        tolerance = 1e-9 * abs(file_sum["total"]) + 1e-15
        for label, sums in (("units", unit_sum), ("classes", class_sum)):
            for figure in FIGURES:
                if abs(sums[figure] - file_sum[figure]) > tolerance:
                    failures.append(f"total: {figure} of the {label} {sums[figure] * 1e3:.6f} mW, the file's sum "
                                    f"{file_sum[figure] * 1e3:.6f} mW")

        report = None
        if not args.no_report:
            path = os.path.join(args.signoff, "report.json")
            try:
                report = json.load(open(path))["figures"]
            except (OSError, ValueError, KeyError):
                raise Failure(f"total: no figures in {path} to compare the file's sum with")
            for figure in ("internal", "switching", "leakage"):
                reported = report.get(f"{figure}_power_mw")
                if reported is None:
                    failures.append(f"total: no {figure}_power_mw in {path}")
                elif abs(file_sum[figure] * 1e3 - reported) > 1e-6 * abs(reported) + 1e-9:
                    failures.append(f"total: {figure} {file_sum[figure] * 1e3:.6f} mW in the rows, {reported:.6f} mW "
                                    f"in report.json")
    except Failure as failure:
        failures.append(str(failure))
        for message in failures:
            print(f"FAIL {message}")
        return 1

    total = file_sum["total"]
    heading = f"{'':<52} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'%':>6}"
    lines.append(f"power of {len(rows)} instances from {instances}, in mW")
    lines.append("")
    lines.append("by unit")
    lines.append(heading)
    unit_csv = []
    for unit in sorted(units, key=lambda name: -sum(v["total"] for v in units[name].values())):
        parts = units[unit]
        unit_total = zero()
        for values in parts.values():
            add(unit_total, values)
        cells = sum(unit_cells[unit].values())
        lines.append(format_row(unit, unit_total, cells, total))
        unit_csv.append([unit, "", cells] + [unit_total[figure] for figure in FIGURES])
        if len(parts) > 1 or "" not in parts:
            for part in sorted(parts, key=lambda name: -parts[name]["total"]):
                lines.append(format_row(part, parts[part], unit_cells[unit][part], total, indent=2))
                unit_csv.append([unit, part, unit_cells[unit][part]] + [parts[part][figure] for figure in FIGURES])
    lines.append(format_row("all", unit_sum, len(rows), total))

    lines.append("")
    lines.append("by class")
    lines.append(heading)
    class_csv = []
    sram_total = zero()
    for label in port_rows:
        add(sram_total, classes[label])
    port_rows.sort(key=lambda label: (0 if "_sum_" in label else 1 if "_prof_" in label else 2, label))
    ordered = port_rows + ["registers", "clock network", "logic", "fill, tap, antenna, decap"]
    lines.append(format_row("SRAM ports", sram_total, macro_count, total))
    for label in ordered:
        values = classes.get(label, zero())
        indent = 2 if label in port_rows else 0
        lines.append(format_row(label, values, class_cells.get(label, 0), total, indent=indent))
        class_csv.append([label, class_cells.get(label, 0)] + [values[figure] for figure in FIGURES])
    lines.append(format_row("all", class_sum, len(rows), total))

    lines.append("")
    lines.append("An SRAM macro's internal power is split between its ports as the Liberty attaches it: the energy of "
                 "each clock pin's")
    lines.append("internal power groups, weighted by the probability of their when conditions, times the pin's "
                 "transitions per second")
    lines.append("in activity.tcl; the shares are scaled to the macro's own figure, which they must reproduce within "
                 "1 %. Its switching")
    lines.append("power goes by the transitions of each port's data outputs, and its leakage in equal halves. A port's "
                 "pin buffers")
    lines.append("(near) stay with the bank's unit and the logic class. Registers are the kit's flip-flops and latches "
                 "(df, edf, sdf,")
    lines.append("sedf, dlr, dlx), the clock network the clock gates and the cells that the clock tree names clkbuf_, "
                 "clock_ or")
    lines.append("<clock>_delay; clkbuf and clkinv cells that synthesis or repair placed on data nets count as logic.")
    if report is not None:
        added = report.get("power_mw", 0.0) - total * 1e3
        lines.append("")
        lines.append(f"report.json: internal, switching and leakage equal the rows' sums, and power_mw "
                     f"{report.get('power_mw', 0.0):.3f} adds {added:.3f} mW")
        lines.append("of SRAM figures for the IR analysis. Its own groups are " +
                     ", ".join(f"{name} {report.get(name + '_power_mw', 0.0):.3f}"
                               for name in ("clock", "sequential", "combinational", "macro")) + " mW.")
    else:
        lines.append("")
        lines.append("report.json: not compared (--no-report)")

    print("\n".join(lines))
    outputs = [os.path.join(args.out, name) for name in ("power_units.txt", "power_units.csv", "power_classes.csv")]
    if failures:
        for path in outputs:
            if os.path.exists(path):
                os.remove(path)
        for message in failures:
            print(f"FAIL {message}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(outputs[0], "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(outputs[1], "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["unit", "part", "cells"] + [f"{figure}_w" for figure in FIGURES])
        writer.writerows(unit_csv)
    with open(outputs[2], "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["class", "cells"] + [f"{figure}_w" for figure in FIGURES])
        writer.writerows(class_csv)
    print(f"PASS {len(rows)} instances, {total * 1e3:.3f} mW in {len(units)} units and {len(ordered)} classes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL {type(error).__name__}: {error}")
        raise
