import json
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 8
FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dll")
PLAIN_FLOP = re.compile(r"sg13g2_df")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
OUTPUT_PINS = ("X", "Y")
SPARE = re.compile(r"\\?spare_")


# An escaped name keeps its backslash, so that "\a[3] " and bit 3 of bus a stay
# two nets.
def net_name(text):
    text = text.strip()
    return text if text.startswith("\\") else text.replace(" ", "")


def pin_list(body):
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pins
        open_paren = body.index("(", start)
        pin = body[start + 1:open_paren].strip()
        cursor = open_paren + 1
        while body[cursor].isspace():
            cursor += 1
        if body[cursor] == "\\":
            end = cursor
            while not body[end].isspace():
                end += 1
            net = body[cursor:end]
            position = body.index(")", end) + 1
        else:
            position = body.index(")", cursor) + 1
            net = body[cursor:position - 1]
        pins[pin] = net_name(net)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.M)
    if len(modules) != 1:
        raise SystemExit(f"scan trace: expected one flat module, found {len(modules)}")

    instances = {}
    aliases = []
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"scan trace: cannot parse '{statement[:80]}'")
        cell, name, pins = match.groups()
        instances[name] = (cell, pin_list(pins))
    return instances, aliases


class Netlist:
    def __init__(self, path):
        self.instances, aliases = read_netlist(path)
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if FLOP.match(cell) and pin == "SCD" or LATCH.match(cell) and pin == "D":
                    self.loads[net].append(("scan", name))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    self.loads[net].append(("buffer", name))
        for left, right in aliases:
            self.loads[right].append(("alias", left))

    # Repair and hold buffers between two scan flops are followed. Inverters
    # are followed and counted, since an odd count inverts the chain.
    def successors(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                found.append(("port", int(port.group(1)), inversions))
            for kind, name in self.loads.get(net, []):
                if kind == "alias":
                    stack.append((name, inversions))
                elif kind == "scan":
                    found.append(("scan", name, inversions))
                else:
                    cell, pins = self.instances[name]
                    step = 1 if INVERTER.match(cell) else 0
                    for pin in OUTPUT_PINS:
                        if pin in pins:
                            stack.append((pins[pin], inversions + step))
        return found

    def walk(self, index):
        chain = {"index": index, "flops": 0, "latches": 0, "inversions": 0,
                 "error": "", "members": []}
        net = f"scan_in[{index}]"
        while True:
            found = self.successors(net)
            if len(found) != 1:
                where = f"after {chain['flops']} flops" if chain["flops"] else "at scan_in"
                chain["error"] = f"{len(found)} scan loads {where} (net {net})"
                return chain
            kind, name, inversions = found[0]
            chain["inversions"] += inversions
            if kind == "port":
                if name != index:
                    chain["error"] = f"ends at scan_out[{name}]"
                return chain
            if name in chain["members"]:
                chain["error"] = f"loops back to {name}"
                return chain
            cell, pins = self.instances[name]
            if LATCH.match(cell):
                chain["latches"] += 1
            else:
                chain["flops"] += 1
            chain["members"].append(name)
            net = pins.get("Q", "")


def main():
    path, output = sys.argv[1:3]
    netlist = Netlist(path)

    # CHAINS AND COVERAGE
    chains = [netlist.walk(index) for index in range(CHAIN_COUNT)]
    # Spare flops of the metal-only clusters are counted apart: they are on
    # no chain until a change uses one.
    all_scan = {name for name, (cell, _) in netlist.instances.items() if FLOP.match(cell)}
    spare_flops = {name for name in all_scan if SPARE.match(name)}
    on_chain = set().union(*[chain["members"] for chain in chains])
    scan_flops = (all_scan - spare_flops) | (spare_flops & on_chain)
    plain_flops = sum(1 for cell, _ in netlist.instances.values() if PLAIN_FLOP.match(cell))

    result = {
        "netlist": path,
        "scan_flops": len(scan_flops),
        "unchained": len(scan_flops - on_chain),
        "plain_flops": plain_flops,
        "spare_flops": len(spare_flops),
        "spare_flops_on_chain": len(spare_flops & on_chain),
        "chains": chains,
    }
    json.dump(result, open(output, "w"), indent=1)
    print(f"scan trace: {len(scan_flops)} scan flops, {len(scan_flops & on_chain)} on chains, "
          f"{plain_flops} flops without scan, {len(spare_flops)} spare flops "
          f"({len(spare_flops & on_chain)} on chains)")


if __name__ == "__main__":
    main()
