#!/usr/bin/env python3
"""Broken copy of a netlist: the D pin of one register tied to 0."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--register", required=True, help="instance name as the netlist writes it, without the backslash")
args = parser.parse_args()

text = open(args.netlist).read()
pattern = re.compile(r"(\\" + re.escape(args.register) + r"\s+\([^;]*?\.D\()[^)]*(\))")
text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(2), text, count=1)
if count != 1:
    sys.exit(f"eco_netlist_broken: no register {args.register} in {args.netlist}")
open(args.output, "w").write(text)
print(f"eco_netlist_broken: {args.register} loads 0 in {args.output}")
