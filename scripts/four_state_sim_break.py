#!/usr/bin/env python3
# Open pin on the register behind an output port

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim_netlist import INVERTERS, PASS_CELLS, SCAN_FLOP, Netlist  # noqa: E402


def register_behind(netlist, port):
    net = port
    for _ in range(64):
        for alias, target in netlist.aliases.items():
            if target == net:
                net = alias
                break
        if net not in netlist.drivers:
            raise ValueError(f"{net} has no driver")
        name, _ = netlist.drivers[net]
        master, pins = netlist.cells[name]
        if SCAN_FLOP.fullmatch(master):
            return name, master
        if not (PASS_CELLS.fullmatch(master) or INVERTERS.fullmatch(master)):
            raise ValueError(f"{port} is driven through {master} {name}, not a buffer")
        net = pins["A"]
    raise ValueError(f"no register found behind {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", required=True)
    parser.add_argument("--pin", default="D")
    arguments = parser.parse_args()
    try:
        netlist = Netlist(arguments.netlist)
        name, master = register_behind(netlist, arguments.port)
        found = re.search(re.escape(master) + r"\s+" + re.escape(name) + r"\s*\(", netlist.text)
        start = found.start()
        end = netlist.text.index(";", start)
        statement = netlist.text[start:end]
        edited = re.sub(r"\." + arguments.pin + r"\((\\\S+\s|[^()\s]+)\s*\)", f".{arguments.pin}()", statement, count=1)
        if edited == statement:
            raise ValueError(f"pin {arguments.pin} of {name} not found")
    except ValueError as error:
        print(f"break: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(netlist.text[:start] + edited + netlist.text[end:])
    print(f"break: pin {arguments.pin} of {name}, the register behind {arguments.port}, left open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
