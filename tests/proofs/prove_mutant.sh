#!/bin/bash
# Miter of a design and its mutant, proved with ABC dprove from a start of zeros.
# Usage: prove_mutant.sh TOP PATCH FILE...
set -euo pipefail
cd "$(dirname "$0")/../.."

top=$1
patch_file=$2
shift 2
name=$(basename "$patch_file" .patch)
out=${PROOF_OUT:-build/proofs}/$name
limit=${PROOF_SECONDS:-1800}
rm -rf "$out"
mkdir -p "$out/mutant"
out=$(cd "$out" && pwd)

# MUTANT COPY
gold_files=""
mutant_files=""
for file in "$@"; do
  cp "$file" "$out/mutant/"
  gold_files="$gold_files $PWD/$file"
  mutant_files="$mutant_files $out/mutant/$(basename "$file")"
done
patch -s -d "$out/mutant" -p2 < "$patch_file" || { echo "PROOF FAIL $name: patch does not apply"; exit 1; }

# MITER
cat > "$out/miter.ys" <<YOSYS
read_verilog -sv $gold_files
hierarchy -top $top
proc
memory
flatten
opt_clean
rename $top gold
design -stash gold

read_verilog -sv $mutant_files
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
${PROOF_CLOCKS:-async2sync}
techmap
opt -fast -nodffe -nosdff
dffunmap
aigmap
setundef -zero -init
opt_clean
stat
write_aiger -zinit $out/miter.aig
YOSYS
yosys -q -l "$out/miter.log" "$out/miter.ys" > /dev/null 2>&1 || { echo "PROOF FAIL $name: miter not built, see $out/miter.log"; exit 1; }

# PROOF
start=$(date +%s)
timeout "$limit" yosys-abc -c "read_aiger $out/miter.aig; strash; dprove -v" > "$out/dprove.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))
if grep -q "Networks are equivalent" "$out/dprove.log"; then
  echo "PROOF PASS $name: equivalent to the RTL ($seconds s)"
elif grep -qi "networks are not equivalent" "$out/dprove.log"; then
  echo "PROOF FAIL $name: not equivalent, see $out/dprove.log ($seconds s)"
  exit 1
else
  echo "PROOF FAIL $name: undecided after $seconds s, see $out/dprove.log"
  exit 1
fi
