#!/usr/bin/env python3
"""Copy a flat netlist with one instance pin moved onto the net of another pin, for the checks' bad inputs."""
import argparse
import re
import sys


def pin_of(text):
    instance, _, pin = text.rpartition("/")
    if not instance or not pin:
        sys.exit(f"{text}: expected INSTANCE/PIN")
    return instance.replace("\\", ""), pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--connect", required=True, metavar="INSTANCE/PIN=INSTANCE/PIN",
                        help="the first pin is moved onto the net of the second")
    args = parser.parse_args()
    target, source = (pin_of(side) for side in args.connect.split("=", 1))

    text = open(args.netlist).read()

    # instances as written by the layout tool: master, name, then the pin list up to ");"
    instances = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        instances[match.group(2).lstrip("\\")] = match
    for name, _ in (target, source):
        if name not in instances:
            sys.exit(f"no instance {name} in {args.netlist}")

    def connection(name, pin):
        match = instances[name]
        found = re.search(r"\.%s\((.*?)\)\s*(,|$)" % re.escape(pin), match.group(3), re.S)
        if not found:
            sys.exit(f"{name} has no pin {pin}")
        return match, found

    # an escaped name ends at white space, which must stay before the ")"
    net = connection(*source)[1].group(1).strip()
    if net.startswith("\\"):
        net += " "
    match, found = connection(*target)
    start = match.start(3) + found.start(1)
    end = match.start(3) + found.end(1)
    print(f"{target[0]}/{target[1]}: {text[start:end].strip()} -> {net.strip()}")
    with open(args.output, "w") as file:
        file.write(text[:start] + net + text[end:])


if __name__ == "__main__":
    main()
