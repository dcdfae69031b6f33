#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from kit_update import drive_strength, evaluate, group_body, liberty_cells, parse_function  # noqa: E402

# The delays that rank the replacements are read at one point of every
# table, an input slew of 0.174 ns and a load of 23.4 fF at the slow corner.
SLEW_INDEX = 2
LOAD_INDEX = 1


# LIBERTY TIMING
def arc_delays(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    delays = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = group_body(text, match.end() - 1)
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            timing_body = group_body(body, timing.end() - 1)
            related = re.search(r"\brelated_pin\s*:\s*\"?(\w+)", timing_body)
            if not related:
                continue
            worst = 0.0
            for table in re.finditer(r"\bcell_(rise|fall)\s*\([^)]*\)\s*\{", timing_body):
                values = re.search(r"\bvalues\s*\((.*?)\)\s*;", group_body(timing_body, table.end() - 1), re.S)
                rows = re.findall(r"\"([^\"]*)\"", values.group(1))
                worst = max(worst, float(rows[SLEW_INDEX].split(",")[LOAD_INDEX]))
            key = (match.group(1), related.group(1))
            delays[key] = max(delays.get(key, 0.0), worst)
    return delays


# TRUTH TABLES
# A table is an integer whose bit r is the output for input row r, where
# bit i of r is the value of the i-th input in the given order.
def truth_table(tree, inputs):
    table = 0
    for row in range(1 << len(inputs)):
        values = {pin: bool(row >> index & 1) for index, pin in enumerate(inputs)}
        if evaluate(tree, values):
            table |= 1 << row
    return table


def output_of(gate, values):
    row = 0
    for index, pin in enumerate(gate["inputs"]):
        if values[pin]:
            row |= 1 << index
    return bool(gate["table"] >> row & 1)


def build(structure, outer):
    # structure: (output gate, its pins' sources, [(input gate, its pins' sources)])
    # A source is an outer pin name or "in0", "in1" for an input gate's output.
    out_gate, out_sources, in_gates = structure
    inner = {}
    for index, (gate, sources) in enumerate(in_gates):
        inner["in%d" % index] = output_of(gate, {pin: outer[source] for pin, source in sources.items()})
    return output_of(out_gate, {pin: inner[source] if source in inner else outer[source] for pin, source in out_sources.items()})


def agrees(banned, structure):
    rows = 1 << len(banned["inputs"])
    for row in range(rows):
        outer = {pin: bool(row >> index & 1) for index, pin in enumerate(banned["inputs"])}
        if build(structure, outer) != bool(banned["table"] >> row & 1):
            return False
    return True


def describe(structure):
    out_gate, out_sources, in_gates = structure
    names = {"in%d" % index: "%s(%s)" % (gate["name"], ", ".join("%s=%s" % item for item in sorted(sources.items())))
             for index, (gate, sources) in enumerate(in_gates)}
    return "%s(%s)" % (out_gate["name"], ", ".join("%s=%s" % (pin, names.get(source, source)) for pin, source in sorted(out_sources.items())))


# SEARCH
def two_cell_forms(banned, gates):
    pins = banned["inputs"]
    for out_gate in gates:
        for fed in out_gate["inputs"]:
            for in_gate in gates:
                if len(in_gate["inputs"]) + len(out_gate["inputs"]) - 1 != len(pins):
                    continue
                slots = [("in", pin) for pin in in_gate["inputs"]] + [("out", pin) for pin in out_gate["inputs"] if pin != fed]
                for order in itertools.permutations(pins):
                    in_sources = {slot[1]: pin for slot, pin in zip(slots, order) if slot[0] == "in"}
                    out_sources = {slot[1]: pin for slot, pin in zip(slots, order) if slot[0] == "out"}
                    out_sources[fed] = "in0"
                    structure = (out_gate, out_sources, [(in_gate, in_sources)])
                    if agrees(banned, structure):
                        yield structure


# Three cells, two of one kind feeding a third, with one outer pin shared by
# the pair (the select of a four-to-one mux).
def three_cell_forms(banned, gates):
    pins = banned["inputs"]
    for out_gate in gates:
        for fed in itertools.combinations(out_gate["inputs"], 2):
            free = [pin for pin in out_gate["inputs"] if pin not in fed]
            for in_gate in gates:
                width = len(in_gate["inputs"])
                if len(free) + 2 * width - 1 != len(pins):
                    continue
                for order in itertools.permutations(pins):
                    out_sources = dict(zip(free, order[:len(free)]))
                    out_sources[fed[0]] = "in0"
                    out_sources[fed[1]] = "in1"
                    rest = order[len(free):]
                    first = dict(zip(in_gate["inputs"], rest[:width]))
                    for shared, place in itertools.product(rest[:width], in_gate["inputs"]):
                        others = [pin for pin in in_gate["inputs"] if pin != place]
                        second = dict(zip(others, rest[width:]))
                        second[place] = shared
                        structure = (out_gate, out_sources, [(in_gate, first), (in_gate, second)])
                        if agrees(banned, structure):
                            yield structure


def path_delays(structure, delays):
    out_gate, out_sources, in_gates = structure
    result = {}
    for pin, source in out_sources.items():
        arc = delays.get((out_gate["name"], pin), 0.0)
        if source.startswith("in"):
            gate, sources = in_gates[int(source[2:])]
            for inner_pin, outer in sources.items():
                total = arc + delays.get((gate["name"], inner_pin), 0.0)
                result[outer] = max(result.get(outer, 0.0), total)
        else:
            result[source] = arc
    return result


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description="Replacements of the banned cells by allowed ones of the same function.")
    parser.add_argument("liberty")
    parser.add_argument("dont_use")
    parser.add_argument("outdir")
    parser.add_argument("--platform-dont-use", default="")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    delays = arc_delays(args.liberty)
    banned_names = open(args.dont_use).read().split()
    excluded = set(banned_names) | set(args.platform_dont_use.split())

    # CELL CLASSES
    # A cell's class is its output function as a truth table over its sorted
    # input pins, so that a resize keeps the class and a new function does not.
    gates = {}
    classes = {}
    for name, cell in sorted(cells.items()):
        if cell["stateful"] or cell["tristate"] or len(cell["functions"]) != 1:
            continue
        output, function = next(iter(cell["functions"].items()))
        if function is None or not cell["inputs"]:
            continue
        inputs = sorted(cell["inputs"])
        table = truth_table(parse_function(function), inputs)
        classes[name] = "%s:%s:%x" % (output, ",".join(inputs), table)
        gates[name] = dict(name=name, inputs=inputs, output=output, table=table)
    with open(os.path.join(args.outdir, "cell_classes.tsv"), "w") as out:
        for name in sorted(cells):
            out.write("%s\t%s\n" % (name, classes.get(name, "cell:" + name)))

    # One allowed cell of each function, the weakest, for the search.
    allowed = {}
    for name in sorted(gates, key=lambda name: (drive_strength(name), name)):
        gate = gates[name]
        if name in excluded or len(gate["inputs"]) < 2:
            continue
        allowed.setdefault(classes[name], gate)
    candidates = sorted(allowed.values(), key=lambda gate: gate["name"])

    # REPLACEMENTS
    failures = 0
    lines = []
    for name in banned_names:
        if name not in gates:
            print("FAIL %s: no combinational function in %s" % (name, args.liberty))
            failures += 1
            continue
        banned = gates[name]
        drive = drive_strength(name)
        if len(banned["inputs"]) == 1:
            same = [other for other in gates if classes[other] == classes[name] and other not in excluded]
            if not same:
                print("FAIL %s: no allowed cell of the same function" % name)
                failures += 1
                continue
            target = max(same, key=lambda other: (drive_strength(other) <= drive, drive_strength(other)))
            print("%-18s resized to %s (1 change)" % (name, target))
            lines.append("%s resize %s" % (name, target))
            continue
        forms = list(two_cell_forms(banned, candidates))
        if not forms:
            forms = list(three_cell_forms(banned, candidates))
        if not forms:
            print("FAIL %s: no replacement of two or three allowed cells" % name)
            failures += 1
            continue

        # The output cell takes the banned cell's drive where the kit has it.
        def strongest(gate):
            variants = [other for other in gates if classes[other] == classes[gate["name"]] and other not in excluded]
            fitting = [other for other in variants if drive_strength(other) <= max(drive, 1)]
            return max(fitting or variants, key=drive_strength)

        ranked = []
        for form in forms:
            out_gate, out_sources, in_gates = form
            out_gate = dict(gates[strongest(out_gate)])
            form = (out_gate, out_sources, in_gates)
            worst = max(path_delays(form, delays).values())
            key = (out_gate["name"], tuple(gate["name"] for gate, _ in in_gates))
            ranked.append((worst, key, form))
        best_worst, best_key, best_form = min(ranked, key=lambda item: (item[0], item[1]))
        kept = [form for worst, key, form in ranked if key == best_key]
        changes = 1 + len(best_form[2]) + 1
        print("%-18s = %s, worst arc %.3f ns, %d pin orders, %d changes" % (name, describe(best_form), best_worst, len(kept), changes))
        for form in kept:
            if not agrees(banned, form):
                print("FAIL %s: %s disagrees with the Liberty function" % (name, describe(form)))
                failures += 1
            out_gate, out_sources, in_gates = form
            parts = [tcl_list(["out", out_gate["name"], tcl_list(item for pair in sorted(out_sources.items()) for item in pair)])]
            for index, (gate, sources) in enumerate(in_gates):
                parts.append(tcl_list(["in%d" % index, gate["name"], tcl_list(item for pair in sorted(sources.items()) for item in pair)]))
            delay = path_delays(form, delays)
            lines.append("%s split %s %s" % (name, tcl_list(parts),
                                             tcl_list("%s %.4f" % (pin, delay[pin]) for pin in banned["inputs"])))
        print("%-18s truth table checked on %d rows for each pin order" % ("", 1 << len(banned["inputs"])))

    with open(os.path.join(args.outdir, "replacements.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("eco_gates: %d failed, %d banned cells, replacements in %s" % (failures, len(banned_names), args.outdir))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
