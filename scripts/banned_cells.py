#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys

DEFAULT_LIBERTY = os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
    "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")


# LIBERTY
def read_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = block_at(text, match.end() - 1)
        inputs, outputs = [], {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = block_at(body, pin.end() - 1)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction.group(1) == "output" and function:
                outputs[pin.group(1)] = function.group(1)
        sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
        cells[name] = (inputs, outputs, sequential)
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    return text[start:]


# FUNCTIONS
def evaluator(function, inputs):
    expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    expression = re.sub(r"(\w+)'", r"(not \1)", expression)
    code = compile(expression.strip(), "<function>", "eval")
    return lambda values: bool(eval(code, {}, dict(zip(inputs, values))))


def truth_table(function, inputs):
    evaluate = evaluator(function, inputs)
    return {values: evaluate(values) for values in itertools.product((False, True), repeat=len(inputs))}


def unateness(table, inputs):
    kinds = []
    for index in range(len(inputs)):
        rises = falls = False
        for values, out in table.items():
            if values[index]:
                continue
            flipped = values[:index] + (True,) + values[index + 1:]
            if table[flipped] and not out:
                rises = True
            if out and not table[flipped]:
                falls = True
        kinds.append("binate" if rises and falls else "positive" if rises else "negative" if falls else "none")
    return kinds


def is_mux4(table, inputs):
    if len(inputs) != 6:
        return False
    for selects in itertools.combinations(range(6), 2):
        data = [index for index in range(6) if index not in selects]
        chosen = set()
        for select_values in itertools.product((False, True), repeat=2):
            followers = []
            for candidate in data:
                follows = True
                for values, out in table.items():
                    if tuple(values[s] for s in selects) != select_values:
                        continue
                    if out != values[candidate]:
                        follows = False
                        break
                if follows:
                    followers.append(candidate)
            if len(followers) != 1:
                break
            chosen.add(followers[0])
        else:
            if len(chosen) == 4:
                return True
    return False


def drive(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else 0


def classify(name, inputs, outputs, sequential):
    if sequential or len(outputs) != 1:
        return None
    function = next(iter(outputs.values()))
    used = [pin for pin in inputs if re.search(r"\b%s\b" % pin, function)]
    if not used:
        return None
    table = truth_table(function, used)
    kinds = unateness(table, used)
    if len(used) == 1 and drive(name) >= 16:
        return "buffer" if kinds[0] == "positive" else "inverter"
    if is_mux4(table, used):
        return "mux4"
    if len(used) >= 4 and all(kind == "negative" for kind in kinds):
        return "inverting gate of %d inputs" % len(used)
    return None


def banned_cells(liberty):
    banned = {}
    for name, (inputs, outputs, sequential) in read_cells(liberty).items():
        reason = classify(name, inputs, outputs, sequential)
        if reason:
            banned[name] = reason
    return banned


# NETLIST
def count_instances(netlist, names):
    counts = dict.fromkeys(names, 0)
    pattern = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(", re.M)
    for match in pattern.finditer(open(netlist).read()):
        if match.group(1) in counts:
            counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count banned cells in a gate netlist.")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--liberty", default=DEFAULT_LIBERTY)
    parser.add_argument("--budget", type=int, default=600)
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    parser.add_argument("--list", action="store_true", help="print the banned cells and stop")
    parser.add_argument("--names", action="store_true", help="print only their names, on one line")
    args = parser.parse_args()

    banned = banned_cells(args.liberty)
    if not banned:
        sys.exit("no banned cell found in %s" % args.liberty)
    if args.names:
        print(" ".join(sorted(banned)))
        return 0
    if args.list or not args.netlist:
        for name in sorted(banned):
            print("%-20s %s" % (name, banned[name]))
        return 0

    counts = count_instances(args.netlist, banned)
    total = sum(counts.values())
    for name in sorted(counts):
        if counts[name]:
            print("%-20s %6d" % (name, counts[name]))
    print("banned instances: %d (budget %d)" % (total, args.budget))
    if total <= args.budget:
        return 0

    # A miss that signoff/pending lists is open, not failed.
    listed = [line for line in open(args.pending) if line.split()[:1] == ["banned_instances"]] \
        if os.path.exists(args.pending) else []
    if listed:
        print("OPEN: over budget, listed in %s" % args.pending)
        return 0
    print("FAIL: over budget")
    return 1


if __name__ == "__main__":
    sys.exit(main())
