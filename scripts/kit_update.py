#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

BANNED_DRIVE = 16
BANNED_INPUTS = 4
CAP_SCALE = 1.15
CAP_LAYERS = (1, 2, 3, 4, 5)  # Metal1 to Metal5
CORNER_RC_SCALE = {"slow": 1.12, "fast": 0.88}  # sign-off's max and min RC


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


# LIBERTY
def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced group at offset %d" % start)


# Comments and quoted strings are blanked to spaces of the same length, so
# that offsets found in the mask hold in the original text.
def masked(text):
    return re.sub(r"/\*.*?\*/|\"[^\"]*\"", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)


def liberty_cells(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    mask = masked(text)
    if mask.count("{") != mask.count("}"):
        raise ValueError("%d opening and %d closing braces" % (mask.count("{"), mask.count("}")))
    headers = len(re.findall(r"\bcell\s*\(", mask))
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = group_body(text, match.end() - 1)
        inputs, functions = [], {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, pin.end() - 1)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                functions[pin.group(1)] = function.group(1) if function else None
        stateful = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
        tristate = "three_state" in body
        cells[match.group(1)] = dict(inputs=inputs, functions=functions, stateful=stateful, tristate=tristate)
    if not cells or len(cells) != headers:
        raise ValueError("%d cell groups read of %d cell headers" % (len(cells), headers))
    return cells


def cell_spans(text):
    mask = masked(text)
    if mask.count("{") != mask.count("}"):
        raise ValueError("%d opening and %d closing braces" % (mask.count("{"), mask.count("}")))
    spans = {}
    for match in re.finditer(r"\bcell\s*\(([^()]*)\)\s*\{", mask):
        name = text[match.start(1):match.end(1)].strip().strip('"')
        end = match.end() - 1 + len(group_body(mask, match.end() - 1)) + 2
        start = mask.rfind("\n", 0, match.start()) + 1
        if mask[start:match.start()].strip():
            start = match.start()
        line_end = mask.find("\n", end)
        if line_end >= 0 and not mask[end:line_end].strip():
            end = line_end + 1
        spans[name] = (start, end)
    return spans


def write_without(source, target, banned):
    text = open(source).read()
    spans = cell_spans(text)
    removed = sorted((spans[name] for name in banned if name in spans), reverse=True)
    for start, end in removed:
        text = text[:start] + text[end:]
    with open(target, "w") as out:
        out.write(text)
    return len(removed)


def check_written(source, target, banned):
    kept = set(liberty_cells(source)) - set(banned)
    written = set(liberty_cells(target))
    text = open(target).read()
    left = sorted(name for name in banned if re.search(r"\b%s\b" % re.escape(name), text))
    problems = []
    if left:
        problems.append("banned cells left in %s: %s" % (target, " ".join(left)))
    if written != kept:
        problems.append("%s lost %s and gained %s" % (target, sorted(kept - written), sorted(written - kept)))
    return problems


# BOOLEAN FUNCTIONS
# A function becomes a tree of tuples: ("pin", name), ("not", x), ("and", [..]),
# ("or", [..]), ("xor", [..]), ("const", value).
def parse_function(text):
    tokens = re.findall(r"\w+|[!()*&+|^']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def chain(kind, symbols, operand):
        terms = [operand()]
        while peek() in symbols:
            take()
            terms.append(operand())
        return terms[0] if len(terms) == 1 else (kind, terms)

    def expression():
        return chain("or", ("+", "|"), product)

    def product():
        return chain("and", ("*", "&"), parity)

    def parity():
        return chain("xor", ("^",), factor)

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError("unbalanced parentheses in %r" % text)
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token and re.match(r"\w+$", token):
            node = ("pin", token)
        else:
            raise ValueError("cannot read %r" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if peek() is not None:
        raise ValueError("trailing text in %r" % text)
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    results = [evaluate(term, values) for term in node[1]]
    if kind == "and":
        return all(results)
    if kind == "or":
        return any(results)
    return sum(results) % 2 == 1


def positive_read_once(node, seen):
    # AND and OR of plain pins, each pin once: the body of a NAND, NOR, AOI or OAI
    if node[0] == "pin":
        if node[1] in seen:
            return False
        seen.append(node[1])
        return True
    if node[0] in ("and", "or"):
        return all(positive_read_once(term, seen) for term in node[1])
    return False


def is_four_to_one_mux(tree, inputs):
    if len(inputs) != 6:
        return False
    table = {}
    for values in itertools.product((False, True), repeat=6):
        table[values] = evaluate(tree, dict(zip(inputs, values)))
    for selects in itertools.combinations(range(6), 2):
        data = [index for index in range(6) if index not in selects]
        picked = []
        for select_values in itertools.product((False, True), repeat=2):
            rows = [(values, out) for values, out in table.items()
                    if (values[selects[0]], values[selects[1]]) == select_values]
            followers = [index for index in data if all(out == values[index] for values, out in rows)]
            if len(followers) != 1:
                break
            picked.append(followers[0])
        if len(set(picked)) == 4:
            return True
    return False


def drive_strength(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else 0


def ban_reason(name, cell):
    outputs = cell["functions"]
    if cell["stateful"] or cell["tristate"] or len(outputs) != 1:
        return None
    function = next(iter(outputs.values()))
    if function is None:
        return None
    tree = parse_function(function)
    inputs = cell["inputs"]
    if len(inputs) == 1 and drive_strength(name) == BANNED_DRIVE:
        if tree == ("pin", inputs[0]):
            return "buffer, drive %d" % BANNED_DRIVE
        if tree == ("not", ("pin", inputs[0])):
            return "inverter, drive %d" % BANNED_DRIVE
    if is_four_to_one_mux(tree, inputs):
        return "four-to-one mux"
    if tree[0] == "not" and len(inputs) >= BANNED_INPUTS:
        used = []
        if positive_read_once(tree[1], used) and sorted(used) == sorted(inputs):
            body = tree[1]
            if body[0] == "and" and all(term[0] == "pin" for term in body[1]):
                family = "NAND"
            elif body[0] == "or" and all(term[0] == "pin" for term in body[1]):
                family = "NOR"
            elif body[0] == "or":
                family = "AOI"
            else:
                family = "OAI"
            return "%s, %d inputs" % (family, len(inputs))
    return None


def find_banned(liberty):
    banned = {}
    for name, cell in liberty_cells(liberty).items():
        reason = ban_reason(name, cell)
        if reason:
            banned[name] = reason
    return banned


# PARASITICS
def scale_set_rc(source, target):
    scaled = []
    lines = []
    for line in open(source):
        layer = re.match(r"\s*set_layer_rc\s+-layer\s+Metal(\d)\b", line)
        wire = re.match(r"\s*set_wire_rc\s+(-signal|-clock)\b", line)
        if (layer and int(layer.group(1)) in CAP_LAYERS) or wire:
            value = re.search(r"-capacitance\s+(\S+)", line)
            if not value:
                fail("no -capacitance on line %r of %s" % (line.strip(), source))
            try:
                new_value = float(value.group(1)) * CAP_SCALE
            except ValueError:
                fail("cannot scale %r on line %r of %s" % (value.group(1), line.strip(), source))
            line = line[:value.start(1)] + "%.6E" % new_value + line[value.end(1):]
            scaled.append((layer and "Metal" + layer.group(1)) or "set_wire_rc " + wire.group(1))
        lines.append(line)
    with open(target, "w") as out:
        out.writelines(lines)
    return scaled


# OpenRCX rules: a table header names the wire's layer and the kind of
# context ("Metal 2 OVER 1 UNDER 3"), and each row of a DIST table holds
# spacing, coupling, fringe and resistance. RESOVER tables carry resistance
# only, with a second spacing in the coupling column, so they are copied.
# Metal1 to Metal5 take the update's 15%, and every layer takes the corner's
# own factor (corner_scale).
def scale_rcx_rules(source, target, corner_scale=1.0):
    counts = {}
    layer = None
    kind = None
    inside = False
    lines = []
    for number, line in enumerate(open(source), 1):
        fields = line.split()
        header = re.match(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|DIAGOVER|OVERUNDER)\b", line)
        if header:
            layer = int(header.group(1))
            kind = "OVERUNDER" if re.match(r"Metal \d+ OVER \d+ UNDER \d+", line) else header.group(2)
        elif fields[:1] == ["DIST"]:
            inside = True
        elif fields[:2] == ["END", "DIST"]:
            inside = False
        elif inside and len(fields) != 4:
            fail("%s line %d: expected four numbers in a DIST row, got %r" % (source, number, line.strip()))
        elif inside and kind != "RESOVER" and (layer in CAP_LAYERS or corner_scale != 1.0):
            spacing, coupling, fringe, resistance = fields
            scale = (CAP_SCALE if layer in CAP_LAYERS else 1.0) * corner_scale
            try:
                line = "%s %g %g %s\n" % (spacing, float(coupling) * scale, float(fringe) * scale, resistance)
            except ValueError:
                fail("%s line %d: cannot scale %r" % (source, number, line.strip()))
            counts[(layer, kind)] = counts.get((layer, kind), 0) + 1
        lines.append(line)
    with open(target, "w") as out:
        out.writelines(lines)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Build the updated kit's Liberty, cell ban and RC views.")
    parser.add_argument("outdir")
    parser.add_argument("--liberty-dir", default=os.path.join(PLATFORM, "lib"))
    parser.add_argument("--set-rc", default=os.path.join(PLATFORM, "setRC.tcl"))
    parser.add_argument("--rcx-rules", default=os.path.join(PLATFORM, "rcx_patterns.rules"))
    args = parser.parse_args()
    os.makedirs(args.outdir, exist_ok=True)
    failures = 0

    # BANNED CELLS
    lists = {}
    for corner in CORNERS:
        liberty = os.path.join(args.liberty_dir, "sg13g2_stdcell_%s.lib" % corner)
        if not os.path.exists(liberty):
            fail("no Liberty %s" % liberty)
        try:
            lists[corner] = find_banned(liberty)
        except ValueError as error:
            fail("cannot read the cells of %s: %s" % (liberty, error))
    banned = lists[CORNERS[1]]
    for corner in CORNERS:
        if sorted(lists[corner]) != sorted(banned):
            print("FAIL %s bans %s, %s bans %s" % (corner, sorted(lists[corner]), CORNERS[1], sorted(banned)))
            failures += 1
    if not banned:
        fail("no banned cell found")
    families = {reason.split(",")[0] for reason in banned.values()}
    for wanted in ("buffer", "inverter", "four-to-one mux"):
        if wanted not in families:
            print("FAIL no %s found to ban" % wanted)
            failures += 1

    with open(os.path.join(args.outdir, "dont_use.txt"), "w") as out:
        out.write(" ".join(sorted(banned)) + "\n")
    with open(os.path.join(args.outdir, "banned_cells.tsv"), "w") as out:
        for name in sorted(banned):
            out.write("%s\t%s\n" % (name, banned[name]))
    for name in sorted(banned):
        print("banned %-18s %s" % (name, banned[name]))
    print("%d cells banned, the same in the %s Liberty files" % (len(banned), ", ".join(CORNERS)))

    # LIBERTY WITHOUT THE BANNED CELLS
    os.makedirs(os.path.join(args.outdir, "lib"), exist_ok=True)
    for corner in CORNERS:
        name = "sg13g2_stdcell_%s.lib" % corner
        source = os.path.join(args.liberty_dir, name)
        target = os.path.join(args.outdir, "lib", name)
        try:
            removed = write_without(source, target, banned)
            problems = check_written(source, target, banned)
        except ValueError as error:
            problems = ["cannot write %s: %s" % (target, error)]
            removed = 0
        for problem in problems:
            print("FAIL " + problem)
        failures += len(problems)
        if removed != len(banned):
            print("FAIL %s: %d of the %d banned cells removed" % (target, removed, len(banned)))
            failures += 1
        if not problems:
            print("lib/%s: %d cells removed, %d left" % (name, removed, len(liberty_cells(target))))

    # AGREEMENT WITH THE COUNT
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import banned_cells
    for corner in CORNERS:
        liberty = os.path.join(args.liberty_dir, "sg13g2_stdcell_%s.lib" % corner)
        counted = set(banned_cells.banned_cells(liberty))
        extra = sorted(counted - set(banned))
        missing = sorted(set(banned) - counted)
        if extra or missing:
            print("FAIL banned_cells.py on %s: %s not banned here, %s missing there" % (corner, extra, missing))
            failures += 1
        else:
            print("PASS banned_cells.py finds the same %d cells in %s" % (len(counted), corner))

    # RC VIEWS
    scaled = scale_set_rc(args.set_rc, os.path.join(args.outdir, "setRC.tcl"))
    expected = ["Metal%d" % layer for layer in CAP_LAYERS] + ["set_wire_rc -signal", "set_wire_rc -clock"]
    print("setRC.tcl: capacitance x %.2f on %s" % (CAP_SCALE, ", ".join(scaled)))
    if sorted(scaled) != sorted(expected):
        print("FAIL setRC.tcl scaled %s, expected %s" % (scaled, expected))
        failures += 1

    counts = scale_rcx_rules(args.rcx_rules, os.path.join(args.outdir, "rcx_patterns.rules"))
    for layer in CAP_LAYERS:
        kinds = sorted(kind for (each, kind) in counts if each == layer)
        rows = sum(counts[(layer, kind)] for kind in kinds)
        print("rcx_patterns.rules: Metal%d coupling and fringe x %.2f in %d rows (%s)" % (layer, CAP_SCALE, rows, " ".join(kinds)))
        if not rows:
            print("FAIL no capacitance rows for Metal%d" % layer)
            failures += 1

    # Sign-off takes given rules as they are at every corner, while it reads
    # the kit's own nominal rules with the capacitance times 1.12 at the slow
    # corner and 0.88 at the fast one. The updated rules of those corners
    # carry the same factor on every layer, on top of the update's 15%.
    for corner, corner_scale in CORNER_RC_SCALE.items():
        name = "rcx_patterns_%s.rules" % corner
        corner_counts = scale_rcx_rules(args.rcx_rules, os.path.join(args.outdir, name), corner_scale)
        layers = sorted({each for (each, kind) in corner_counts})
        rows = sum(corner_counts.values())
        print("%s: coupling and fringe x %.2f on every layer, x %.2f more on Metal1 to Metal5, in %d rows (layers %s)"
              % (name, corner_scale, CAP_SCALE, rows, " ".join(str(each) for each in layers)))
        if rows <= sum(counts.values()) or any(layer not in layers for layer in CAP_LAYERS):
            print("FAIL %s scaled %d rows, no more than the %d of Metal1 to Metal5" % (name, rows, sum(counts.values())))
            failures += 1

    print("kit_update: %d failed, views in %s" % (failures, args.outdir))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
