#!/usr/bin/env python3
import argparse
import re
import sys

DOMAINS = (("core", "clk"), ("axi", "s_axi_aclk"))
TOP = "ranging_detector"
TRACED = ("mac_", "s_axi_", "irq")


class TraceError(Exception):
    pass


def read_trace(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split()[:2] != ["edge", "time"]:
        raise TraceError(f"{path}: no header line")
    names = lines[0].split()[2:]
    changes = []
    end = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if end is not None:
            raise TraceError(f"{path}:{number}: text after the end line")
        try:
            if fields and fields[0] == "end" and len(fields) == 3:
                end = (int(fields[1]), fields[2])
            elif len(fields) == len(names) + 2:
                changes.append((int(fields[0]), fields[1], fields[2:]))
            else:
                raise ValueError
        except ValueError:
            raise TraceError(f"{path}:{number}: unparsed line: {line}")
    if end is None:
        raise TraceError(f"{path}: no end line, the run did not finish")
    if not changes:
        raise TraceError(f"{path}: empty, the synchronized reset was never seen")
    edges = [change[0] for change in changes]
    if any(later <= earlier for earlier, later in zip(edges, edges[1:])) or edges[-1] > end[0] + 1:
        raise TraceError(f"{path}: edges out of order")
    # a line past the last edge holds the values at the finish, which the next edge would have sampled
    covered = end[0] + 1 if edges[-1] == end[0] + 1 else end[0]
    changes = [(edge, f"{time} ns" if edge <= end[0] else f"{time} ns, at the finish", values)
               for edge, time, values in changes]
    return names, changes, end, covered


def traced_outputs(file_list):
    """The top's output ports that the traces must hold, from the first file in the list that defines it."""
    try:
        with open(file_list) as handle:
            sources = handle.read().split()
        for source in sources:
            with open(source) as handle:
                text = handle.read()
            header = re.search(rf"^\s*module\s+{TOP}\b(.*?)\);", text, re.S | re.M)
            if header:
                break
        else:
            raise TraceError(f"{file_list}: no module {TOP}")
    except OSError as error:
        raise TraceError(f"cannot read {error.filename}: {error.strerror}")
    ports = []
    for line in header.group(1).splitlines():
        declared = re.match(r"\s*output\s+(?:logic\s+|wire\s+|reg\s+)?(?:signed\s+)?(?:\[[^\]]*\]\s*)*([\w\s,]+)", line)
        if declared:
            ports += [name.strip() for name in declared.group(1).split(",") if name.strip()]
    return [port for port in ports if port.startswith(TRACED)]


def first_difference(reference, derivative):
    """Returns None, or the edge, time and both value lists at the first edge where the traces differ."""
    reference_at = derivative_at = 0
    reference_now = derivative_now = None
    last = min(reference[3], derivative[3])
    while True:
        pending = []
        if reference_at < len(reference[1]):
            pending.append(reference[1][reference_at][0])
        if derivative_at < len(derivative[1]):
            pending.append(derivative[1][derivative_at][0])
        if not pending or min(pending) > last:
            return None
        edge = min(pending)
        time = None
        if reference_at < len(reference[1]) and reference[1][reference_at][0] == edge:
            time, reference_now = reference[1][reference_at][1], reference[1][reference_at][2]
            reference_at += 1
        if derivative_at < len(derivative[1]) and derivative[1][derivative_at][0] == edge:
            time, derivative_now = derivative[1][derivative_at][1], derivative[1][derivative_at][2]
            derivative_at += 1
        if reference_now != derivative_now:
            return edge, time, reference_now, derivative_now


def compare_domain(reference_path, derivative_path, clock):
    reference = read_trace(reference_path)
    derivative = read_trace(derivative_path)
    if reference[0] != derivative[0]:
        raise TraceError(f"{reference_path} and {derivative_path} trace different ports")
    names = reference[0]
    start = reference[1][0][0]
    difference = first_difference(reference, derivative)
    if difference is None and reference[3] == derivative[3]:
        return True, f"{clock} {reference[3] - start + 1} edges equal", []

    lines = []
    if difference is None:
        summary = (f"{clock} differs: the reference ends after edge {reference[2][0]} ({reference[2][1]} ns), "
                   f"the derivative after edge {derivative[2][0]} ({derivative[2][1]} ns)")
        return False, summary, lines
    edge, time, reference_now, derivative_now = difference
    if reference_now is None or derivative_now is None:
        late = "reference" if reference_now is None else "derivative"
        summary = f"{clock} differs at edge {edge} ({time}): the {late} trace has not started, its reset acted later"
    else:
        ports = [name for name, a, b in zip(names, reference_now, derivative_now) if a != b]
        summary = f"{clock} differs at edge {edge} ({time}): {', '.join(ports)}"
    for label, values in (("reference ", reference_now), ("derivative", derivative_now)):
        shown = " ".join(f"{name}={value}" for name, value in zip(names, values)) if values else "not started"
        lines.append(f"{label} {shown}")
    return False, summary, lines


def main():
    parser = argparse.ArgumentParser(description="Compare two designs' port traces edge by edge.")
    parser.add_argument("reference", help="trace prefix of the reference run")
    parser.add_argument("derivative", help="trace prefix of the derivative's run")
    parser.add_argument("--run", default="", help="the run's plusargs, for the messages")
    parser.add_argument("--rtl", action="append", default=[], help="file list whose top's outputs the traces must cover")
    args = parser.parse_args()

    equal = True
    parts = []
    details = []
    for file_list in args.rtl:
        try:
            traced = set()
            for suffix, _ in DOMAINS:
                with open(f"{args.reference}.{suffix}") as handle:
                    traced.update(handle.readline().split()[2:])
            unmatched = sorted(set(traced_outputs(file_list)) ^ traced)
            if unmatched:
                raise TraceError(f"{file_list}: the top's outputs and the traced ports differ in {', '.join(unmatched)}")
        except (TraceError, OSError) as error:
            equal = False
            details.append(f"TRACE PORTS {args.run}: {error}")
    for suffix, clock in DOMAINS:
        try:
            same, summary, lines = compare_domain(f"{args.reference}.{suffix}", f"{args.derivative}.{suffix}", clock)
        except TraceError as error:
            same, summary, lines = False, f"{clock} trace unusable: {error}", []
        equal = equal and same
        parts.append(summary)
        if not same:
            details.append(f"TRACE DIFFERS {args.run}: {summary}")
            details.extend(f"    {line}" for line in lines)
    print(", ".join(parts))
    for line in details:
        print(line)
    return 0 if equal else 1


if __name__ == "__main__":
    sys.exit(main())
