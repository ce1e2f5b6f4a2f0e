#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tkinter


class Settings:
    def __init__(self, path, outline):
        os.environ["OUTLINE"] = outline
        self.tcl = tkinter.Tcl()
        folder = os.path.dirname(path)
        for name in (os.path.join(folder, "settings.tcl"), path, os.path.join(folder, "lib.tcl")):
            self.tcl.eval(f"source {{{name}}}")

    def value(self, name):
        return self.tcl.eval(f"set {{{name}}}")

    def number(self, name):
        return float(self.value(name))

    def items(self, name):
        return list(self.tcl.splitlist(self.value(name)))

    def outline(self, name):
        return [float(v) for v in self.tcl.splitlist(self.tcl.eval(f"mtt_outline {name}"))]


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.pin_side = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = None
        pin_x = []
        in_pin = False
        use_supply = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin_x = []
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and not in_pin:
                    self.kind[macro] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "PIN":
                    in_pin = True
                    use_supply = False
                elif in_pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    use_supply = True
                elif in_pin and words[0] == "RECT" and not use_supply:
                    pin_x.append((float(words[1]) + float(words[3])) / 2)
                elif in_pin and words[0] == "END" and len(words) > 1 and not words[1].startswith(macro):
                    in_pin = False
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if pin_x and macro in self.size:
                        middle = sum(pin_x) / len(pin_x)
                        self.pin_side[macro] = "west" if middle < self.size[macro][0] / 2 else "east"
                    macro = None
                    in_pin = False


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_layers = {}
        self.signal_layers = set()
        self.scan_chains = None
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [self.um(v) for v in die.groups()]
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_blockages(self.section(text, "BLOCKAGES"))
        self.read_special_nets(self.section(text, "SPECIALNETS"))
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", self.section(text, "NETS")):
            self.signal_layers.add(layer)
        chains = self.section(text, "SCANCHAINS", missing="")
        if chains:
            self.scan_chains = len(re.findall(r"^\s*- ", chains, re.M))

    def um(self, value):
        return int(value) / self.units

    @staticmethod
    def section(text, name, missing=None):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if match is None:
            if missing is None:
                raise ValueError(f"the DEF has no {name} section")
            return missing
        return match.group(1)

    def read_components(self, body):
        for entry in body.split(";"):
            match = re.search(r"- (\S+) (\S+)", entry)
            if match is None:
                continue
            name, master = match.groups()
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            if place:
                x, y, orient = place.groups()
                self.components[name.replace("\\", "")] = (master, self.um(x), self.um(y), orient)
            else:
                self.components[name.replace("\\", "")] = (master, None, None, None)

    def read_pins(self, body):
        for entry in re.split(r"\n\s*- ", body):
            name = entry.split()[0] if entry.split() else ""
            if "+ USE POWER" in entry or "+ USE GROUND" in entry or not name:
                continue
            shape = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            if shape is None or place is None:
                self.pins[name] = None
                continue
            layer, x1, y1, x2, y2 = shape.groups()
            x, y, orient = place.groups()
            if orient not in ("N", "FN"):
                x1, y1, x2, y2 = y1, x1, y2, x2
            box = (self.um(x) + self.um(x1), self.um(y) + self.um(y1), self.um(x) + self.um(x2), self.um(y) + self.um(y2))
            self.pins[name] = (layer, box)

    def read_blockages(self, body):
        for entry in body.split(";"):
            if "- PLACEMENT" not in entry:
                continue
            hard = "+ SOFT" not in entry and "+ PARTIAL" not in entry
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                self.blockages.append((hard, [self.um(v) for v in rect]))

    def read_special_nets(self, body):
        for entry in re.split(r"\n\s*- ", body):
            words = entry.split()
            if not words:
                continue
            layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))
            self.special_layers.setdefault(words[0], set()).update(layers)


class Connections:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.pins = {}
        self.nets = {}
        self.inputs = set(re.findall(r"^\s*- (\S+) \+ NET \S+ \+ DIRECTION INPUT", Def.section(text, "PINS"), re.M))
        for entry in Def.section(text, "NETS").split(";"):
            name = re.match(r"\s*- (\S+)", entry)
            if name is None:
                continue
            members = []
            for owner, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]):
                owner = owner.replace("\\", "")
                members.append((owner, pin))
                self.pins[(owner, pin)] = name.group(1)
            self.nets[name.group(1)] = members

    def net(self, owner, pin):
        return self.pins.get((owner, pin))

    # from a net back through buffers (and through clock gates when asked) to the first other driver or port
    def source(self, net, masters, gates=False):
        for _ in range(64):
            members = self.nets.get(net, [])
            ports = [pin for owner, pin in members if owner == "PIN" and pin in self.inputs]
            if ports:
                return ("PIN", ports[0])
            stage = None
            for owner, pin in members:
                master = masters.get(owner, "")
                if pin == "Y" and master.startswith(("BUF", "HB")):
                    stage = (owner, "A")
                elif gates and pin == "GCLK" and master.startswith("ICG"):
                    stage = (owner, "CLK")
            if stage is None:
                return members
            net = self.net(*stage)
        return []


class Check:
    def __init__(self):
        self.failures = 0
        self.items = 0

    def item(self, title, function):
        self.items += 1
        try:
            problems, detail = function()
        except Exception as error:
            problems, detail = [f"cannot evaluate ({error})"], ""
        if problems:
            self.failures += 1
            shown = ", ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else "")
            print(f"FAIL  {title}: {shown}")
        else:
            print(f"PASS  {title}: {detail}")


def chain_checks(check, settings, layout, args):
    try:
        with open(args.chains) as handle:
            chains = json.load(handle)["chains"]
        connections = Connections(args.def_path)
        settings.tcl.eval(f"source {{{os.path.join(os.path.dirname(args.settings), 'scan.tcl')}}}")
    except (OSError, KeyError, ValueError) as error:
        check.item("scan chain list", lambda: ([f"cannot read {args.chains} or the DEF nets ({error})"], ""))
        return
    count = int(settings.value("scan_chain_count"))
    by_clock = {clock: int(n) for clock, n in zip(*[iter(settings.items("scan_chains_by_clock"))] * 2)}
    core_clock = settings.value("core_clock")
    first_stage = settings.value("scan_first_stage_pattern")
    masters = {name: entry[0] for name, entry in layout.components.items()}
    family = re.compile(r"x\d+(p\d+)?_.*$")
    scan_families = {family.sub("", cell) for cell in settings.items("scan_flop_cells")}
    scan_flops = {name for name, master in masters.items() if family.sub("", master) in scan_families}

    def chain_count():
        found = {}
        for chain in chains:
            found[chain["clock"]] = found.get(chain["clock"], 0) + 1
        problems = []
        if len(chains) != count or count != 16:
            problems.append(f"{len(chains)} chains in the list, {count} in the settings")
        problems += [f"{found.get(clock, 0)} chains on {clock}, settings give {n}"
                     for clock, n in by_clock.items() if found.get(clock, 0) != n]
        problems += [f"chains on {clock}, which has none in the settings" for clock in found if clock not in by_clock]
        detail = ", ".join(f"{n} on {clock}" for clock, n in found.items())
        return problems, f"{len(chains)} chains, {detail}"

    def clocks():
        problems = []
        for chain in chains:
            for flop in chain["flops"]:
                source = connections.source(connections.net(flop, "CLK"), masters, gates=True)
                clock = source[1] if source and source[0] == "PIN" else "no port"
                if clock != chain["clock"]:
                    problems.append(f"chain {chain['index']} ({chain['clock']}) holds {flop} on {clock}")
        return problems, f"every flop's clock, traced through clock gates and buffers, is its chain's"

    def balance():
        lengths = [chain["length"] for chain in chains if chain["clock"] == core_clock]
        problems = [f"chain {c['index']} lists {len(c['flops'])} flops, length {c['length']}"
                    for c in chains if len(c["flops"]) != c["length"]]
        if not lengths:
            return problems + [f"no chain on {core_clock}"], ""
        spread = max(lengths) / min(lengths) - 1 if min(lengths) else float("inf")
        detail = f"{core_clock} chains {min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% apart, limit 10%"
        return problems + ([detail] if spread > 0.10 else []), detail

    def coverage():
        seen = {}
        for chain in chains:
            for flop in chain["flops"]:
                seen.setdefault(flop, []).append(chain["index"])
        problems = [f"{flop} on chains {' and '.join(map(str, where))}" for flop, where in sorted(seen.items()) if len(where) > 1]
        problems += [f"{flop} on no chain" for flop in sorted(scan_flops - set(seen))]
        problems += [f"{flop} is not a scan flop of the layout" for flop in sorted(set(seen) - scan_flops)]
        return problems, f"{len(scan_flops)} scan flops of the layout, each on exactly one chain"

    def ends():
        problems = [f"chain {c['index']} ends on {c['flops'][-1]}" for c in chains
                    if c["flops"] and settings.tcl.eval(f"string match {{{first_stage}}} {{{c['flops'][-1]}}}") == "1"]
        return problems, "no chain ends on a synchronizer's first stage"

    def links():
        problems = []
        for chain in chains:
            flops = chain["flops"]
            if not flops:
                continue
            if connections.source(connections.net(flops[0], "SI"), masters) != ("PIN", chain["scan_in"]):
                problems.append(f"{chain['scan_in']} does not reach {flops[0]}")
            for previous, flop in zip(flops, flops[1:]):
                if (previous, "QN") not in connections.source(connections.net(flop, "SI"), masters):
                    problems.append(f"{flop} does not take {previous}")
            if (flops[-1], "QN") not in connections.source(connections.net("PIN", chain["scan_out"]), masters):
                problems.append(f"{chain['scan_out']} is not driven by {flops[-1]}")
        return problems, "every chain in the layout runs from its scan input through its list to its scan output"

    check.item("scan chain count and clocks", chain_count)
    check.item("scan chains on one clock", clocks)
    check.item("scan chain balance", balance)
    check.item("scan flops on exactly one chain", coverage)
    check.item("scan chain ends", ends)
    check.item("scan chain links", links)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", default=os.environ.get("OUTLINE", "base"))
    parser.add_argument("--chains", help="scan_chains.json of the stitched layout")
    args = parser.parse_args()

    check = Check()
    try:
        settings = Settings(args.settings, args.outline)
        layout = Def(args.def_path)
        lef_paths = [settings.value("macro_lef(%s)" % m) for m in settings.items("macro_masters")]
        platform = settings.value("platform_dir")
        for vt in settings.items("logic_vts"):
            suffix = settings.value(f"vt_suffix({vt})")
            lef_paths.append(f"{platform}/lef/asap7sc7p5t_28_{suffix}_1x_220121a.lef")
        lef = Lef(lef_paths)
    except Exception as error:
        print(f"FAIL  inputs: cannot read the layout or the settings ({error})")
        return 1

    die_width, die_height, core_x, core_y, core_width, core_height = settings.outline(args.outline)
    # the north strip is the part of the base core above the final core's height
    strip_bottom = core_y + settings.outline("final")[5]
    macros = {name: entry for name, entry in layout.components.items() if lef.kind.get(entry[0]) == "BLOCK"}

    def box(name):
        master, x, y, orient = layout.components[name]
        width, height = lef.size[master]
        return (x, y, x + width, y + height)

    def outline():
        problems = []
        if abs(layout.die[2] - die_width) > 1e-3 or abs(layout.die[3] - die_height) > 1e-3:
            problems.append(f"die {layout.die[2]:.3f} x {layout.die[3]:.3f} um, settings give {die_width:.3f} x {die_height:.3f}")
        return problems, f"{args.outline}, die {die_width:.3f} x {die_height:.3f} um"

    def utilization():
        low, high = (float(v) for v in settings.tcl.splitlist(settings.value(f"utilization_range({args.outline})")))
        missing = sorted({entry[0] for entry in layout.components.values() if entry[0] not in lef.size})
        if missing:
            return [f"no LEF size for {', '.join(missing[:4])}"], ""
        area = sum(lef.size[entry[0]][0] * lef.size[entry[0]][1] for entry in layout.components.values())
        value = area / (core_width * core_height)
        detail = f"{100 * value:.1f}% of the core, range {100 * low:.0f} to {100 * high:.0f}%"
        return ([] if low <= value <= high else [detail]), detail

    def keep_outs():
        halo = settings.number("macro_halo")
        problems = []
        for name in sorted(macros):
            x1, y1, x2, y2 = box(name)
            need = (x1 - halo, y1 - halo, x2 + halo, y2 + halo)
            covered = any(hard and r[0] <= need[0] + 1e-3 and r[1] <= need[1] + 1e-3 and r[2] >= need[2] - 1e-3
                          and r[3] >= need[3] - 1e-3 for hard, r in layout.blockages)
            if not covered:
                problems.append(name)
        if not macros:
            problems.append("no macros in the layout")
        return problems, f"hard blockage with a {halo} um halo around each of {len(macros)} macros"

    def pin_sides():
        expected = {}
        for side in ("west", "east", "south", "north"):
            for group in settings.tcl.splitlist(settings.value(f"pin_groups({side})")):
                for bus in settings.tcl.splitlist(settings.tcl.splitlist(group)[0]):
                    expected[bus] = side
        problems = []
        seen = set()
        for name, pin in sorted(layout.pins.items()):
            bus = re.sub(r"\[\d+\]$", "", name)
            seen.add(bus)
            if pin is None:
                problems.append(f"{name} unplaced")
                continue
            x1, y1, x2, y2 = pin[1]
            sides = [s for s, on in (("west", x1 <= 1e-3), ("east", x2 >= die_width - 1e-3),
                                     ("south", y1 <= 1e-3), ("north", y2 >= die_height - 1e-3)) if on]
            if bus not in expected:
                problems.append(f"{name} is in no pin group")
            elif sides != [expected[bus]]:
                problems.append(f"{name} on {'/'.join(sides) or 'no edge'}, wants {expected[bus]}")
        problems += [f"{bus} has no pin" for bus in sorted(set(expected) - seen)]
        return problems, f"{len(layout.pins)} pins on their edges"

    def side_pins_below_strip():
        problems = []
        for name, pin in sorted(layout.pins.items()):
            if pin is None:
                continue
            x1, y1, x2, y2 = pin[1]
            if (x1 <= 1e-3 or x2 >= die_width - 1e-3) and y2 > strip_bottom:
                problems.append(f"{name} top at y = {y2:.3f} um, strip from y = {strip_bottom:.3f} um")
        return problems, f"every west and east pin below y = {strip_bottom:.3f} um"

    def north_strip():
        problems = [f"{name} top at y = {box(name)[3]:.3f} um, strip from y = {strip_bottom:.3f} um"
                    for name in sorted(macros) if box(name)[3] > strip_bottom + 1e-3]
        return problems, f"no macro above y = {strip_bottom:.3f} um"

    def north_band():
        minimum = settings.number(f"north_band_min({args.outline})")
        halo = settings.number("macro_halo")
        if minimum <= 0:
            return [f"north_band_min({args.outline}) is {minimum:g}, which is not positive"], ""
        if not macros:
            return ["no macros in the layout"], ""
        core_top = core_y + core_height
        bands = {name: core_top - box(name)[3] - halo for name in macros}
        problems = [f"{name} leaves {band:.3f} um, minimum {minimum:.3f} um"
                    for name, band in sorted(bands.items()) if band < minimum - 1e-3]
        detail = f"{min(bands.values()):.3f} um from the highest macro halo to the core top, minimum {minimum:.3f} um"
        return problems, detail

    def orientations():
        clearance = settings.number("macro_pin_clearance")
        problems = []
        for name in sorted(macros):
            master, x, y, orient = layout.components[name]
            if orient not in ("N", "FN"):
                problems.append(f"{name} in {orient}")
                continue
            side = lef.pin_side[master]
            if orient == "FN":
                side = "east" if side == "west" else "west"
            x1, y1, x2, y2 = box(name)
            room = x1 - core_x if side == "west" else core_x + core_width - x2
            if room < clearance:
                problems.append(f"{name} faces the {side} core edge at {room:.2f} um")
        return problems, f"R0 or MY, pins at least {clearance} um from the core edge"

    def routing_layers():
        signal = settings.items("signal_layers")
        supply = settings.items("supply_only_layers")
        problems = []
        if signal != [f"M{n}" for n in range(1, 8)]:
            problems.append(f"signal layers {' '.join(signal)}")
        if settings.value("signal_layer_max") != "M7":
            problems.append(f"signal routing up to {settings.value('signal_layer_max')}")
        if supply != ["M8", "M9"]:
            problems.append(f"supply-only layers {' '.join(supply)}")
        problems += [f"signal wiring on {layer}" for layer in sorted(layout.signal_layers & set(supply))]
        problems += [f"pin {name} on {pin[0]}" for name, pin in sorted(layout.pins.items()) if pin and pin[0] not in signal]
        supply_nets = {settings.value("supply_net"), settings.value("ground_net")}
        for net, layers in sorted(layout.special_layers.items()):
            if net not in supply_nets and layers & set(supply):
                problems.append(f"special net {net} on {' '.join(sorted(layers & set(supply)))}")
        return problems, f"signals on {signal[0]} to {signal[-1]}, {' and '.join(supply)} for supply only"

    def scan_chains():
        chains_given = args.chains is not None
        count = int(settings.value("scan_chain_count"))
        by_clock = dict(zip(*[iter(settings.items("scan_chains_by_clock"))] * 2))
        problems = []
        if count != 16:
            problems.append(f"{count} chains set")
        if sum(int(v) for v in by_clock.values()) != count:
            problems.append(f"chains by clock add up to {sum(int(v) for v in by_clock.values())}")
        if int(by_clock.get(settings.value("apb_clock"), 0)) != 1:
            problems.append(f"{by_clock.get(settings.value('apb_clock'), 0)} chains on {settings.value('apb_clock')}")
        if layout.scan_chains is not None and layout.scan_chains != count:
            problems.append(f"the layout has {layout.scan_chains} chains")
        if layout.scan_chains is not None:
            source = "the layout"
        elif chains_given:
            source = "the flow settings, the chain list follows"
        else:
            source = "the flow settings, chains not stitched yet"
        return problems, f"{count} chains, {by_clock.get(settings.value('apb_clock'))} on {settings.value('apb_clock')}, from {source}"

    check.item("outline", outline)
    check.item("utilization", utilization)
    check.item("macro keep-outs", keep_outs)
    check.item("pin sides", pin_sides)
    check.item("west and east pins below the north strip", side_pins_below_strip)
    check.item("macros out of the north strip", north_strip)
    check.item("north band above the macros", north_band)
    check.item("macro orientations", orientations)
    check.item("routing layers", routing_layers)
    check.item("scan chains", scan_chains)
    if args.chains:
        chain_checks(check, settings, layout, args)
    print(f"{check.failures} of {check.items} items failed" if check.failures else f"all {check.items} items passed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
