#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

# ARGUMENTS
# With -m the top makes its clocks from the global clock, so every flop
# samples on its own clock edge.
clocks=async2sync
if [ "${1:-}" = "-m" ]; then
  clocks=clk2fflogic
  shift
fi
if [ $# -lt 3 ]; then
  echo "usage: prove_mutant.sh [-m] TOP PATCH FILE..."
  exit 2
fi
top=$1
patch_file=$2
shift 2
name=$(basename "$patch_file" .patch)
limit=${PROOF_SECONDS:-1800}
out=${PROOF_OUT:-build/proofs}/$name
rm -rf "$out"
mkdir -p "$out/mutant"
out=$(cd "$out" && pwd)

# MUTANT COPY
gold_files=""
mutant_files=""
for file in "$@"; do
  cp "$file" "$out/mutant/"
  gold_files="$gold_files $(realpath "$file")"
  mutant_files="$mutant_files $out/mutant/$(basename "$file")"
done
patch -s -d "$out/mutant" -p2 < "$patch_file" || { echo "PROOF FAIL $name: the patch does not apply"; exit 1; }

# MITER
# Both sides start from zeros, and every input is free in every cycle.
cat > "$out/miter.ys" <<YOSYS
read_verilog -sv -formal $gold_files
hierarchy -top $top
proc
memory
flatten
opt_clean
rename $top gold
design -stash gold

read_verilog -sv -formal $mutant_files
hierarchy -top $top
proc
memory
flatten
opt_clean
rename $top mutant
design -stash mutant

design -copy-from gold -as gold gold
design -copy-from mutant -as mutant mutant
miter -equiv -flatten gold mutant miter
hierarchy -top miter
$clocks
techmap
opt -fast -nodffe -nosdff
dffunmap
aigmap
setundef -zero -init
opt_clean
stat
write_aiger -zinit $out/miter.aig
YOSYS
yosys -q -l "$out/miter.log" "$out/miter.ys" > /dev/null 2>&1 || { echo "PROOF FAIL $name: no miter, see $out/miter.log"; exit 1; }

# PROOF
# Anything but a proof fails, a time-out too.
start=$(date +%s)
(cd "$out" && timeout "$limit" yosys-abc -c "read_aiger miter.aig; strash; dprove -v -T $limit") > "$out/dprove.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))
if grep -q "Networks are equivalent" "$out/dprove.log"; then
  echo "PROOF PASS $name: equivalent ($seconds s)"
elif grep -qi "Networks are not equivalent" "$out/dprove.log"; then
  frame=$(grep -o -m 1 "asserted in frame [0-9]*" "$out/dprove.log" | grep -o "[0-9]*$" || echo "?")
  echo "PROOF FAIL $name: not equivalent, the outputs differ in frame $frame ($seconds s)"
  exit 1
else
  echo "PROOF FAIL $name: undecided after $seconds s, see $out/dprove.log"
  exit 1
fi
