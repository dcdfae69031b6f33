import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import odb

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
CHANGE_LIMIT_PCT = 12.0
SHOWN = 5

failures = 0


def verdict(ok, what):
    global failures
    print(("PASS " if ok else "FAIL ") + what)
    if not ok:
        failures += 1


def leave(status):
    # openroad -python turns every sys.exit into a traceback and exit status 1,
    # so the script flushes its output and leaves by os._exit.
    sys.stdout.flush()
    os._exit(status)


def some(items):
    items = list(items)
    return ", ".join(items[:SHOWN]) + (" and %d more" % (len(items) - SHOWN) if len(items) > SHOWN else "")


# CELL FUNCTIONS
# Two cells have the same function when their pins, directions, output
# functions and storage groups read the same, whatever their drive or timing.
FUNCTION_ATTRIBUTES = ("direction|function|three_state|x_function|next_state|clocked_on|clocked_on_also|clear|preset|enable|"
                       "enable_also|data_in|clear_preset_var1|clear_preset_var2|clock_gating_integrated_cell|state_function|"
                       "internal_node|nextstate_type|signal_type|table|clock_gate_\\w+_pin")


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


def cell_functions(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    item_pattern = re.compile(r"\b(pin|bus|bundle|ff|latch|statetable|test_cell)\s*\(([^)]*)\)\s*\{|\b(%s)\s*:\s*(\"[^\"]*\"|[^;]*);"
                              % FUNCTION_ATTRIBUTES)
    functions = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        groups = defaultdict(list)
        current = ("cell", "")
        for item in item_pattern.finditer(group_body(text, match.end() - 1)):
            if item.group(1):
                current = (item.group(1), re.sub(r"\s", "", item.group(2)))
                groups.setdefault(current, [])
            else:
                groups[current].append((item.group(3), re.sub(r"\s", "", item.group(4))))
        functions[match.group(1)] = tuple(sorted((key, tuple(sorted(values))) for key, values in groups.items()))
    if not functions:
        raise ValueError("no cell in %s" % path)
    return functions


# DATABASES
def read_block(path):
    if not os.path.isfile(path):
        raise ValueError("no database %s" % path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise ValueError("%s holds no block" % path)
    return database.getChip().getBlock()


def is_logic(master):
    return any(term.getSigType() not in ("POWER", "GROUND") and term.getIoType() in ("OUTPUT", "INOUT")
               for term in master.getMTerms())


def instances(block):
    cells, physical, macros = {}, Counter(), {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK":
            macros[inst.getName()] = "%s at %d %d %s" % ((master.getName(),) + tuple(inst.getLocation()) + (inst.getOrient(),))
        elif is_logic(master):
            cells[inst.getName()] = master.getName()
        else:
            physical[master.getName()] += 1
    return cells, physical, macros


def pins(block):
    shapes = {}
    for port in block.getBTerms():
        boxes = sorted("%s %d %d %d %d" % (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                       for pin in port.getBPins() for box in pin.getBoxes())
        shapes[port.getName()] = "%s %s: %s" % (port.getSigType(), port.getIoType(), "; ".join(boxes))
    return shapes


def pin_order(block):
    die = block.getDieArea()
    edges = defaultdict(list)
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in port.getBPins() for box in pin.getBoxes()]
        if not boxes:
            continue
        x = (boxes[0].xMin() + boxes[0].xMax()) / 2
        y = (boxes[0].yMin() + boxes[0].yMax()) / 2
        _, edge, along = min((x - die.xMin(), "west", y), (die.xMax() - x, "east", y), (y - die.yMin(), "south", x), (die.yMax() - y, "north", x))
        edges[edge].append((along, port.getName()))
    order = {}
    for edge, ports in edges.items():
        names = [name for _, name in sorted(ports)]
        for previous, name in zip(["the corner"] + names, names):
            order[name] = "%s edge after %s" % (edge, previous)
    return order


def outline(block):
    rectangles = {}
    for name, box in (("die", block.getDieArea()), ("core", block.getCoreArea())):
        rectangles[name] = "%d %d %d %d" % (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return rectangles


def differences(was, now):
    changed = []
    for name in sorted(was.keys() | now.keys()):
        if name not in now:
            changed.append("%s removed" % name)
        elif name not in was:
            changed.append("%s added" % name)
        elif was[name] != now[name]:
            changed.append("%s was %s, is %s" % (name, was[name], now[name]))
    return changed


def placement(block, name):
    inst = block.findInst(name)
    units = block.getDbUnitsPerMicron()
    x, y = inst.getLocation()
    nets = " ".join("%s=%s" % (term.getMTerm().getName(), term.getNet().getName())
                    for term in inst.getITerms()
                    if term.getNet() is not None and term.getNet().getSigType() not in ("POWER", "GROUND"))
    return "%s at %.2f %.2f %s  %s" % (inst.getMaster().getName(), x / units, y / units, inst.getOrient(), nets)


# CHANGE LIST
# One line per change, the instance's name first: 'removed' with its cell,
# place and nets in the frozen database; 'added' with those in the ECO
# database; 'resized' and 'replaced' (another function) with the cell
# before and the cell, place and nets after. Nets are pin=net pairs.
def write_changes(path, frozen, eco, added, removed, resized, refunctioned):
    with open(path, "w") as out:
        out.write("# vdl2_demod kit-update ECO change list, written by scripts/eco_count.py\n")
        out.write("# frozen database: %d instances, fill, tap and antenna cells and macros included\n"
                  % len(frozen.getInsts()))
        out.write("# added %d, removed %d, resized %d (same function), replaced %d (a cell of another function)\n"
                  % (len(added), len(removed), len(resized), len(refunctioned)))
        for name in removed:
            out.write("removed  %s  %s\n" % (name, placement(frozen, name)))
        for name in added:
            out.write("added    %s  %s\n" % (name, placement(eco, name)))
        for kind, names in (("resized", resized), ("replaced", refunctioned)):
            for name in sorted(names):
                out.write("%-8s %s  was %s, is %s\n" % (kind, name, frozen.findInst(name).getMaster().getName(), placement(eco, name)))


def main():
    parser = argparse.ArgumentParser(description="Count the kit-update ECO's changes against the frozen database.")
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--kit", required=True, help="kit_update.py's output folder")
    parser.add_argument("--liberty", default=LIBERTY, help="the full library, for the cells' functions")
    parser.add_argument("--banned", choices=("judge", "report"), default="judge")
    parser.add_argument("--changes", help="write the change list here: each instance added, removed or resized")
    args = parser.parse_args()

    functions = cell_functions(args.liberty)
    dont_use = os.path.join(args.kit, "dont_use.txt")
    if not os.path.isfile(dont_use):
        raise ValueError("no %s; run scripts/kit_update.py first" % dont_use)
    banned = set(open(dont_use).read().split())
    if not banned:
        raise ValueError("%s lists no cell" % dont_use)
    frozen = read_block(args.frozen)
    eco = read_block(args.eco)
    print("frozen database  %s" % args.frozen)
    print("ECO database     %s" % args.eco)

    # INSTANCES
    # A cell of the same function is a resize. Any other change of cell is a
    # removal and an addition, since the instance then does other work.
    was, was_physical, was_macros = instances(frozen)
    now, now_physical, now_macros = instances(eco)
    added = sorted(now.keys() - was.keys())
    removed = sorted(was.keys() - now.keys())
    resized, refunctioned, swaps = [], [], Counter()
    for name in was.keys() & now.keys():
        old, new = was[name], now[name]
        if old == new:
            continue
        swaps["%s to %s" % (old, new)] += 1
        if functions.get(old, old) == functions.get(new, new):
            resized.append(name)
        else:
            refunctioned.append(name)
    count_added = len(added) + len(refunctioned)
    count_removed = len(removed) + len(refunctioned)
    total = count_added + count_removed + len(resized)
    share = 100.0 * total / len(was) if was else float("inf")
    banned_now = Counter(master for master in now.values() if master in banned)

    print("counted: instances of cells with a signal output; left out: macros (%d) and physical-only cells (%s)"
          % (len(was_macros), ", ".join("%s %d" % item for item in sorted(was_physical.items())) or "none"))
    print("%-32s %8d" % ("frozen instances", len(was)))
    print("%-32s %8d" % ("ECO instances", len(now)))
    print("%-32s %8d  (%d new, %d of another function)" % ("added", count_added, len(added), len(refunctioned)))
    print("%-32s %8d  (%d gone, %d of another function)" % ("removed", count_removed, len(removed), len(refunctioned)))
    print("%-32s %8d" % ("resized", len(resized)))
    print("%-32s %8d  %.2f%% of the frozen instances" % ("total", total, share))
    print("%-32s %8d" % ("banned instances", sum(banned_now.values())))
    for swap, number in swaps.most_common(10):
        print("  changed %-40s %6d" % (swap, number))
    for master, number in sorted(banned_now.items()):
        print("  banned  %-40s %6d" % (master, number))

    if args.changes:
        write_changes(args.changes, frozen, eco, added, removed, resized, refunctioned)
        print("change list written to %s" % args.changes)

    verdict(len(was) > 0, "the frozen database holds %d counted instances" % len(was))
    verdict(share <= CHANGE_LIMIT_PCT, "%d changes, %.2f%% of %d frozen instances, limit %g%%" % (total, share, len(was), CHANGE_LIMIT_PCT))
    banned_text = "%d banned instances (%s) of the %d banned cells" % (sum(banned_now.values()), some(sorted(banned_now)) or "none", len(banned))
    if args.banned == "judge":
        verdict(not banned_now, banned_text)
    else:
        print("REPORT " + banned_text)

    # MACROS, PINS AND OUTLINE
    changed = differences(was_macros, now_macros)
    verdict(was_macros and not changed, "macros: %d in the frozen database, %d moved, turned, added or removed%s"
            % (len(was_macros), len(changed), ": " + some(changed) if changed else ""))
    changed = differences(pins(frozen), pins(eco))
    verdict(not changed, "pins: %d ports, %d with another name, direction, layer, shape or position%s"
            % (len(frozen.getBTerms()), len(changed), ": " + some(changed) if changed else ""))
    changed = differences(pin_order(frozen), pin_order(eco))
    verdict(not changed, "pin order: %d signal pins, %d out of order%s" % (len(pin_order(frozen)), len(changed), ": " + some(changed) if changed else ""))
    changed = differences(outline(frozen), outline(eco))
    verdict(not changed, "outline: die %s, core %s (database units)%s"
            % (outline(eco)["die"], outline(eco)["core"], ": " + some(changed) if changed else ""))

    print("eco_count: %d failed" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print("FAIL eco_count: %s" % error)
        status = 1
    leave(status)
