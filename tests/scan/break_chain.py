#!/usr/bin/env python3
import argparse
import re
import sys


def instance_span(text, flop):
    start = text.find("\\" + flop + " ")
    if start < 0:
        start = text.find(" " + flop + " (")
    if start < 0:
        sys.exit(f"{flop} is not in the netlist")
    return start, text.index(");", start)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--index", type=int, required=True)
    args = parser.parse_args()

    flops = {}
    for line in open(args.chains):
        chain, index, _domain, flop = line.split()
        if int(chain) == args.chain:
            flops[int(index)] = flop.replace("\\", "")
    if args.index < 2 or args.index not in flops:
        sys.exit(f"chain {args.chain} has no flop {args.index} with two before it")

    # the scan input of one flop takes the flop two places up, so the chain is one short
    text = open(args.netlist).read()
    start, end = instance_span(text, flops[args.index - 2])
    source = re.search(r"\.Q\((\\\S+ |[^()\s]+)\)", text[start:end])
    if source is None:
        sys.exit(f"chain {args.chain}: flop {args.index - 2} has no output net")
    start, end = instance_span(text, flops[args.index])
    body, count = re.subn(r"\.SCD\((\\\S+ |[^()\s]+)\)", lambda _: f".SCD({source.group(1)})", text[start:end])
    if count != 1:
        sys.exit(f"chain {args.chain}: flop {args.index} could not be rewired")
    open(args.output, "w").write(text[:start] + body + text[end:])
    print(f"chain {args.chain}: {flops[args.index]} now shifts from {flops[args.index - 2]}")


if __name__ == "__main__":
    main()
