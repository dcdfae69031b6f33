import re
import sys

# Each entry covers every register group whose name starts with it.
LISTED = ["u_demod_dp.lane0_lo", "u_demod_dp.lane1_lo", "u_sync_corr.cand_dw", "u_sync_corr.cand_q",
          "u_demod_dp.g_", "u_demod_dp.cy", "u_sync_corr.rem", "u_sync_corr.quot",
          "u_bb_ctrl.new_sample", "u_sync_corr.prod_", "u_sync_corr.turn_"]
MARGIN = 0.3


def worst_slacks(path):
    worst = {}
    for line in open(path):
        match = re.match(r"^(u_\S+?)_\$_\S+?/D \(\S+\)\s+\S+\s+\S+\s+(-?\d+\.\d+)", line)
        if match:
            name, slack = match.group(1), float(match.group(2))
            worst[name] = min(slack, worst.get(name, slack))
    return worst


logs = [worst_slacks(path) for path in sys.argv[1:]]
if not logs or not all(logs):
    sys.exit("no endpoint slacks found")

print("listed endpoints")
for group in LISTED:
    cells = []
    for log in logs:
        slacks = [slack for name, slack in log.items() if name.startswith(group)]
        cells.append(f"{min(slacks):7.2f}" if slacks else "      -")
    print(f"  {group:24s} " + " ".join(cells))

print(f"register groups under {MARGIN} ns in the last report")
for name, slack in sorted(logs[-1].items(), key=lambda item: item[1]):
    if slack < MARGIN:
        print(f"  {name:24s} {slack:7.2f}")
