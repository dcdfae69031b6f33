"""Outline and pins of a LEF abstract, written or compared with a reference.

    python3 scripts/abstract_pins.py dump LEF OUT
    python3 scripts/abstract_pins.py compare LEF REFERENCE
"""
import re
import sys


def abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise SystemExit("FAIL abstract: no MACRO in %s" % path)
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise SystemExit("FAIL abstract: no SIZE in %s" % path)
    lines = ["size %s %s" % size.groups()]
    pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)
    if not pins:
        raise SystemExit("FAIL abstract: no PIN in %s" % path)
    for name, pin in pins:
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin)
        layer = None
        shapes = []
        for statement in re.findall(r"(LAYER\s+\S+|RECT\s+[^;]+|POLYGON\s+[^;]+)", pin):
            words = statement.split()
            if words[0] == "LAYER":
                layer = words[1]
            else:
                shapes.append("%s %s %s" % (layer, words[0].lower(), " ".join(words[1:])))
        if not shapes:
            raise SystemExit("FAIL abstract: pin %s has no shape in %s" % (name, path))
        for shape in sorted(shapes):
            lines.append("pin %s %s %s" % (name, direction.group(1).lower() if direction else "-", shape))
    return lines


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("dump", "compare"):
        raise SystemExit(__doc__)
    mode, lef, other = sys.argv[1:]
    lines = abstract(lef)
    if mode == "dump":
        with open(other, "w") as handle:
            handle.write("# Outline and pins of %s, written by scripts/abstract_pins.py dump\n" % lef.split("/")[-1])
            handle.write("\n".join(lines) + "\n")
        print("abstract: %d pin shapes written to %s" % (len(lines) - 1, other))
        return
    reference = [line.rstrip("\n") for line in open(other) if line.strip() and not line.startswith("#")]
    if not reference:
        raise SystemExit("FAIL abstract: %s is empty" % other)
    names = lambda rows: {row.split()[1] for row in rows if row.startswith("pin ")}
    missing = sorted(set(reference) - set(lines))
    extra = sorted(set(lines) - set(reference))
    moved = sorted({row.split()[1] for row in missing + extra if row.startswith("pin ")})
    size_ok = lines[0] == reference[0]
    for row in (missing + extra)[:10]:
        print("  %s %s" % ("-" if row in missing else "+", row))
    verdict = "PASS" if size_ok and not missing and not extra else "FAIL"
    print("%s abstract: %s against %s, %d pins (reference %d), %d differ%s" % (
        verdict, lines[0], reference[0], len(names(lines)), len(names(reference)), len(moved),
        ": " + " ".join(moved[:8]) if moved else ""))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
