#!/usr/bin/env python3
"""Merge an extracted SPEF with placement estimates for the nets an ECO changed."""
import argparse
import re
import sys


# SPEF READING
def read_spef(path):
    """Lines before and after the name map, the map, and D_NET blocks by net name."""
    before, after, name_map, nets = [], [], {}, {}
    section = "before"
    block, block_name = None, None
    with open(path) as handle:
        for line in handle:
            if block is not None:
                block.append(line)
                if line.startswith("*END"):
                    nets[block_name] = block
                    block = None
                continue
            if line.startswith("*D_NET"):
                section = "nets"
                token = line.split()[1]
                block_name = plain(name_map.get(token, token))
                block = [line]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    name_map[fields[0]] = fields[1]
                    continue
                if fields:
                    section = "after"
            if section == "before":
                before.append(line)
            elif section == "after":
                after.append(line)
    if block is not None:
        raise SystemExit(f"merge_spef: {path} ends inside the D_NET of {block_name}")
    return before, after, name_map, nets


# The extraction escapes dots in names and the estimate does not, so nets
# are matched by their plain names, without any escape.
def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# MERGE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("extracted")
    parser.add_argument("estimated")
    parser.add_argument("changed", help="file with one changed net name a line, as the database spells it")
    parser.add_argument("output")
    args = parser.parse_args()

    header, after_map, name_map, extracted = read_spef(args.extracted)
    est_header, _, _, estimated = read_spef(args.estimated)
    if not extracted or not estimated:
        raise SystemExit("merge_spef: an input has no D_NET")
    if not any(re.match(r"\*C_UNIT\s", line) for line in header):
        raise SystemExit(f"merge_spef: no *C_UNIT in {args.extracted}")
    units = {fields[0]: fields[1:] for fields in (line.split() for line in est_header) if fields}
    if units.get("*C_UNIT") != ["1", "PF"] or units.get("*R_UNIT") != ["1", "KOHM"]:
        raise SystemExit(f"merge_spef: {args.estimated} is not in PF and KOHM")
    r_header = [line.split() for line in header if line.startswith("*R_UNIT")]
    if r_header != [["*R_UNIT", "1", "OHM"]]:
        raise SystemExit(f"merge_spef: {args.extracted} is not in OHM")

    changed = set()
    with open(args.changed) as handle:
        for line in handle:
            if line.strip():
                changed.add(plain(line.strip()))

    missing = sorted(name for name in changed if name not in extracted and name not in estimated)
    if missing:
        raise SystemExit(f"merge_spef: {len(missing)} changed nets in neither file, first {missing[0]}")

    replaced = 0
    added = 0
    with open(args.output, "w") as out:
        out.writelines(header)
        out.write("*NAME_MAP\n")
        for index, name in name_map.items():
            out.write(f"{index} {name}\n")
        out.writelines(after_map)
        for name, block in extracted.items():
            if name in changed:
                continue
            out.writelines(block)
            out.write("\n")
        for name, block in estimated.items():
            if name in extracted and name not in changed:
                continue
            if name in extracted:
                replaced += 1
            else:
                added += 1
            out.writelines(convert(block))
            out.write("\n")
    print(f"merge_spef: {len(extracted) - replaced} extracted nets kept, {replaced} replaced and {added} added by estimate")


def convert(block):
    """Resistances from KOHM to OHM; capacitances stay in the merged C_UNIT."""
    lines, section = [], None
    for line in block:
        if line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
            section = None
        elif section == "res":
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"merge_spef: resistor line not understood: {line.strip()}")
            line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * 1000:g}\n"
        lines.append(line)
    return lines


if __name__ == "__main__":
    sys.exit(main())
