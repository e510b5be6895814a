#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys
import time
import tomllib

GROUPS = ("macro", "clock", "sequential", "combinational", "pad")
KINDS = ("internal", "switching", "leakage")
FIGURES = ("power_mw",) + tuple(f"{name}_power_mw" for name in KINDS + GROUPS)
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLOCK_PORTS = ("clk", "hclk")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
SPARE = re.compile(r"spare_\d+_")
HOLD = re.compile(r"hold\d+$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TOLERANCE_MW = 0.05


class InputError(Exception):
    pass


def open_text(path):
    try:
        return open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        block = None
        with open_text(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if block == "PROPERTYDEFINITIONS":
                    if words[:2] == ["END", block]:
                        block = None
                    continue
                if macro is None:
                    if keyword == "PROPERTYDEFINITIONS":
                        block = keyword
                    elif keyword == "MACRO" and len(words) > 1:
                        macro = words[1]
                        masters[macro] = {"class": "", "pins": {}}
                    continue
                if block:
                    if keyword == "END" and len(words) == 1:
                        block = None
                    continue
                if keyword in ("PORT", "OBS"):
                    block = keyword
                elif keyword == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
                elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif keyword == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif keyword == "CLASS" and pin is None:
                    masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif keyword == "DIRECTION" and pin is not None and len(words) > 1:
                    masters[macro]["pins"][pin]["direction"] = words[1]
                elif keyword == "USE" and pin is not None and len(words) > 1:
                    masters[macro]["pins"][pin]["use"] = words[1]
        if macro is not None:
            raise InputError(f"{path}: MACRO {macro} has no END")
    return masters


# DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    components = {}
    ports = {}
    nets = []
    section = None
    port = None
    connections = None
    with open_text(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text:
                continue
            if section is None:
                keyword = text.split(None, 1)[0]
                if keyword in ("COMPONENTS", "PINS", "NETS"):
                    section = keyword
                continue
            if text.startswith("END ") and text.split()[1] == section:
                section = None
                continue

            if section == "COMPONENTS":
                if text.startswith("- "):
                    words = text.split()
                    if len(words) < 3:
                        raise InputError(f"{path}:{number}: component line does not parse: {text[:80]}")
                    name = unescape(words[1])
                    if name in components:
                        raise InputError(f"{path}:{number}: component {name} appears twice")
                    components[name] = words[2]

            elif section == "PINS":
                if text.startswith("- "):
                    port = text.split()[1]
                    ports[port] = None
                match = re.search(r"\+ DIRECTION (\S+)", text)
                if match and port is not None:
                    ports[port] = match.group(1)

            # A net lists its connections before its first '+' and its routing after it.
            elif section == "NETS":
                if text.startswith("- "):
                    name, _, text = text[2:].partition(" ")
                    connections = []
                    nets.append((name, connections))
                if connections is None:
                    continue
                end = len(text)
                for mark in ("+", ";"):
                    place = text.find(mark)
                    if place >= 0:
                        end = min(end, place)
                if end < len(text):
                    text = text[:end]
                    collecting = False
                else:
                    collecting = True
                for instance, pin in CONNECTION.findall(text):
                    if instance == "PIN":
                        connections.append((None, pin))
                    else:
                        connections.append((unescape(instance), pin))
                if not collecting:
                    connections = None
    if not components:
        raise InputError(f"{path}: no COMPONENTS section")
    if not nets:
        raise InputError(f"{path}: no NETS section")
    missing = [name for name, direction in ports.items() if direction is None]
    if missing:
        raise InputError(f"{path}: port {missing[0]} has no direction ({len(missing)} ports)")
    return components, ports, nets


# SIGN-OFF FILES
def read_report(path):
    with open_text(path) as source:
        try:
            report = json.load(source)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: not JSON: {error}")
    stored = report.get("figures")
    if not isinstance(stored, dict):
        raise InputError(f"{path}: no figures")
    figures = {}
    for name in FIGURES:
        value = stored.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise InputError(f"{path}: figure {name} is missing or not a number")
        figures[name] = float(value)
    return figures


def read_instances(path):
    instances = []
    with open_text(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            absent = [name for name in COLUMNS if name not in header]
            raise InputError(f"{path}: header is not {' '.join(COLUMNS)}"
                             + (f" (no column {absent[0]})" if absent else ""))
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise InputError(f"{path}:{number}: line does not parse: {line.strip()[:80]}")
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: power does not parse: {line.strip()[:80]}")
            if not all(math.isfinite(value) for value in watts):
                raise InputError(f"{path}:{number}: power is not finite: {line.strip()[:80]}")
            instances.append((fields[0], fields[1], *(value * 1e3 for value in watts)))
    if not instances:
        raise InputError(f"{path}: no instance lines")
    return instances


# Included files add to the configuration and may not override it.
def read_macro_power(config_path):
    files = [config_path]
    macro_mw = {}
    while files:
        path = files.pop(0)
        with open_text(path) as source:
            try:
                settings = tomllib.loads(source.read())
            except tomllib.TOMLDecodeError as error:
                raise InputError(f"{path}: not TOML: {error}")
        include = settings.get("include", [])
        files += [include] if isinstance(include, str) else list(include)
        for master, value in settings.get("power", {}).get("macro_mw", {}).items():
            if not isinstance(value, (int, float)):
                raise InputError(f"{path}: power.macro_mw.{master} is not a number")
            if master in macro_mw and macro_mw[master] != value:
                raise InputError(f"{path}: power.macro_mw.{master} is set twice")
            macro_mw[master] = float(value)
    if not macro_mw:
        raise InputError(f"{config_path}: no power.macro_mw, here or in its includes")
    return macro_mw


# CONNECTIVITY
class Netlist:
    def __init__(self, components, ports, nets, masters):
        self.names = list(components)
        self.index = {name: number for number, name in enumerate(self.names)}
        self.masters = [components[name] for name in self.names]
        for master in set(self.masters):
            if master not in masters:
                raise InputError(f"master {master} is in no LEF")
        self.fanout = [[] for _ in self.names]
        self.drives_output = [False] * len(self.names)
        self.port_nets = {}
        self.net_sinks = []
        for name, connections in nets:
            drivers = []
            sinks = []
            outputs = False
            for instance, pin in connections:
                if instance is None:
                    if pin not in ports:
                        raise InputError(f"net {name} connects port {pin}, which PINS does not list")
                    if ports[pin] == "INPUT":
                        self.port_nets.setdefault(pin, []).append(len(self.net_sinks))
                    else:
                        outputs = True
                    continue
                if instance not in self.index:
                    raise InputError(f"net {name} connects {instance}, which COMPONENTS does not list")
                number = self.index[instance]
                pins = masters[self.masters[number]]["pins"]
                if pin not in pins or not pins[pin]["direction"]:
                    raise InputError(f"LEF of {self.masters[number]} gives no direction for pin {pin}")
                direction = pins[pin]["direction"]
                if direction == "OUTPUT":
                    drivers.append(number)
                elif direction == "INPUT":
                    sinks.append((number, pin))
                else:
                    raise InputError(f"net {name}: pin {pin} of {instance} is {direction}")
            self.net_sinks.append(sinks)
            for driver in drivers:
                self.fanout[driver].extend(sinks)
                self.drives_output[driver] |= outputs


# CLOCK TREE
def clock_tree(netlist, is_stop):
    tree = set()
    pending = []
    for port in CLOCK_PORTS:
        if port not in netlist.port_nets:
            raise InputError(f"clock port {port} drives no net in the DEF")
        pending += [sink for net in netlist.port_nets[port] for sink in netlist.net_sinks[net]]
    while pending:
        cell, pin = pending.pop()
        if cell in tree or is_stop(cell):
            continue
        tree.add(cell)
        pending += netlist.fanout[cell]
    return tree


# UNIT OF AN UNNAMED CELL
# Ties at the nearest depth go to the unit with most named cells there, then by name.
def fanout_unit(netlist, start, unit_of):
    seen = {start}
    frontier = {cell for cell, pin in netlist.fanout[start]}
    outputs = netlist.drives_output[start]
    while frontier:
        counts = collections.Counter(unit_of[cell] for cell in frontier if unit_of[cell])
        if counts:
            return min(counts, key=lambda unit: (-counts[unit], unit))
        seen |= frontier
        following = set()
        for cell in frontier:
            outputs |= netlist.drives_output[cell]
            following.update(sink for sink, pin in netlist.fanout[cell] if sink not in seen)
        frontier = following
    return "(output ports)" if outputs else "(no load)"


# ONE RUN
def analyse(label, signoff_dir, def_path, config_path, masters):
    started = time.monotonic()
    figures = read_report(os.path.join(signoff_dir, "report.json"))
    instances = read_instances(os.path.join(signoff_dir, "power", "instances.tsv"))
    macro_mw = read_macro_power(config_path)
    components, ports, nets = read_def(def_path)
    netlist = Netlist(components, ports, nets, masters)

    power = {}
    for name, cell, internal, switching, leakage, total in instances:
        if name in power:
            raise InputError(f"{label}: instance {name} is listed twice")
        if name not in netlist.index:
            raise InputError(f"{label}: instance {name} of the power list is not in {def_path}")
        if components[name] != cell:
            raise InputError(f"{label}: {name} is {cell} in the power list and {components[name]} in the DEF")
        power[name] = (internal, switching, leakage, total)
    if len(power) != len(components):
        absent = next(name for name in components if name not in power)
        raise InputError(f"{label}: {absent} of the DEF has no power line ({len(components) - len(power)} missing)")

    def master_of(cell):
        return masters[netlist.masters[cell]]

    def is_macro(cell):
        return master_of(cell)["class"].startswith("BLOCK")

    def is_clock_gate(cell):
        return netlist.masters[cell].startswith("ICG")

    def is_register(cell):
        pins = master_of(cell)["pins"].values()
        return not is_clock_gate(cell) and any(pin["use"] == "CLOCK" for pin in pins)

    tree = clock_tree(netlist, lambda cell: is_macro(cell) or is_register(cell))

    # Physical cells
    cells = []
    for number, name in enumerate(netlist.names):
        if master_of(number)["class"].startswith(PHYSICAL_CLASSES):
            if any(value != 0.0 for value in power[name]):
                raise InputError(f"{label}: physical cell {name} ({netlist.masters[number]}) has power")
            continue
        cells.append(number)

    unit_of = [name.split(".", 1)[0] if "." in name else "" for name in netlist.names]
    by_unit = collections.Counter()
    by_kind = collections.Counter()
    counts = collections.Counter()
    other_registers = collections.Counter()
    sums = [0.0] * 4
    for number in cells:
        name = netlist.names[number]
        values = power[name]
        total = values[3]
        sums = [running + value for running, value in zip(sums, values)]

        if SPARE.match(name):
            unit = "spare cells"
        elif unit_of[number]:
            unit = unit_of[number]
        elif number in tree:
            unit = "clock tree"
        else:
            unit = fanout_unit(netlist, number, unit_of)
        by_unit[unit] += total

        if is_macro(number):
            kind = "SRAM"
        elif number in tree:
            kind = "clock tree"
        elif HOLD.match(name):
            kind = "hold buffers"
        elif is_register(number):
            kind = "flops"
            if not netlist.masters[number].startswith(("DFF", "SDF")):
                other_registers[netlist.masters[number]] += 1
        else:
            kind = "other logic"
        by_kind[kind] += total
        counts[kind] += 1

    instance_mw = sums[3]
    abstract_mw = by_kind["SRAM"]
    addition_mw = figures["power_mw"] - instance_mw

    # Full-rate SRAM power and sums
    macro_counts = collections.Counter(netlist.masters[cell] for cell in cells if is_macro(cell))
    expected_mw = sum(count * macro_mw.get(master, 0.0) for master, count in macro_counts.items())
    terms = [f"{count} x {master} at {macro_mw.get(master, 0.0):g} mW" for master, count in sorted(macro_counts.items())]
    if abs(addition_mw - expected_mw) > TOLERANCE_MW:
        raise InputError(f"{label}: total less the instance list is {addition_mw:.3f} mW, "
                         f"but {' + '.join(terms)} is {expected_mw:.3f} mW")
    checks = [
        ("the groups", sum(figures[f"{name}_power_mw"] for name in GROUPS), figures["power_mw"]),
        ("the macro group", abstract_mw + addition_mw, figures["macro_power_mw"]),
        ("internal, switching and leakage", sum(figures[f"{name}_power_mw"] for name in KINDS), instance_mw),
    ]
    for index, name in enumerate(KINDS):
        checks.append((f"the instance list's {name} power", sums[index], figures[f"{name}_power_mw"]))
    for what, found, against in checks:
        if abs(found - against) > TOLERANCE_MW:
            raise InputError(f"{label}: {what} come to {found:.3f} mW against {against:.3f} mW")

    return {
        "label": label,
        "signoff_dir": signoff_dir,
        "def": def_path,
        "figures": figures,
        "instance_mw": instance_mw,
        "abstract_mw": abstract_mw,
        "addition_mw": addition_mw,
        "addition_terms": terms,
        "expected_mw": expected_mw,
        "by_unit": by_unit,
        "by_kind": by_kind,
        "counts": counts,
        "tree": len(tree),
        "tree_mw": sum(power[netlist.names[cell]][3] for cell in tree),
        "tree_gates": sum(1 for cell in tree if is_clock_gate(cell)),
        "other_registers": other_registers,
        "seconds": time.monotonic() - started,
    }


# TABLES
def cell(run, value):
    return f"{value:.1f} ({100.0 * value / run['figures']['power_mw']:.1f}%)"


def table(title, heading, rows, runs):
    headers = [heading] + [f"{run['label']}, mW (share)" for run in runs]
    body = [[name] + [cell(run, value) for run, value in zip(runs, values)] for name, values in rows]
    widths = [max(len(line[column]) for line in [headers] + body) for column in range(len(headers))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(fields):
        return ("   " + "  ".join(text.ljust(width) for text, width in zip(fields, widths))).rstrip()

    lines = [f".. table:: {title}", "", rule, line(headers), rule]
    lines += [line(fields) for fields in body]
    lines += [rule, ""]
    return lines


def report(runs):
    addition = "Full-rate SRAM power (power.macro_mw)"
    total = [run["figures"]["power_mw"] for run in runs]
    sources = ", ".join(f"{run['signoff_dir']} with {run['def']}" for run in runs)
    lines = [f".. Generated by scripts/power_breakdown.py from {sources}. Do not edit.", ""]

    rows = [("Macro", [run["figures"]["macro_power_mw"] for run in runs]),
            ("of which SRAM abstract (instance list)", [run["abstract_mw"] for run in runs]),
            ("of which full-rate SRAM power", [run["addition_mw"] for run in runs])]
    rows += [(name.capitalize(), [run["figures"][f"{name}_power_mw"] for run in runs]) for name in GROUPS[1:]]
    rows.append(("Total", total))
    lines += table("Power by group", "Group", rows, runs)

    rows = [(name.capitalize(), [run["figures"][f"{name}_power_mw"] for run in runs]) for name in KINDS]
    rows += [(addition, [run["addition_mw"] for run in runs]), ("Total", total)]
    lines += table("Power by kind", "Kind", rows, runs)

    special = ("clock tree", "spare cells", "(output ports)", "(no load)")
    units = {unit for run in runs for unit in run["by_unit"] if unit not in special}
    order = sorted(units, key=lambda unit: (-runs[0]["by_unit"][unit], unit))
    order += [unit for unit in special if any(unit in run["by_unit"] for run in runs)]
    rows = [(f"``{unit}``" if unit not in special else unit.capitalize() if unit[0] != "(" else unit,
             [run["by_unit"][unit] for run in runs]) for unit in order]
    rows += [(addition, [run["addition_mw"] for run in runs]), ("Total", total)]
    lines += table("Power by unit", "Unit", rows, runs)

    kinds = ("SRAM", "clock tree", "hold buffers", "flops", "other logic")
    rows = [(kind[0].upper() + kind[1:], [run["by_kind"][kind] for run in runs]) for kind in kinds]
    rows += [(addition, [run["addition_mw"] for run in runs]), ("Total", total)]
    lines += table("Power by cell kind", "Cell kind", rows, runs)

    for run in runs:
        registers = ", ".join(f"{count} {master}" for master, count in sorted(run["other_registers"].items()))
        counts = run["counts"]
        lines += [
            f"- {run['label']}: the full-rate SRAM power is {' + '.join(run['addition_terms'])}, "
            f"{run['expected_mw']:.1f} mW, and the total less the instance list is {run['addition_mw']:.1f} mW. "
            f"The clock tree has {run['tree']:,} cells ({run['tree_gates']} clock gates) and draws "
            f"{run['tree_mw']:.2f} mW, against a clock group of {run['figures']['clock_power_mw']:.2f} mW. "
            f"The other kinds have {counts['SRAM']} SRAMs, {counts['hold buffers']:,} hold buffers, "
            f"{counts['flops']:,} flops and {counts['other logic']:,} other logic cells. "
            + (f"Flops other than DFF and SDF: {registers}." if registers else "Every flop is a DFF or SDF cell."),
        ]
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power of sign-off runs by group, kind, unit and cell kind.")
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=DIR",
                        help="a label and the sign-off folder of one configuration")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="final DEF of each run, in order")
    parser.add_argument("--config", action="append", required=True, help="sign-off configuration of each run, in order")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", help="reStructuredText file to write (default: standard output)")
    arguments = parser.parse_args()

    if not len(arguments.run) == len(arguments.defs) == len(arguments.config):
        parser.error("give one --def and one --config for each --run")
    started = time.monotonic()
    try:
        masters = read_lefs(arguments.lef)
        runs = []
        for run, def_path, config_path in zip(arguments.run, arguments.defs, arguments.config):
            label, separator, signoff_dir = run.partition("=")
            if not separator or not label or not signoff_dir:
                raise InputError(f"--run {run} is not LABEL=DIR")
            runs.append(analyse(label, signoff_dir, def_path, config_path, masters))
    except InputError as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1

    text = report(runs)
    if arguments.out:
        with open(arguments.out, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)
    for run in runs:
        print(f"power breakdown: {run['label']}: {run['figures']['power_mw']:.1f} mW, instance list "
              f"{run['instance_mw']:.1f} mW, full-rate SRAM {run['addition_mw']:.1f} mW, clock tree {run['tree']} cells, "
              f"{run['seconds']:.1f} s", file=sys.stderr)
    print(f"power breakdown: {time.monotonic() - started:.1f} s", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
