#!/usr/bin/env python3
# Scan chains of a flat netlist

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}

# Cells that pass a chain's data through, and those that invert it
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTERS = re.compile(r"sg13g2_inv_\w*")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*")


def net_name(text):
    return text.strip()


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.clock_roots = {}
        for statement in self.text.split(";"):
            words = statement.split(None, 1)
            if not words or words[0] in KEYWORDS:
                if words and words[0] == "assign":
                    match = ASSIGN.match(statement)
                    if not match:
                        raise ValueError(f"unparsed assign: {statement.strip()[:80]}")
                    self.aliases[net_name(match.group(2))] = net_name(match.group(1))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"unparsed statement: {statement.strip()[:80]}")
            master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {}
            for pin, net in PIN.findall(body):
                if net:
                    pins[pin] = net_name(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in ("X", "Y", "Q", "GCLK", "L_HI", "L_LO"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def through_buffers(self, net, wanted):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.aliases:
                found.append(("port", self.aliases[net], inversions))
            if net.startswith("scan_out["):
                found.append(("port", net, inversions))
            for name, pin in self.loads.get(net, []):
                master, pins = self.cells[name]
                if PASS_CELLS.fullmatch(master) and pin == "A":
                    pending.append((pins["X"], inversions))
                elif INVERTERS.fullmatch(master) and pin == "A":
                    pending.append((pins["Y"], inversions + 1))
                elif SCAN_FLOP.fullmatch(master) and pin == wanted:
                    found.append(("flop", name, inversions))
        return found

    def clock_of(self, net):
        path = []
        while net not in self.clock_roots:
            path.append(net)
            if net not in self.drivers:
                self.clock_roots[net] = net
                break
            name, _ = self.drivers[net]
            master, pins = self.cells[name]
            if PASS_CELLS.fullmatch(master) or INVERTERS.fullmatch(master):
                net = pins["A"]
            elif master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
                net = pins["CLK"]
            else:
                self.clock_roots[net] = f"{master} {name}"
                break
        root = self.clock_roots[net]
        for step in path:
            self.clock_roots[step] = root
        return root

    def chain(self, index):
        flops = []
        inverted = 0
        net = f"scan_in[{index}]"
        while True:
            reached = self.through_buffers(net, "SCD")
            flops_next = [(name, inversions) for kind, name, inversions in reached if kind == "flop"]
            ports = [(name, inversions) for kind, name, inversions in reached if kind == "port"]
            if len(flops_next) > 1:
                raise ValueError(f"chain {index} forks after {len(flops)} flops: {flops_next[:3]}")
            if flops_next:
                name, inversions = flops_next[0]
                if name in flops:
                    raise ValueError(f"chain {index} loops at {name}")
                flops.append(name)
                inverted += inversions % 2
                net = self.cells[name][1]["Q"]
                continue
            inverted += sum(inversions % 2 for _, inversions in ports[:1])
            return flops, [name for name, _ in ports], inverted


def trace(arguments):
    netlist = Netlist(arguments.netlist)
    failures = 0
    print("chain length clock inverting_links end")
    chained = 0
    for index in range(arguments.chains):
        flops, ports, inverted = netlist.chain(index)
        end = ports[0] if ports else "none"
        clocks = sorted({netlist.clock_of(netlist.cells[name][1]["CLK"]) for name in flops})
        print(f"{index} {len(flops)} {','.join(clocks)} {inverted} {end}")
        chained += len(flops)
        if end != f"scan_out[{index}]":
            print(f"trace: chain {index} ends at {end} after {len(flops)} flops, not at scan_out[{index}]", file=sys.stderr)
            failures += 1
    flops = sum(1 for master, _ in netlist.cells.values() if SCAN_FLOP.fullmatch(master))
    print(f"scan flops {flops} chained {chained}")
    if flops != chained:
        print(f"trace: {flops - chained} scan flops are on no chain", file=sys.stderr)
        failures += 1
    return 1 if failures else 0


def cut(arguments):
    # The successor's SCD takes the cut flop's own scan input
    netlist = Netlist(arguments.netlist)
    flops, _, _ = netlist.chain(arguments.chain)
    if arguments.position < 1 or arguments.position >= len(flops) - 1:
        raise ValueError(f"position {arguments.position} is not inside chain {arguments.chain}")
    removed = flops[arguments.position]
    successor = flops[arguments.position + 1]
    scan_input = netlist.cells[removed][1]["SCD"]
    master, pins = netlist.cells[successor]
    old = pins["SCD"]

    # Rewrite the SCD connection in the successor's own statement only
    found = re.search(re.escape(master) + r"\s+" + re.escape(successor) + r"\s*\(", netlist.text)
    if not found:
        raise ValueError(f"no statement of {successor}")
    start = found.start()
    end = netlist.text.index(";", start)
    statement = netlist.text[start:end]
    edited = re.sub(r"\.SCD\(\s*" + re.escape(old) + r"\s*\)", lambda match: f".SCD({scan_input} )", statement, count=1)
    if edited == statement:
        raise ValueError(f"no SCD pin rewritten on {successor}")
    with open(arguments.output, "w") as handle:
        handle.write(netlist.text[:start] + edited + netlist.text[end:])
    print(f"cut: {removed} taken out of chain {arguments.chain}, which is now {len(flops) - 1} flops long")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("netlist")
    tracing.add_argument("--chains", type=int, default=16)
    cutting = commands.add_parser("cut")
    cutting.add_argument("netlist")
    cutting.add_argument("output")
    cutting.add_argument("--chain", type=int, required=True)
    cutting.add_argument("--position", type=int, required=True)
    arguments = parser.parse_args()
    try:
        return trace(arguments) if arguments.command == "trace" else cut(arguments)
    except ValueError as error:
        print(f"{arguments.command}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
