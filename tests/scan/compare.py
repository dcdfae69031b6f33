import json
import sys

BALANCE_LIMIT = 0.05


def main():
    chains_path, log_path, cycles = sys.argv[1], sys.argv[2], int(sys.argv[3])
    trace = json.load(open(chains_path))
    rows = []
    for line in open(log_path):
        cycle, driven, sampled = line.split()
        rows.append((int(driven, 16), int(sampled, 16)))
    failed = False

    if len(rows) != cycles:
        print(f"shift log has {len(rows)} of {cycles} cycles")
        failed = True

    # CHAINS
    # The shift delay is measured from the simulation alone and must equal the
    # flop count of the netlist trace. The first cycles of scan_out carry the
    # flops' initial state and are not compared.
    lengths = []
    for chain in trace["chains"]:
        index = chain["index"]
        driven = "".join(str(row[0] >> index & 1) for row in rows)
        sampled = "".join(str(row[1] >> index & 1) for row in rows)
        count = len(rows)
        delays = [delay for delay in range(1, count // 2 + 1)
                  if sampled[delay:] == driven[:count - delay]]
        flops = chain["flops"]
        latches = f"{chain['latches']} lockup latch" + ("" if chain["latches"] == 1 else "es")
        problems = []
        if chain["error"]:
            problems.append(f"trace: {chain['error']}")
        if chain["inversions"] % 2:
            problems.append(f"{chain['inversions']} inverters on the chain")
        if not delays:
            shift = "no shift delay matches"
        else:
            shift = f"shifts in {delays[0]} cycles"
            if delays[0] != flops:
                problems.append(f"delay {delays[0]} is not the flop count")
        if 0 < flops < count // 2:
            compared = count - flops
            wrong = sum(a != b for a, b in zip(sampled[flops:], driven[:compared]))
            bits = f"{compared - wrong} of {compared} bits unchanged"
            if wrong:
                problems.append(f"{wrong} bits wrong at {flops} cycles")
        else:
            bits = "not compared"
            problems.append("chain length outside the pattern")
        verdict = "FAIL" if problems else "PASS"
        failed |= bool(problems)
        print(f"chain {index}: {flops} flops, {latches}, {shift}, {bits}  {verdict}")
        for problem in problems:
            print(f"  {problem}")
        lengths.append(flops)

    # BALANCE
    shortest, longest = min(lengths), max(lengths)
    spread = (longest - shortest) / shortest if shortest else 1.0
    verdict = "PASS" if spread <= BALANCE_LIMIT else "FAIL"
    failed |= spread > BALANCE_LIMIT
    print(f"balance: {shortest} to {longest} flops, spread {100 * spread:.2f}% "
          f"(limit {100 * BALANCE_LIMIT:.0f}%)  {verdict}")

    # COVERAGE
    verdict = "PASS" if trace["unchained"] == 0 else "FAIL"
    failed |= trace["unchained"] != 0
    print(f"coverage: {trace['scan_flops'] - trace['unchained']} of {trace['scan_flops']} "
          f"scan flops on a chain, {trace['plain_flops']} flops without scan, "
          f"{trace['spare_flops']} spare flops counted apart ({trace['spare_flops_on_chain']} on a chain)  {verdict}")

    print("SCAN FAIL" if failed else "SCAN PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
