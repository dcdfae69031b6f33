#!/bin/bash
# scripts/antenna_strict.py on three small layouts (make_gds.py): it must
# fail the bare and the late diode and pass the diode on Metal1.
set -u
cd "$(dirname "$0")/../.."
OUT=${OUT:-build/tests/antenna_strict}
PYTHON=${PYTHON_EXE:-python3}
rm -rf "$OUT"
mkdir -p "$OUT"
"$PYTHON" tests/antenna_strict/make_gds.py "$OUT" || { echo "FAIL antenna_strict test: layouts not written"; exit 1; }
failed=0
for name in bare late good; do
  python3 scripts/antenna_strict.py --gds "$OUT/$name.gds" --top antenna_test --out "$OUT/$name" --threads 1 --timeout 600 > "$OUT/$name.log" 2>&1
  status=$?
  want=1
  [ "$name" = good ] && want=0
  verdict=$(tail -n 1 "$OUT/$name.log")
  if [ $status -eq $want ]; then
    echo "ok   $name: $verdict"
  else
    echo "FAIL $name: exit $status, wanted $want: $verdict"
    failed=1
  fi
done
[ $failed -eq 0 ] && echo "PASS antenna_strict test: bare and late fail, good passes"
exit $failed
