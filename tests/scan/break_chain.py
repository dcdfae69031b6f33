import re
import sys

from chains import Netlist


def pin_span(text, instance, pin):
    start = text.index(f" {instance} ")
    end = text.index(";", start)
    match = re.compile(rf"\.{pin}\((.*?)\)").search(text, start, end)
    if not match:
        raise SystemExit(f"break: {instance} has no pin {pin}")
    return match.span(1)


def main():
    source, output, mode, chain = sys.argv[1:5]
    positions = [int(value) for value in sys.argv[5:]]
    members = [name for name in Netlist(source).walk(int(chain))["members"]
               if not name.startswith("scan_lockup_")]
    flops = [members[position] for position in positions]
    text = open(source).read()

    # Edits are made from the end of the file backwards, so earlier spans stay valid.
    if mode == "cut":
        edits = [(pin_span(text, flops[0], "SCD"), "1'b0")]
    elif mode == "enable":
        edits = [(pin_span(text, flops[0], "SCE"), "1'b0")]
    elif mode == "swap":
        spans = [pin_span(text, flop, "SCD") for flop in flops[:2]]
        edits = [(spans[0], text[slice(*spans[1])]), (spans[1], text[slice(*spans[0])])]
    else:
        raise SystemExit(f"break: unknown mode {mode}")
    for (start, end), net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    open(output, "w").write(text)
    print(f"break: {mode} on chain {chain} at {', '.join(flops)}")


if __name__ == "__main__":
    main()
