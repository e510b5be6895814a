#!/usr/bin/env python3

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys

TOLERANCE_PS = 2.0
CORNERS = ("SS", "TT", "FF")
THREADS = "4"
TCL = "scripts/read_back_views.tcl"

GROUPS = (
    ("Header in", ("hdr_valid", "hdr_data", "hdr_side")),
    ("Header ready", ("hdr_ready",)),
    ("Payload in", ("pay_in",)),
    ("Payload out", ("pay_out",)),
    ("Verdict", ("vrd_valid", "vrd_data")),
    ("AHB in", ("hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready")),
    ("AHB out", ("hreadyout", "hresp", "hrdata")),
    ("Clocks and resets", ("clk", "hclk", "rst_n", "hresetn")),
    ("Scan and test", ("scan_in", "scan_out", "scan_en", "test_mode")),
    ("Supplies", ("VDD", "VSS")),
)
GROUP_OF = {port: group for group, ports in GROUPS for port in ports}

# Fields after the key, and whether more may follow.
FACT_FIELDS = {
    "units": (1, False), "die": (4, False), "def_pin": (8, False), "lef_size": (4, False),
    "lef_pin": (8, False), "lef_obstruction": (5, False), "chain": (5, False),
    "port": (4, False), "kind": (4, False), "arc": (5, False), "latency": (3, False),
    "clock": (3, True), "slack": (2, False), "annotation": (3, False), "end": (0, False),
}

# Gaps wider than this split a group's pins into separate spans in the pin table.
SPAN_GAP_UM = 10.0


def parse_arguments():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and compare them with the routed design.")
    parser.add_argument("--final", default="build/cft/final", help="folder of the routed design and its views")
    parser.add_argument("--out", required=True, help="folder for the facts, logs, report and tables")
    parser.add_argument("--lef", help="abstract to read instead of the built one")
    parser.add_argument("--liberty", help="Liberty view to read instead of the built one, at every corner named")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--func-sdc", default="constraints/cft_func.sdc", help="the project's function-mode constraints")
    parser.add_argument("--shift-sdc", default="constraints/cft_shift.sdc", help="the project's shift-mode constraints")
    parser.add_argument("--parts", nargs="+", default=["layout", "timing", "constraints"],
                        choices=("layout", "timing", "constraints"))
    return parser.parse_args()


class Report:
    def __init__(self, path):
        self.lines = []
        self.failures = 0
        self.path = path

    def item(self, passed, name, text):
        if not passed:
            self.failures += 1
        self.say(f"{'PASS' if passed else 'FAIL'} {name}: {text}")

    def say(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def close(self):
        self.path.write_text("\n".join(self.lines) + "\n")


# SESSIONS
def run_session(report, tool, name, out, settings):
    facts = out / f"{name}.facts"
    log = out / f"{name}.log"
    if facts.exists():
        facts.unlink()
    command = [tool, "-no_splash", "-exit", "-threads", THREADS, TCL]
    environment = dict(os.environ, READ_BACK_FACTS=str(facts), READ_BACK_WORK=str(out), **settings)
    with open(log, "w") as channel:
        status = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, env=environment).returncode
    errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
    if status != 0 or errors:
        report.item(False, f"session {name}", f"{tool} ended with {status}: {errors[-1] if errors else 'see ' + str(log)}")
        return None
    return read_facts(report, name, facts)


def read_facts(report, name, path):
    if not path.exists():
        report.item(False, f"session {name}", f"wrote no facts to {path}")
        return None
    facts = collections.defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        shape = FACT_FIELDS.get(fields[0]) if fields else None
        if shape is None or len(fields) - 1 < shape[0] or (len(fields) - 1 > shape[0] and not shape[1]):
            report.item(False, f"session {name}", f"line {number} of {path} does not parse: {line!r}")
            return None
        facts[fields[0]].append(fields[1:])
    if "end" not in facts:
        report.item(False, f"session {name}", f"{path} stops before its end")
        return None
    return facts


def require_files(report, paths):
    missing = [str(path) for path in paths if not pathlib.Path(path).is_file()]
    for path in missing:
        report.item(False, "file", f"{path} is missing")
    return not missing


# LAYOUT
def port_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def edges_of(shapes, die):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 == die[0]:
            found.add("west")
        if x2 == die[2]:
            found.add("east")
        if y1 == die[1]:
            found.add("south")
        if y2 == die[3]:
            found.add("north")
    return "+".join(sorted(found)) or "none"


def shapes_by_pin(rows):
    pins = collections.defaultdict(list)
    kinds = {}
    for name, direction, use, layer, *box in rows:
        pins[name].append((layer, *map(int, box)))
        kinds[name] = (direction, use)
    return {name: sorted(shapes) for name, shapes in pins.items()}, kinds


def describe(shapes, die, units):
    boxes = ", ".join(f"{layer} ({x1 / units:.3f} {y1 / units:.3f} {x2 / units:.3f} {y2 / units:.3f})"
                      for layer, x1, y1, x2, y2 in shapes[:2])
    more = f" and {len(shapes) - 2} more" if len(shapes) > 2 else ""
    return f"{boxes}{more}, {edges_of(shapes, die)}"


def compare_layout(report, facts):
    units = int(facts["units"][0][0])
    die = [int(value) for value in facts["die"][0]]
    origin_x, origin_y, width, height = (int(value) for value in facts["lef_size"][0])
    same = (origin_x, origin_y) == (0, 0) and die[:2] == [0, 0] and (width, height) == (die[2] - die[0], die[3] - die[1])
    report.item(same, "size", f"LEF {width / units:.3f} x {height / units:.3f} um at ({origin_x}, {origin_y}), "
                f"DEF die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um at ({die[0]}, {die[1]})")

    lef, lef_kinds = shapes_by_pin(facts["lef_pin"])
    dut, def_kinds = shapes_by_pin(facts["def_pin"])
    report.item(len(lef) == len(dut), "pin count", f"LEF {len(lef)}, DEF {len(dut)}")
    for name in sorted(set(lef) ^ set(dut)):
        report.item(False, f"pin {name}", "in the LEF only" if name in lef else "in the DEF only")
    unknown = sorted({port_of(name) for name in set(lef) | set(dut)} - set(GROUP_OF))
    report.item(not unknown, "pin groups", f"ports outside every group: {' '.join(unknown) or 'none'}")

    for group, ports in GROUPS:
        names = sorted(name for name in set(lef) & set(dut) if port_of(name) in ports)
        wrong = 0
        for name in names:
            matched = lef[name] == dut[name] and lef_kinds[name] == def_kinds[name]
            on_edge = edges_of(dut[name], die) != "none"
            if not matched or not on_edge:
                wrong += 1
                report.item(False, f"pin {name}", f"LEF {' '.join(lef_kinds[name])} {describe(lef[name], die, units)}; "
                            f"DEF {' '.join(def_kinds[name])} {describe(dut[name], die, units)}")
        summary = {side: (sorted({layer for name in names for layer, *_ in pins[name]}),
                          sorted({edges_of(pins[name], die) for name in names}))
                   for side, pins in (("LEF", lef), ("DEF", dut))}
        text = "; ".join(f"{side} {' '.join(layers)} on {' '.join(edges)}" for side, (layers, edges) in summary.items())
        report.item(wrong == 0 and bool(names), f"pins {group}",
                    f"{len(names)} pins, {wrong} differ in shapes, direction or edge; {text}")

    layers = sorted({row[0] for row in facts["lef_obstruction"]})
    whole = all([int(value) for value in row[1:]] == die for row in facts["lef_obstruction"])
    report.say(f"INFO obstructions: {' '.join(layers)}{', each over the whole die' if whole else ''}")
    return units, die, dut


def spans(extents, names, ports):
    order = sorted(zip(extents, names))
    runs = [[order[0]]]
    for item in order[1:]:
        if item[0][0] - max(span[1] for span, _ in runs[-1]) > SPAN_GAP_UM:
            runs.append([])
        runs[-1].append(item)
    text = []
    for run in runs:
        low, high = run[0][0][0], max(span[1] for span, _ in run)
        held = sorted({port_of(name) for _, name in run}, key=ports.index)
        if len(run) == 1:
            label = f" ({run[0][1]})"
        elif len(runs) > 1 and len(held) < len(ports):
            label = f" ({', '.join(held)})"
        else:
            label = ""
        text.append(f"{low:.3f} to {high:.3f}{label}")
    return ", ".join(text)


def pin_table(units, die, pins):
    rows = []
    for group, ports in GROUPS[:-1]:
        by_edge = collections.defaultdict(list)
        for name, shapes in pins.items():
            if port_of(name) in ports:
                by_edge[edges_of(shapes, die)].append(name)
        for edge, names in sorted(by_edge.items()):
            along = 1 if edge in ("west", "east") else 0
            extents = []
            for name in names:
                low = min(shape[1 + along] for shape in pins[name]) / units
                high = max(shape[3 + along] for shape in pins[name]) / units
                extents.append((low, high))
            layers = " ".join(sorted({shape[0] for name in names for shape in pins[name]}))
            rows.append((group, str(len(names)), edge.capitalize(), layers, spans(extents, names, list(ports))))
    return rows


def supply_table(units, pins):
    rows = []
    for net in ("VDD", "VSS"):
        straps = sorted({(x1, x2, layer) for layer, x1, y1, x2, y2 in pins[net] if y1 == 0 and y2 - y1 > units})
        widths = sorted({(x2 - x1) / units for x1, x2, _ in straps})
        pitches = sorted({(b[0] - a[0]) / units for a, b in zip(straps, straps[1:])})
        rows.append((net, " ".join(sorted({layer for *_, layer in straps})), str(len(straps)),
                     " ".join(f"{width:.3f}" for width in widths), " ".join(f"{pitch:.3f}" for pitch in pitches),
                     f"{straps[0][0] / units:.3f} to {straps[-1][1] / units:.3f}"))
    return rows


def chain_table(report, facts):
    rows = []
    for chain, source, flops, latch, behind in facts["chain"]:
        report.item(source == f"scan_in[{chain}]", f"scan chain {chain}", f"{flops} flops from {source}")
        note = f"lockup latch {latch} after the first {behind} flops" if latch != "-" else ""
        rows.append((chain, source, flops, note))
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


# TIMING
def ports_of(facts):
    return {name: (direction, width) for name, direction, width, _ in facts["port"]}


def compact(names):
    buses = collections.defaultdict(list)
    for name in names:
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if found:
            buses[found.group(1)].append(int(found.group(2)))
        else:
            buses[name] = []
    text = []
    for bus, bits in sorted(buses.items()):
        if not bits:
            text.append(bus)
            continue
        bits.sort()
        runs, start = [], bits[0]
        for previous, bit in zip(bits, bits[1:] + [None]):
            if bit != previous + 1:
                runs.append(f"{start}" if start == previous else f"{start}..{previous}")
                start = bit
        text.append(f"{bus}[{','.join(runs)}]")
    return " ".join(text) or "none"


def bits_of(ports):
    for name, (direction, width) in ports.items():
        if width == "-":
            yield name, direction
        else:
            msb, lsb = map(int, width.split(":"))
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                yield f"{name}[{bit}]", direction


def compare_timing(report, corner, view, routed):
    view_ports, netlist_ports = ports_of(view), ports_of(routed)
    for name in sorted(set(view_ports) | set(netlist_ports)):
        left = " ".join(view_ports.get(name, ("missing",)))
        right = " ".join(netlist_ports.get(name, ("missing",)))
        report.item(left == right, f"port {corner} {name}", f"view {left}, netlist {right}")

    view_clocks = sorted(name for name, _, _, clock in view["port"] if clock == "1")
    constraint_clocks = sorted(source for _, _, *sources in routed["clock"] for source in sources)
    report.item(view_clocks == constraint_clocks, f"clock pins {corner}",
                f"view {' '.join(view_clocks)}, constraints {' '.join(constraint_clocks)}")

    routed_arcs = {tuple(row[:4]): row[4] for row in routed["arc"]}
    for *key, value in view["arc"]:
        other = routed_arcs.get(tuple(key), "missing")
        if "none" in (value, other) or other == "missing":
            report.item(False, f"arc {corner} {' '.join(key)}", f"view {value}, routed {other}")
            continue
        value, other = float(value), float(other)
        difference = value - other
        report.item(abs(difference) <= TOLERANCE_PS, f"arc {corner} {' '.join(key)}",
                    f"view {value:.2f} ps, routed {other:.2f} ps, difference {difference:+.2f}")
    routed_latency = {row[0]: row[1:] for row in routed["latency"]}
    for clock, *values in view["latency"]:
        for index, label in enumerate(("earliest", "latest")):
            mine = float(values[index])
            other = float(routed_latency[clock][index]) if clock in routed_latency else None
            report.item(other is not None and abs(mine - other) <= TOLERANCE_PS, f"latency {corner} {clock} {label}",
                        f"view {mine:.2f} ps with the 5% derate, routed {other if other is None else f'{other:.2f}'} ps")

    kinds = collections.Counter(row[0] for row in view["kind"])
    report.say(f"INFO kinds {corner}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
               + f", combinational {kinds.get('combinational', 0)}")
    checked = collections.defaultdict(set)
    for role, _, pin, timing in view["kind"]:
        checked[pin].add(role if role != "Reg_Clk_to_Q" else f"clock_to_output_{timing}")
    inputs = [name for name, direction in bits_of(view_ports) if direction == "input" and name not in view_clocks]
    outputs = [name for name, direction in bits_of(view_ports) if direction == "output"]
    report.say(f"INFO no setup {corner}: {compact([pin for pin in inputs if 'setup' not in checked[pin]])}")
    report.say(f"INFO no hold {corner}: {compact([pin for pin in inputs if 'hold' not in checked[pin]])}")
    lacking = [pin for pin in outputs if {'clock_to_output_early', 'clock_to_output_late'} - checked[pin]]
    report.say(f"INFO no clock-to-output pair {corner}: {compact(lacking)}")


def compare_constraints(report, mode, own, timed):
    clocks = {side: sorted(f"{name} {float(period):g} ps at {' '.join(sources)}" for name, period, *sources in facts["clock"])
              for side, facts in (("own", own), ("timed", timed))}
    report.item(clocks["own"] == clocks["timed"], f"constraints {mode} clocks",
                f"timed copy {', '.join(clocks['timed'])}; project's {', '.join(clocks['own'])}")
    own_slack = {delay: float(value) for delay, value in own["slack"]}
    for delay, value in timed["slack"]:
        label = "setup" if delay == "max" else "hold"
        other = own_slack.get(delay)
        report.item(other is not None and abs(float(value) - other) <= TOLERANCE_PS, f"constraints {mode} SS {label}",
                    f"worst slack {float(value):+.2f} ps with the timed copy, {other:+.2f} ps with the project's")
    if mode != "func":
        return
    unannotated, partial, loaded = (int(value) for value in timed["annotation"][0])
    report.item(partial == 0 and loaded == 0, "parasitics SS",
                f"{unannotated} drivers without parasitics, {loaded} of them with a load, {partial} partly annotated")


def main():
    args = parse_arguments()
    final = pathlib.Path(args.final)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = Report(out / "read_back.rpt")
    for stale in out.glob("*.facts"):
        stale.unlink()
    (out / "tables.rst").unlink(missing_ok=True)
    lef = args.lef or str(final / "cft.lef")

    if "layout" in args.parts and require_files(report, [lef, final / "cft.def"]):
        facts = run_session(report, "openroad", "layout", out, {
            "READ_BACK_PART": "layout", "READ_BACK_LEF": lef, "READ_BACK_DEF": str(final / "cft.def")})
        if facts:
            units, die, pins = compare_layout(report, facts)
            chains = chain_table(report, facts)
            tables = [
                table(("Group", "Pins", "Edge", "Layers", "Span along the edge (um)"), pin_table(units, die, pins)),
                table(("Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "From and to (um)"), supply_table(units, pins)),
                table(("Chain", "Input", "Flops", "Note"), chains),
            ]
            (out / "tables.rst").write_text("\n\n".join(tables) + "\n")

    for corner in args.corners if "timing" in args.parts else []:
        liberty = args.liberty or str(final / f"cft_{corner}.lib")
        sdc = final / "views" / "cft_func.sdc"
        if not require_files(report, [liberty, final / "cft.v", final / "cft.spef", sdc]):
            continue
        view = run_session(report, "sta", f"liberty_{corner}", out, {
            "READ_BACK_PART": "liberty", "READ_BACK_LIBERTY": liberty})
        routed = run_session(report, "sta", f"routed_{corner}", out, {
            "READ_BACK_PART": "routed", "READ_BACK_CORNER": corner, "READ_BACK_NETLIST": str(final / "cft.v"),
            "READ_BACK_SDC": str(sdc), "READ_BACK_SPEF": str(final / "cft.spef")})
        if view and routed:
            compare_timing(report, corner, view, routed)

    for mode in ("func", "shift") if "constraints" in args.parts else []:
        own = args.func_sdc if mode == "func" else args.shift_sdc
        sources = {"own": pathlib.Path(own), "timed": final / f"cft_{mode}.sdc"}
        if not require_files(report, [*sources.values(), final / "cft.v", final / "cft.spef"]):
            continue
        facts = {side: run_session(report, "sta", f"constraints_{mode}_{side}", out, {
            "READ_BACK_PART": "constraints", "READ_BACK_CORNER": "SS", "READ_BACK_NETLIST": str(final / "cft.v"),
            "READ_BACK_SDC": str(sdc), "READ_BACK_SPEF": str(final / "cft.spef")}) for side, sdc in sources.items()}
        if facts["own"] and facts["timed"]:
            compare_constraints(report, mode, facts["own"], facts["timed"])

    report.say(f"READ BACK {'PASS' if report.failures == 0 else 'FAIL'}: {report.failures} items differ or could not be read")
    report.close()
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
