#!/usr/bin/env python3
import argparse
import os
import sys

parser = argparse.ArgumentParser(description="copy of a DEF with one spare input taken off its net")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--instance", default="spare_c03_nand")
parser.add_argument("--pin", default="A")
arguments = parser.parse_args()
connection = f"( {arguments.instance} {arguments.pin} )"

found = 0
section = None
with open(arguments.input) as source, open(arguments.output, "w") as layout:
    for line in source:
        words = line.split()
        if words[:1] == ["NETS"]:
            section = "NETS"
        elif words == ["END", "NETS"]:
            section = None
        elif section and connection in line:
            found += line.count(connection)
            line = line.replace(connection + " ", "").replace(connection, "")
        layout.write(line)

if found != 1:
    print(f"untie_pin: {connection} is on {found} nets of {arguments.input} instead of one")
    os.remove(arguments.output)
    sys.exit(2)
print(f"untie_pin: {connection} taken off its net")
