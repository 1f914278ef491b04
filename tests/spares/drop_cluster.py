#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy of a DEF without one spare cluster")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--cluster", default="spare_c14")
arguments = parser.parse_args()
prefix = arguments.cluster + "_"
pin = re.compile(r"\( " + re.escape(prefix) + r"\S+ \S+ \) ?")

with open(arguments.input) as layout:
    lines = layout.readlines()

# whole entries, each up to its semicolon
kept = []
section = None
entry = []
dropped = {"COMPONENTS": 0, "NETS": 0}
for line in lines:
    words = line.split()
    if section is None:
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        kept.append(line)
        continue
    if words[:2] == ["END", section]:
        section = None
        kept.append(line)
        continue
    if not words and not entry:
        kept.append(line)
        continue
    entry.append(line)
    if not line.rstrip().endswith(";"):
        continue
    drop = entry[0].split()[1].startswith(prefix)

    # a net left without pins goes too
    if section == "NETS" and not drop:
        pins = "".join(entry).split(" + ")[0].count("(")
        entry = [pin.sub("", text) for text in entry]
        drop = pins > 0 and "".join(entry).split(" + ")[0].count("(") == 0
    if drop:
        dropped[section] += 1
    else:
        kept += entry
    entry = []

if not dropped["COMPONENTS"]:
    print(f"drop_cluster: no component {prefix}* in {arguments.input}")
    sys.exit(2)

with open(arguments.output, "w") as layout:
    for line in kept:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
            line = f"{words[0]} {int(words[1]) - dropped[words[0]]} ;\n"
        layout.write(line)
print(f"drop_cluster: {dropped['COMPONENTS']} components and {dropped['NETS']} nets of {prefix}* taken out")
