#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter

TOLERANCE_MW = 0.01
ALWAYS_ON = 0.999  # share of the clock port's toggle rate
CLOCKS = ("core_clk", "smp_clk", "apb_clk")

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NETWORK_HEADER = ["clock", "instance", "role", "level", "cell", "fanout", "registers", "srams", "gated", "driver"]
REGISTER_HEADER = INSTANCE_HEADER + ["clock_internal_w", "clock_switching_w", "clock_leakage_w", "clock_total_w"]
LOGIC_HEADER = ["instance", "unit", "depth"]

# Cells of the flow, named without a unit
UNNAMED = r"_\d+_"
# The kit-update ECO splits a banned cell into parts: the output part keeps
# the cell's name and the others are named NAME_eco_ROLE (flow/eco.tcl,
# step 1), so a part of an unnamed cell is found by fanout as the cell is.
ECO_PART = r"_\d+__eco_[a-z0-9]+"
FLOW_PREFIXES = [
    (r"place\d+", "place (placement repair)"),
    (r"hold\d+", "hold (hold repair)"),
    (r"fanout\d+", "fanout (repair)"),
    (r"rebuffer\d+", "rebuffer (repair)"),
    (r"wire\d+", "wire (repair)"),
    (r"split\d+", "split (repair)"),
    (r"load_slew\d+", "load_slew (repair)"),
    (r"max_cap\d+", "max_cap (repair)"),
    (r"max_slew\d+", "max_slew (repair)"),
    (r"max_length\d+", "max_length (repair)"),
    (r"repair_drive_\d+", "repair_drive (ECO)"),
    (r"repair_macro_\d+", "repair_macro (SRAM inputs)"),
    (r"repair_macro_out_\d+", "repair_macro_out (SRAM outputs)"),
    (r"input\d+", "input (port buffers)"),
    (r"output\d+", "output (port buffers)"),
    (r"scan_lockup_\d+_tie", "scan_lockup ties"),
    (r"eco_drive_\d+", "eco_drive (ECO weak drivers)"),
    (r"eco_stage_\d+", "eco_stage (ECO slow stages)"),
    (UNNAMED, "_N_ cells that feed no named register"),
    (ECO_PART, "_N__eco_ parts that feed no named register"),
]
PHYSICAL_CELLS = re.compile(r"sg13g2_(fill|decap|antenna)\w*$")
CLOCKED_CELLS = re.compile(r"sg13g2_(sdf|df|dlh|dll|slgcp)\w*$|RM_IHPSG13_")

# Lines of the core_clk tree, in table order
CORE_LINES = {
    "root": "root and repeaters to the centre",
    "trunk": "trunk level",
    "local": "local level",
    "leaf": "leaf buffers of ungated registers",
    "gate": "clock gates",
    "gate_buffer": "gate buffers (below a gate)",
    "gated_leaf": "leaf buffers below gates",
    "pad_on": "pads, always-on",
    "pad_gated": "pads, gated",
    "sram_buffer": "SRAM clock buffers",
    "repair_buffer": "repair pads in front of SRAM clock buffers",
}


def give_up(message):
    print("FAIL power_breakdown: " + message, file=sys.stderr)
    sys.exit(1)


def read_tsv(path, header):
    if not os.path.exists(path):
        give_up("no " + path)
    with open(path) as file:
        lines = file.read().split("\n")
    if lines[-1] != "":
        give_up("%s does not end in a newline, so it may be cut short" % path)
    if lines[0].split("\t") != header:
        give_up("%s: the header is not %s" % (path, " ".join(header)))
    rows = []
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            give_up("%s:%d: %d fields, not %d" % (path, number, len(fields), len(header)))
        rows.append((number, fields))
    return rows


def watts(path, number, fields):
    try:
        values = [float(field) for field in fields]
    except ValueError:
        give_up("%s:%d: not a number in %s" % (path, number, " ".join(fields)))
    if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
        give_up("%s:%d: internal, switching and leakage do not add up to the total" % (path, number))
    return values


def signoff_setting(path, name):
    if not os.path.exists(path):
        give_up("no " + path)
    match = re.search(r'^set ::so::%s "([^"]*)"$' % name, open(path).read(), re.M)
    if not match:
        give_up("%s sets no ::so::%s" % (path, name))
    return match.group(1)


# Sign-off's activity script keeps one line per pin or port, with the
# toggle density first.
def read_activity(path):
    if not os.path.exists(path):
        give_up("no " + path)
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                give_up("%s:%d: cannot read %s" % (path, number, line.strip()[:80]))
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    return activity


class Group:
    def __init__(self, label, source="sign-off"):
        self.label = label
        self.source = source
        self.power = [0.0, 0.0, 0.0, 0.0]
        self.cells = Counter()
        self.roles = Counter()
        self.always_on = 0
        self.gated = 0
        self.registers = 0

    def add(self, values, cell):
        self.power = [a + b for a, b in zip(self.power, values)]
        self.cells[cell] += 1

    def count(self):
        return sum(self.cells.values())


def sum_of(groups):
    total = [0.0, 0.0, 0.0, 0.0]
    for group in groups:
        total = [a + b for a, b in zip(total, group.power)]
    return total


def milliwatts(value):
    return "%.3f" % (round(value * 1e3, 3) + 0.0)


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def core_order(key):
    level = key[2] if len(key) > 2 else 0
    return (list(CORE_LINES).index(key[1]), -level if key[1] == "local" else level)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", nargs="?", default=os.environ.get("POWER_SIGNOFF_DIR"))
    parser.add_argument("--work", default=os.environ.get("POWER_OUT_DIR"))
    parser.add_argument("--out")
    args = parser.parse_args()
    if not args.signoff:
        give_up("no sign-off folder (argument or POWER_SIGNOFF_DIR)")
    signoff = os.path.abspath(args.signoff)
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    work = args.work or os.path.join(project, "build", "power_breakdown", os.path.basename(signoff))

    # SIGN-OFF FIGURES
    instances_path = os.path.join(signoff, "power", "instances.tsv")
    instances = {}
    for number, fields in read_tsv(instances_path, INSTANCE_HEADER):
        if fields[0] in instances:
            give_up("%s:%d: %s appears twice" % (instances_path, number, fields[0]))
        instances[fields[0]] = (fields[1], watts(instances_path, number, fields[2:]))
    report_path = os.path.join(signoff, "report.json")
    if not os.path.exists(report_path):
        give_up("no " + report_path)
    figures = json.load(open(report_path)).get("figures", {})
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if name not in figures:
            give_up("%s has no figure %s" % (report_path, name))
    activity = read_activity(signoff_setting(os.path.join(signoff, "power", "power.tcl"), "annotate"))
    for clock in CLOCKS:
        if clock not in activity:
            give_up("no activity for the port " + clock)

    # CLOCK NETWORK
    network_path = os.path.join(work, "clock_network.tsv")
    network = {}
    registers = {}
    srams = {}
    for number, fields in read_tsv(network_path, NETWORK_HEADER):
        clock, name, role, level, cell, fanout, below, sram_pins, gated, driver = fields
        if name not in instances:
            give_up("%s:%d: %s is not in %s" % (network_path, number, name, instances_path))
        if instances[name][0] != cell:
            give_up("%s:%d: %s is %s here and %s in sign-off" % (network_path, number, name, cell, instances[name][0]))
        entry = {"clock": clock, "role": role, "level": level, "cell": cell, "gated": gated == "1", "driver": driver}
        if role == "register":
            registers[name] = entry
        elif role == "sram":
            srams[name] = entry
        else:
            network[name] = entry

    # OWN RUN
    registers_path = os.path.join(work, "registers.tsv")
    own = {}
    for number, fields in read_tsv(registers_path, REGISTER_HEADER):
        name = fields[0]
        if name not in registers:
            give_up("%s:%d: %s is not a register of the clock network" % (registers_path, number, name))
        again = watts(registers_path, number, fields[2:6])
        if max(abs(a - b) for a, b in zip(again, instances[name][1])) > 1e-9:
            give_up("%s:%d: the own run gives %s %.4g W, sign-off %.4g W"
                    % (registers_path, number, name, again[3], instances[name][1][3]))
        own[name] = watts(registers_path, number, fields[6:])
        if own[name][1] != 0.0:
            give_up("%s:%d: %s keeps %.3g W of switching power with its data pins held"
                    % (registers_path, number, name, own[name][1]))
    if set(own) != set(registers):
        give_up("%d registers are missing from %s" % (len(set(registers) - set(own)), registers_path))

    logic_path = os.path.join(work, "logic_units.tsv")
    logic_units = {}
    for number, fields in read_tsv(logic_path, LOGIC_HEADER):
        if fields[0] not in instances:
            give_up("%s:%d: %s is not in %s" % (logic_path, number, fields[0], instances_path))
        logic_units[fields[0]] = fields[1]

    # TREE LINES
    # A gate counts as always-on when its gated clock toggles at the full
    # rate, because its own clock input always does.
    groups = {}
    for name, entry in network.items():
        clock, role, level = entry["clock"], entry["role"], entry["level"]
        pin = name + (".GCLK" if entry["cell"].startswith("sg13g2_slgcp") else ".A")
        if pin not in activity:
            give_up("no activity for " + pin)
        always_on = activity[pin] >= ALWAYS_ON * activity[clock]
        if clock != "core_clk":
            key = (clock,)
            label = clock + " tree"
        elif role in ("root", "centre_repeater"):
            key = ("core_clk", "root")
        elif role in ("trunk", "trunk_repeater", "local"):
            key = ("core_clk", "local" if role == "local" else "trunk", int(level))
        elif role == "pad":
            key = ("core_clk", "pad_on" if always_on else "pad_gated")
        elif role in CORE_LINES:
            key = ("core_clk", role)
        else:
            give_up("%s has the role %s, which no line takes" % (name, role))
        if key not in groups:
            label = clock + " tree" if clock != "core_clk" else "core_clk " + CORE_LINES[key[1]]
            groups[key] = Group(label + (" %d" % key[2] if len(key) > 2 else ""))
        groups[key].add(instances[name][1], entry["cell"])
        groups[key].roles[role] += 1
        if always_on:
            groups[key].always_on += 1
        else:
            groups[key].gated += 1
        entry["line"] = groups[key]
    for entry in registers.values():
        if entry["driver"] not in network:
            give_up("a register is driven by %s, which is not in the clock network" % entry["driver"])
        network[entry["driver"]]["line"].registers += 1
    core = [groups[key] for key in sorted((key for key in groups if key[0] == "core_clk"), key=core_order)]
    others = [groups[(clock,)] for clock in CLOCKS[1:]]
    for line in core:
        repeaters = line.roles["trunk_repeater"] + line.roles["centre_repeater"]
        if repeaters:
            line.label += " (%d repeaters)" % repeaters

    # REGISTERS
    # The own run holds every register pin but the clock pin, so its
    # internal power is the clock-pin part. Sign-off's figure less that
    # part is the data part.
    register_lines = {}
    for part in ("clock", "data"):
        for state in ("ungated", "gated"):
            if part == "clock":
                register_lines[(part, state)] = Group("registers, clock pin, " + state, "own run")
            else:
                register_lines[(part, state)] = Group("registers, data pins, Q and leakage, " + state,
                                                      "sign-off less own run")
    for name, entry in registers.items():
        signoff_power = instances[name][1]
        clock_internal = own[name][0]
        data = [signoff_power[0] - clock_internal, signoff_power[1], signoff_power[2]]
        state = "gated" if entry["gated"] else "ungated"
        register_lines[("clock", state)].add([clock_internal, 0.0, 0.0, clock_internal], entry["cell"])
        register_lines[("data", state)].add(data + [sum(data)], entry["cell"])

    # OTHER CELLS
    # The synthesis names its flattened logic _N_, so such a cell takes the
    # unit that the own walk found in its fanout.
    units = {}
    flow_lines = {}
    physical = Group("filler and antenna cells")
    spares = Group("spare cells (flops' clocks tied low)")
    sram_lines = {}
    for name, (cell, values) in instances.items():
        if name in network or name in registers:
            continue
        if name in srams:
            sram_lines[name] = Group("SRAM " + name)
            sram_lines[name].add(values, cell)
            continue
        if name.startswith("spare_"):
            spares.add(values, cell)
            continue
        if PHYSICAL_CELLS.match(cell):
            physical.add(values, cell)
            continue
        if CLOCKED_CELLS.match(cell):
            give_up("%s (%s) is not reached from a clock port" % (name, cell))
        unit = None
        if name.startswith("u_"):
            unit = name.split(".")[0]
        elif (re.fullmatch(UNNAMED, name) or re.fullmatch(ECO_PART, name)) and name in logic_units:
            unit = logic_units[name]
        if unit:
            if unit not in units:
                units[unit] = Group("logic, output ports" if unit == "ports" else "logic " + unit)
            units[unit].add(values, cell)
            if not name.startswith("u_"):
                units[unit].source = "sign-off, _N_ by fanout"
            continue
        for pattern, label in FLOW_PREFIXES:
            if re.fullmatch(pattern, name):
                if label not in flow_lines:
                    flow_lines[label] = Group("logic, " + label)
                flow_lines[label].add(values, cell)
                break
        else:
            give_up("%s (%s) has neither a unit nor a known prefix" % (name, cell))
    if len(sram_lines) != len(srams):
        give_up("%d SRAMs in the clock network, %d in sign-off" % (len(srams), len(sram_lines)))

    # BREAKDOWN
    rows = []
    summed = []

    def put(group, count=None, label=None, source=None, power=None, add=True):
        power = power or group.power
        rows.append([label or group.label, group.count() if count is None else count]
                    + [milliwatts(value) for value in power] + [source or group.source])
        if add:
            summed.append(power)

    for line in core:
        put(line)
    put(None, sum(line.count() for line in core), "core_clk tree, sum", "sign-off", sum_of(core), add=False)
    for line in others:
        put(line)
    tree = core + others
    put(None, sum(line.count() for line in tree), "clock trees, sum", "sign-off", sum_of(tree), add=False)
    for line in register_lines.values():
        put(line)
    put(None, len(registers), "registers, sum", "sign-off", sum_of(register_lines.values()), add=False)
    logic = [units[unit] for unit in sorted(units)] + [flow_lines[label] for label in sorted(flow_lines)] + [physical, spares]
    for line in logic:
        put(line)
    put(None, sum(line.count() for line in logic), "logic, sum", "sign-off", sum_of(logic), add=False)
    for name in sorted(sram_lines):
        put(sram_lines[name])
    total = [sum(values[index] for values in summed) for index in range(4)]
    put(None, len(instances), "leakage, all cells", "sign-off", [0.0, 0.0, total[2], total[2]], add=False)
    put(None, len(instances), "total", "sign-off", total, add=False)

    # RECONCILIATION
    checks = [
        ("lines against instances.tsv", total[3], sum(values[3] for _, values in instances.values())),
        ("total against power_mw", total[3], figures["power_mw"] / 1e3),
        ("clock trees against clock_power_mw", sum_of(tree)[3], figures["clock_power_mw"] / 1e3),
        ("registers against sequential_power_mw", sum_of(register_lines.values())[3],
         figures["sequential_power_mw"] / 1e3),
        ("logic against combinational_power_mw", sum_of(logic)[3], figures["combinational_power_mw"] / 1e3),
        ("SRAMs against macro_power_mw", sum_of(sram_lines.values())[3], figures["macro_power_mw"] / 1e3),
    ]
    for what, ours, theirs in checks:
        if abs(ours - theirs) * 1e3 > TOLERANCE_MW:
            give_up("%s: %.4f mW, not %.4f mW" % (what, ours * 1e3, theirs * 1e3))
    kinds = {"buffers": Group(""), "pads": Group(""), "gates": Group("")}
    for name, entry in network.items():
        if entry["cell"].startswith("sg13g2_slgcp"):
            kinds["gates"].add(instances[name][1], entry["cell"])
        elif entry["role"] in ("pad", "repair_buffer"):
            kinds["pads"].add(instances[name][1], entry["cell"])
        else:
            kinds["buffers"].add(instances[name][1], entry["cell"])

    # TREE DETAIL
    tree_rows = []
    for line in tree:
        cells = ", ".join("%d %s" % (count, cell.replace("sg13g2_", "")) for cell, count in sorted(line.cells.items()))
        tree_rows.append([line.label, line.count(), cells, line.always_on, line.gated, line.registers,
                          milliwatts(line.power[3])])

    # UNITS
    unit_registers = Counter()
    unit_ungated = Counter()
    for name, entry in registers.items():
        unit = name.split(".")[0] if name.startswith("u_") else "unnamed (_N_, scan_lockup_N)"
        unit_registers[unit] += 1
        unit_ungated[unit] += not entry["gated"]
    unit_rows = [[unit, unit_registers[unit], unit_ungated[unit], unit_registers[unit] - unit_ungated[unit]]
                 for unit in sorted(unit_registers)]
    unit_rows.append(["total", len(registers), sum(unit_ungated.values()), len(registers) - sum(unit_ungated.values())])

    title = "Power breakdown of " + signoff
    text = [
        title,
        "=" * len(title),
        "",
        "Figures are in mW at typical on the workload activity. Lines marked",
        "sign-off are sums of sign-off's instances.tsv. The register clock-pin",
        "lines come from the own OpenSTA run of scripts/power_breakdown.tcl,",
        "which repeats sign-off's power setup and then sets the toggle density",
        "of every register pin but the clock pin to zero, keeping its duty. The",
        "data lines are sign-off's register figures less the clock-pin part.",
        "Logic cells named _N_ are given the unit of the nearest register, SRAM",
        "or output port in their fanout. Sums and the leakage line are not",
        "added again into the total.",
        "",
        rst_table(["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "Source"], rows),
        "",
        "Clock tree cells by type. A cell is always-on when its clock input",
        "toggles at %.1f%% or more of its port's rate, and a gate when its" % (ALWAYS_ON * 100),
        "gated clock does. Register pins are those that the line's cells drive.",
        "",
        rst_table(["Line", "Cells", "Types", "Always-on", "Gated", "Register pins", "Total"], tree_rows),
        "",
        "The clock trees take %s mW: buffers %s, pads %s (repair pads included)"
        % (milliwatts(sum_of(tree)[3]), milliwatts(kinds["buffers"].power[3]), milliwatts(kinds["pads"].power[3])),
        "and gates %s. Sign-off's clock group is %.3f mW."
        % (milliwatts(kinds["gates"].power[3]), figures["clock_power_mw"]),
        "",
        "Registers per unit. A register is gated when its clock pin lies below a",
        "clock gate.",
        "",
        rst_table(["Unit", "Registers", "Ungated", "Gated"], unit_rows),
        "",
        "Checked within %.2f mW: %s." % (TOLERANCE_MW, ", ".join(what for what, _, _ in checks)),
    ]
    result = "\n".join(text) + "\n"
    sys.stdout.write(result)
    if args.out:
        with open(args.out, "w") as file:
            file.write(result)


if __name__ == "__main__":
    main()
