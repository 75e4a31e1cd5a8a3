#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy of a flat netlist with some ports turned into inner wires")
    parser.add_argument("--port", dest="ports", action="append", required=True)
    parser.add_argument("--pairs", help="file of lines INSTANCE REGISTER: instances renamed to the RTL register")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"FAIL: no module header in {args.netlist}")
    if len(re.findall(r"^module\s", text, re.M)) != 1:
        sys.exit(f"FAIL: {args.netlist} is not a flat netlist of one module")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in args.ports:
        if name not in ports:
            sys.exit(f"FAIL: {name} is no port of {args.netlist}")
    kept = [port for port in ports if port not in args.ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for name in args.ports:
        text, count = re.subn(rf"^(\s*)(?:output|input|inout)(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;",
                              rf"\1wire\2{name};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"FAIL: no declaration of {name} found")
    # a spare flop that an ECO wired in keeps its layout name, and takes its RTL register's name here so that
    # the proof pairs the two by name
    if args.pairs:
        for line in open(args.pairs):
            line = line.split("#")[0].split()
            if not line:
                continue
            if len(line) != 2:
                sys.exit(f"FAIL: pair line not understood in {args.pairs}: {' '.join(line)}")
            instance, register = line
            text, count = re.subn(rf"(^\s*\w+\s+){re.escape(instance)}(\s*\()", rf"\g<1>\\{register} \2", text,
                                  flags=re.M)
            if count != 1:
                sys.exit(f"FAIL: {count} instances named {instance} in {args.netlist}")
            print(f"paired {instance} with {register}")
    open(args.copy, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
