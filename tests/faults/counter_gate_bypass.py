#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def find(text, name):
    for match in INSTANCE.finditer(text):
        if match.group(2).lstrip("\\") == name:
            return match
    raise SystemExit(f"no instance {name} in the netlist")


def pin_net(match, pin):
    found = re.search(rf"\.{pin}\(\s*(\\\S+\s|[^)\s]+)\s*\)", match.group(3))
    if found is None:
        raise SystemExit(f"{match.group(2)} has no pin {pin}")
    return found


def replace_pin(text, match, pin, net):
    found = pin_net(match, pin)
    start = match.start(3) + found.start(1)
    end = match.start(3) + found.end(1)
    return text[:start] + net + (" " if found.group(1).endswith(" ") else "") + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bypass", default="u_registers.stale_fills[7]_reg",
                        help="a counter flop whose clock pin is moved onto clk")
    parser.add_argument("--gated", default="u_registers.bounds_faults[0]_reg",
                        help="a counter flop whose clock gate takes an input pin as its enable")
    parser.add_argument("--pin", default="lookup_valid")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()

    # the gate is found before any edit, from the clock net of the gated flop
    clock = pin_net(find(text, args.gated), "CLK").group(1).strip()
    gate = None
    for match in INSTANCE.finditer(text):
        if match.group(1).startswith("ICG") and pin_net(match, "GCLK").group(1).strip() == clock:
            gate = match.group(2).lstrip("\\")
    if gate is None:
        raise SystemExit(f"no clock gate drives the clock {clock} of {args.gated}")

    text = replace_pin(text, find(text, args.bypass), "CLK", "clk")
    print(f"{args.bypass}: clock pin moved onto clk")
    text = replace_pin(text, find(text, gate), "ENA", args.pin)
    print(f"{gate} (clock of {args.gated}): enable replaced by the input pin {args.pin}")
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
