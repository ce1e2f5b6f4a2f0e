#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys
import tkinter

BANK = "u_registers"
COUNTERS = ("bounds_faults", "rights_faults", "not_present_faults", "parity_faults", "stale_fills")
COUNTER_BITS = 32
CLOCK_PORT = "clk"
SEQUENTIAL_GROUPS = ("ff", "ff_bank", "latch", "latch_bank", "statetable", "memory")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


def read_settings(path):
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    os.environ.setdefault("REGFILE_LIB", os.path.join(
        os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"))
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")
    lib_dir = tcl.eval("set lib_dir")
    vts = list(dict.fromkeys([tcl.eval("set primary_vt"), *tcl.splitlist(tcl.eval("set logic_vts"))]))
    groups = tcl.splitlist(tcl.eval("set kit_lib_groups"))
    cells = []
    for group, release in zip(groups[0::2], groups[1::2]):
        for vt in vts:
            cells += glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_{release}.lib*")
    macros = [tcl.eval(f"set macro_lib({master})") for master in tcl.splitlist(tcl.eval("set macro_masters"))]
    return cells, macros


def read_liberty(path, macro):
    cells = {}
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = {"inputs": set(), "outputs": set(), "sequential": macro, "gate": False}
                cells[found.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            found = re.match(r'\s*(pin|bus)\s*\(\s*"?([^)"\[\s]+)', line)
            if found:
                pin = found.group(2)
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if found and pin is not None:
                cell["outputs" if found.group(1) == "output" else "inputs"].add(pin)
                continue
            found = re.match(r"\s*(\w+)\s*\(", line)
            if found and found.group(1) in SEQUENTIAL_GROUPS:
                cell["sequential"] = True
            if "clock_gating_integrated_cell" in line:
                cell["sequential"] = True
                cell["gate"] = True
    return cells


def net_names(tokens, widths):
    # a connection as single-bit net names, with None for a constant bit
    names = []
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in "{},":
            i += 1
            continue
        if re.match(r"\d+'", token):
            names += [None] * int(token.split("'")[0])
            i += 1
            continue
        base = token[1:] if token.startswith("\\") else token
        if i + 2 < len(tokens) and tokens[i + 1] == "[":
            close = tokens.index("]", i)
            inside = "".join(tokens[i + 2:close])
            if ":" in inside:
                high, low = (int(part) for part in inside.split(":"))
                step = -1 if high >= low else 1
                names += [f"{base}[{bit}]" for bit in range(high, low + step, step)]
            else:
                names.append(f"{base}[{int(inside)}]")
            i = close + 1
            continue
        if base in widths:
            high, low = widths[base]
            step = -1 if high >= low else 1
            names += [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        else:
            names.append(base)
        i += 1
    return names


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", handle.read()), flags=re.S)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"{path} holds {len(modules)} modules, a flat netlist has one")
    statements = [TOKEN.findall(statement) for statement in text.split(";")]
    widths = {}
    inputs = set()
    for tokens in statements:
        if tokens and tokens[0] in ("input", "output", "inout", "wire"):
            width = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = token[1:] if token.startswith("\\") else token
                if width is not None:
                    widths[name] = width
                if tokens[0] == "input":
                    inputs.add(name)
    instances = {}
    assigns = []
    for tokens in statements:
        if not tokens or tokens[0] in ("module", "endmodule", "input", "output", "inout", "wire"):
            continue
        if tokens[0] == "assign":
            equals = tokens.index("=")
            assigns.append((net_names(tokens[1:equals], widths), net_names(tokens[equals + 1:], widths)))
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            raise ValueError(f"unparsed netlist statement: {' '.join(tokens)[:80]}")
        name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
        pins = {}
        i = 3
        while i < len(tokens) and tokens[i] == ".":
            pin = tokens[i + 1]
            depth = 0
            start = i + 3
            j = start
            while j < len(tokens):
                if tokens[j] == "(":
                    depth += 1
                elif tokens[j] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                j += 1
            pins[pin] = net_names(tokens[start:j], widths)
            i = j + 1
            if i < len(tokens) and tokens[i] == ",":
                i += 1
        instances[name] = (tokens[0], pins)
    return instances, assigns, inputs, widths


def input_port(net, inputs):
    return net in inputs or net.split("[")[0] in inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    try:
        cell_libs, macro_libs = read_settings(args.settings)
        if not cell_libs:
            raise ValueError("no kit Liberty found")
        library = {}
        for path in cell_libs:
            library.update(read_liberty(path, False))
        for path in macro_libs:
            library.update(read_liberty(path, True))
        instances, assigns, inputs, widths = read_netlist(args.netlist)
    except Exception as error:
        print(f"FAIL  counter clock gates: cannot read the inputs ({error})")
        return 1

    drivers = {}
    unknown = set()
    for name, (master, pins) in instances.items():
        if master not in library:
            unknown.add(master)
            continue
        for pin in library[master]["outputs"]:
            for net in pins.get(pin, []):
                if net is not None:
                    drivers[net] = (name, pin)
    for left, right in assigns:
        for target, source in zip(left, right):
            if target is not None:
                drivers[target] = ("assign", source)
    if unknown:
        print(f"FAIL  counter clock gates: {len(unknown)} masters with no Liberty cell ({', '.join(sorted(unknown)[:6])})")
        return 1

    def source_of(net):
        # follows assigns to the cell output or input pin that drives the net
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if input_port(net, inputs):
                return ("port", net)
            driver = drivers.get(net)
            if driver is None:
                return ("undriven", net)
            if driver[0] != "assign":
                return ("cell", driver)
            net = driver[1]
        return ("constant", None)

    def clock_gate_of(net):
        # walks back from a clock pin through buffers and inverters to a clock gate or a port
        for _ in range(64):
            kind, found = source_of(net)
            if kind != "cell":
                return kind, found
            name, pin = found
            master, pins = instances[name]
            cell = library[master]
            if cell["gate"]:
                return "gate", name
            if cell["sequential"] or len(cell["inputs"]) != 1:
                return "logic", name
            net = pins[next(iter(cell["inputs"]))][0]
        return "loop", net

    def enable_pins(gate):
        # input ports in the combinational cone of a gate's enable, up to register and macro outputs
        master, pins = instances[gate]
        enable = [pin for pin in library[master]["inputs"] if pin.upper().startswith("EN")]
        stack = [net for pin in enable for net in pins.get(pin, []) if net is not None]
        seen = set()
        reached = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            kind, found = source_of(net)
            if kind == "port":
                reached.add(found)
            elif kind == "undriven":
                reached.add(f"undriven net {found}")
            elif kind == "cell":
                name, _ = found
                cell_master, cell_pins = instances[name]
                if not library[cell_master]["sequential"]:
                    for pin in library[cell_master]["inputs"]:
                        stack += [n for n in cell_pins.get(pin, []) if n is not None]
        return enable, reached

    failures = 0
    gates_checked = {}
    print(f"{'counter':<34} {'flops':>6} {'gated':>6} {'gates':>6}")
    for counter in COUNTERS:
        label = f"{BANK}.{counter}"
        flops = [f"{label}[{bit}]_reg" for bit in range(COUNTER_BITS)]
        missing = [flop for flop in flops if flop not in instances]
        verdicts = {}
        gates = set()
        for flop in flops:
            if flop in missing:
                continue
            master, pins = instances[flop]
            if not library[master]["sequential"] or "CLK" not in pins:
                verdicts.setdefault("not a flop with a CLK pin", []).append(flop)
                continue
            kind, found = clock_gate_of(pins["CLK"][0])
            if kind == "gate":
                gates.add(found)
            elif kind == "port" and found == CLOCK_PORT:
                verdicts.setdefault(f"clocked on {CLOCK_PORT} directly", []).append(flop)
            elif kind == "port":
                verdicts.setdefault(f"clocked from the input pin {found}", []).append(flop)
            else:
                verdicts.setdefault(f"clocked through {kind} {found}, not a clock gate", []).append(flop)
        gated = COUNTER_BITS - len(missing) - sum(len(names) for names in verdicts.values())
        print(f"{label:<34} {COUNTER_BITS - len(missing):>6} {gated:>6} {len(gates):>6}")
        if missing:
            failures += 1
            print(f"FAIL  {label}: {len(missing)} of {COUNTER_BITS} flops not in the netlist ({', '.join(missing[:3])})")
        for reason, names in verdicts.items():
            failures += 1
            print(f"FAIL  {label}: {len(names)} of {COUNTER_BITS} flops are {reason} ({', '.join(names[:3])})")
        for gate in sorted(gates):
            if gate not in gates_checked:
                gates_checked[gate] = enable_pins(gate)
            enable, reached = gates_checked[gate]
            if not enable:
                failures += 1
                print(f"FAIL  {label}: clock gate {gate} has no enable pin in its Liberty cell")
            elif reached:
                failures += 1
                print(f"FAIL  {label}: the enable of clock gate {gate} reaches the input pin {', '.join(sorted(reached))}")

    flops = len(COUNTERS) * COUNTER_BITS
    if failures:
        print(f"FAIL  counter clock gates: {failures} failures among the {flops} flops of the register bank's counters")
        return 1
    print(f"PASS  counter clock gates: all {flops} flops of the register bank's counters are clocked through "
          f"{len(gates_checked)} clock gates whose enables come from registers alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
