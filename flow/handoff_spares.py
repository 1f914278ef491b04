import re
import sys

# each listed spare in the netlist view, with its cell and the tie net of each input
spare_list, netlist = sys.argv[1], sys.argv[2]
try:
    rows = [line.split() for line in open(spare_list) if line.strip() and not line.startswith("#")]
    text = open(netlist).read()
except OSError as error:
    print(f"handoff: error: {error}")
    sys.exit(2)
if not rows:
    print(f"handoff: error: no spare in {spare_list}")
    sys.exit(2)

instances = {}
for cell, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
    instances[name.lstrip("\\")] = (cell, dict(re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", body)))

faults = 0
found = 0
ties = set()
for row in rows:
    if len(row) < 6:
        print(f"handoff: error: cannot read the spare list line {' '.join(row)}")
        sys.exit(2)
    name, cell, pins = row[0], row[1], row[5:]
    if name not in instances or instances[name][0] != cell:
        print(f"fail: {name} ({cell}) is not in {netlist}")
        faults += 1
        continue
    found += 1
    for pin in pins:
        pin_name, net = pin.split("=", 1)
        if pin_name == "used":
            continue
        ties.add(net)
        if instances[name][1].get(pin_name, "").lstrip("\\") != net:
            print(f"fail: {name} {pin_name} is on {instances[name][1].get(pin_name)} in the netlist, {net} in the list")
            faults += 1
used = sum(1 for row in rows if any(word.startswith("used=") for word in row))
print(f"readback spares {len(rows)} listed, {used} used, {found} in the netlist, {len(ties)} nets, {faults} differences")
sys.exit(1 if faults else 0)
