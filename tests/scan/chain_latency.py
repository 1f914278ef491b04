#!/usr/bin/env python3
import argparse
import re
import sys
from fractions import Fraction

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
CLOCK_INPUT = {"sg13g2_slgcp_1": "CLK", "sg13g2_IOPadIn": "pad"}
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$")
LOCKUP = "sg13g2_dllrq_1"
HOLD_GATES = re.compile(r"sg13g2_and2_\d+$")
OUTPUT_PADS = re.compile(r"sg13g2_IOPadOut\w*$")

# matches the flop and latch models' output delay in the runner
OUTPUT_DELAY = Fraction(1, 10)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def read_netlist(path):
    text = open(path).read()
    ports = set()
    for kind, body in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in body.split(","):
            ports.add(plain(name))
    instances = {}
    drivers = {}
    loads = {}
    statement = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for cell, name, body in statement.findall(text):
        pins = {pin: plain(net) for pin, net in connection.findall(body)}
        instances[plain(name)] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (plain(name), pin)
            else:
                loads.setdefault(net, []).append((plain(name), pin))
    return ports, instances, drivers, loads


def trace_clock(net, ports, instances, drivers):
    inversions = 0
    for _ in range(1000):
        if net in drivers:
            name, _pin = drivers[net]
            cell, pins = instances[name]
            if INVERTERS.match(cell):
                inversions += 1
                net = pins["A"]
            elif BUFFERS.match(cell):
                net = pins["A"]
            elif cell in CLOCK_INPUT:
                net = pins[CLOCK_INPUT[cell]]
            else:
                raise ValueError(f"clock net {net} is driven by {cell} {name}")
        elif net.split("[")[0] in ports:
            return net, inversions % 2
        else:
            raise ValueError(f"clock net {net} has no driver")
    raise ValueError(f"clock net {net} loops")


def from_test_mode(net, instances, drivers):
    # test_mode from its pad, through buffers and pairs of inverters
    inversions = 0
    for _ in range(1000):
        if net not in drivers:
            return False
        name, _pin = drivers[net]
        cell, pins = instances[name]
        if cell == "sg13g2_IOPadIn":
            return pins.get("pad") == "test_mode" and inversions % 2 == 0
        if INVERTERS.match(cell):
            inversions += 1
        elif not BUFFERS.match(cell):
            return False
        net = pins["A"]
    return False


def chain_end(chain, net, instances, drivers, loads):
    # the scan_out pad that a chain's last output reaches through buffers,
    # inverters and and gates, with the gates passed on the way
    queue = [(net, (), 0)]
    seen = set()
    ends = []
    while queue:
        net, gates, inversions = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if OUTPUT_PADS.match(cell) and pin == "c2p" and pins.get("pad", "").startswith("scan_out["):
                ends.append((pins["pad"], gates, inversions))
            elif BUFFERS.match(cell) and pin == "A" and "X" in pins:
                queue.append((pins["X"], gates, inversions))
            elif INVERTERS.match(cell) and pin == "A" and "Y" in pins:
                queue.append((pins["Y"], gates, inversions + 1))
            elif HOLD_GATES.match(cell) and pin in ("A", "B") and "X" in pins and inversions % 2 == 0:
                queue.append((pins["X"], gates + ((name, pins["B" if pin == "A" else "A"]),), inversions))
    port = f"scan_out[{chain}]"
    reached = [end for end in ends if end[0] == port]
    if len(ends) != 1 or not reached:
        sys.exit(f"chain {chain}: the last flop reaches {', '.join(end[0] for end in ends) or 'no scan output'}, not {port}")
    if reached[0][2] % 2:
        sys.exit(f"chain {chain}: the last flop reaches {port} through {reached[0][2]} inverters")
    gates = reached[0][1]
    for name, other in gates:
        if not from_test_mode(other, instances, drivers):
            sys.exit(f"chain {chain}: {name} holds {port} with {other}, not test_mode")
    return [name for name, _other in gates]


def next_edge(time, phase, period):
    # first edge after time of a clock whose edges fall on phase modulo period
    count = (time - phase) // period + 1
    return count * period + phase


def latch_output(time, inverted, period):
    # GATE_N low opens the latch, so it is open while its clock pin is low
    half = period / 2
    open_start = half if inverted == 0 else Fraction(0)
    offset = (time - open_start) % period
    if offset < half:
        return time + OUTPUT_DELAY
    return next_edge(time, open_start, period) + OUTPUT_DELAY


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("--period", type=Fraction, required=True)
    parser.add_argument("--drive", type=Fraction, required=True)
    parser.add_argument("--strobe", type=Fraction, required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    chains = {}
    for number, line in enumerate(open(args.chains), 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"{args.chains}:{number}: expected chain, index, domain and flop")
        chain, index, domain, flop = int(fields[0]), int(fields[1]), fields[2], plain(fields[3].replace("\\", ""))
        chains.setdefault(chain, [])
        if index != len(chains[chain]):
            sys.exit(f"{args.chains}:{number}: index {index} out of order")
        chains[chain].append((domain, flop))
    if sorted(chains) != list(range(len(chains))) or not chains:
        sys.exit(f"{args.chains}: chains are not numbered from 0")

    ports, instances, drivers, loads = read_netlist(args.netlist)
    latches = {}
    for name, (cell, pins) in instances.items():
        if cell == LOCKUP:
            latches[pins["D"]] = name

    # a bit driven in cycle 0 is followed through every element to scan_out
    latencies = []
    for chain in range(len(chains)):
        time = args.drive
        previous = None
        falling = 0
        lockups = 0
        for domain, flop in chains[chain]:
            if flop not in instances:
                sys.exit(f"chain {chain}: {flop} is not in the netlist")
            cell, pins = instances[flop]
            if previous is not None and previous[0] != domain:
                latch = latches.get(previous[1])
                if latch is None:
                    sys.exit(f"chain {chain}: no lockup latch between {previous[0]} and {domain}")
                _port, inverted = trace_clock(instances[latch][1]["GATE_N"], ports, instances, drivers)
                time = latch_output(time, inverted, args.period)
                lockups += 1
            port, inverted = trace_clock(pins["CLK"], ports, instances, drivers)
            if port != domain:
                sys.exit(f"chain {chain}: {flop} is clocked from {port}, not {domain}")
            falling += inverted
            time = next_edge(time, inverted * args.period / 2, args.period) + OUTPUT_DELAY
            previous = (domain, pins["Q"])
        holds = chain_end(chain, previous[1], instances, drivers, loads)
        cycle = next_edge(time, args.strobe, args.period) // args.period
        latencies.append(int(cycle))
        print(f"chain {chain}: {len(chains[chain])} flops, {falling} on the falling edge, "
              f"{lockups} lockup latches, latency {cycle} cycles")
        if holds:
            print(f"chain {chain}: ends through {', '.join(holds)}, which test_mode opens")

    # spare flops have their scan inputs tied low and belong to no chain
    chained = {flop for chain in chains.values() for _domain, flop in chain}
    spares = [name for name, (cell, _pins) in instances.items()
              if name.startswith("spare_c") and cell.startswith("sg13g2_sdf") and name not in chained]
    if spares:
        print(f"spare flops: {len(spares)} outside the chains and not shifted, their scan inputs tied low")

    with open(args.plusargs, "w") as out:
        out.write(f"+chains={len(latencies)}\n")
        for chain, latency in enumerate(latencies):
            out.write(f"+latency{chain}={latency}\n")


if __name__ == "__main__":
    main()
