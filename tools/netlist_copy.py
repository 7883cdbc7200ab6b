#!/usr/bin/env python3
"""Copy of a flat netlist for the equivalence check, with output ports turned into wires."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
parser.add_argument("--change-gate", nargs=2, metavar=("FROM", "TO"),
                    help="swap the master of the first instance of cell FROM for cell TO")
parser.add_argument("netlist")
parser.add_argument("copy")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"{arguments.netlist}: {message}")


text = open(arguments.netlist).read()

# Top module and its port list
header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(arguments.top), text, re.S)
if not header:
    fail(f"no module {arguments.top}")
body_end = text.find("endmodule", header.end())
if body_end < 0:
    fail(f"module {arguments.top} has no end")

ports = [port.strip() for port in header.group(1).split(",")]
missing = [port for port in arguments.drop_output if port not in ports]
if missing:
    fail(f"{arguments.top} has no port {' '.join(missing)}")
kept = [port for port in ports if port not in arguments.drop_output]

# Dropped outputs become wires, so their drivers stay
body = text[header.end():body_end]
for port in arguments.drop_output:
    declaration = r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port)
    body, count = re.subn(declaration, r"\g<1>wire\g<2>%s;" % port, body, flags=re.M)
    if count != 1:
        fail(f"{count} output declarations of {port}")

if arguments.change_gate:
    original, replacement = arguments.change_gate
    instance = re.compile(r"^(\s*)%s(\s+\S+\s*\()" % re.escape(original), re.M)
    match = instance.search(body)
    if not match:
        fail(f"no instance of {original}")
    body = body[:match.start()] + match.group(1) + replacement + body[match.start(2):]
    name = match.group(2).strip(" (\n")
    print(f"changed {name} from {original} to {replacement}")

port_list = text[header.start():header.start(1)] + ", ".join(kept) + ");"
with open(arguments.copy, "w") as copy:
    copy.write(text[:header.start()] + port_list + body + text[body_end:])
