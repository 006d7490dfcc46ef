#!/bin/sh
# Every check of the model must fail on a corrupted table, a missing table or a broken case list
set -u
report=$1
selftest=$2
work=$3/bad_tables
status=0

rm -rf "$work"
mkdir -p "$work/corrupt" "$work/rolloff" "$work/missing" "$work/white" "$work/centred" "$work/step" "$work/lower"
for folder in corrupt rolloff missing white centred step lower; do
  cp ../rtl/tables/*.hex "$work/$folder/"
done
sed -i '878s/.*/6401/' "$work/white/bt1886_lf15.hex"

# Range tables that break the contraction rule, phi(0) = 1 and phi(1) = 8 (line 1 is the title)
sed -i '1026s/.*/001/' "$work/centred/phi_default.hex"
sed -i '1027s/.*/008/' "$work/step/phi_default.hex"

# A legal range table with phi(30) one lower, which only the vertical pass reads differently
sed -i '1056s/.*/0aa/' "$work/lower/phi_default.hex"

# A case that states its range table, with the table missing or made for other parameters
printf 'ranged bars 64 16 frames=1 range_a=0.5 range_sigma=1\n' > "$work/ranged_cases.txt"
mkdir -p "$work/stale"
python3 ../tools/tables/gen_tables.py --cases "$work/ranged_cases.txt" --out "$work/stated"
python3 ../tools/tables/gen_tables.py --phi 0.5 0.75 --out "$work/stale/ranged.phi.hex"

# PQ entries 700 to 799 two codes high, still a well-formed table
python3 - ../rtl/tables/pq_encode.hex "$work/corrupt/pq_encode.hex" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().splitlines()
for i in range(701, 801):
    lines[i] = "%05x" % (int(lines[i], 16) + 150)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON

# Roll-off values of entries 150 to 249 (1.17 to 1.95 widths) raised by 150, rises kept
python3 - ../rtl/tables/rolloff.hex "$work/rolloff/rolloff.hex" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().splitlines()
for i in range(151, 251):
    lines[i] = "%05x" % (int(lines[i], 16) + 150)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON
rm "$work/missing/exp2_frac.hex"
printf 'bars bars 512\n' > "$work/broken_cases.txt"

# A corrupted table must be caught by the targets (exit 1), not by the parser
ITM_TABLE_DIR="$work/corrupt" "$report" --cases ../tests/cases/cases.txt --out "$work/report" > "$work/corrupt.log" 2>&1
result=$?
if [ $result -eq 1 ] && grep -q "targets missed" "$work/corrupt.log"; then
  echo "ok   report misses its targets with a corrupted PQ table"
  grep MISSED "$work/corrupt.log"
else
  echo "FAIL report exit $result with a corrupted PQ table"
  status=1
fi

ITM_TABLE_DIR="$work/rolloff" "$report" --cases ../tests/cases/cases.txt --out "$work/report" > "$work/rolloff.log" 2>&1
result=$?
if [ $result -eq 1 ] && grep -q "targets missed" "$work/rolloff.log"; then
  echo "ok   report misses its targets with a corrupted roll-off table"
  grep MISSED "$work/rolloff.log"
else
  echo "FAIL report exit $result with a corrupted roll-off table"
  status=1
fi

if ITM_TABLE_DIR="$work/missing" "$report" --cases ../tests/cases/cases.txt --out "$work/report" > "$work/missing.log" 2>&1; then
  echo "FAIL report passed with a missing table"
  status=1
else
  echo "ok   report fails with a missing table"
fi

if "$report" --cases "$work/broken_cases.txt" --out "$work/report" > "$work/cases.log" 2>&1; then
  echo "FAIL report passed with a broken case list"
  status=1
else
  echo "ok   report fails with a broken case list"
fi

if python3 ../tools/tables/gen_tables.py --check --out "$work/corrupt" > "$work/generator.log" 2>&1; then
  echo "FAIL generator check passed with a corrupted PQ table"
  status=1
else
  echo "ok   generator check fails with a corrupted PQ table"
fi

if python3 numerics_check.py --tables "$work/corrupt" "$work/../trace/r2_fall" > "$work/numerics.log" 2>&1; then
  echo "FAIL numerics check passed against a corrupted PQ table"
  status=1
else
  echo "ok   numerics check fails against a corrupted PQ table"
  sed 's/^/     seen: /' "$work/numerics.log"
fi

if python3 numerics_check.py --tables "$work/rolloff" "$work/../trace/ro_sat_pq600_chroma" > "$work/numerics.log" 2>&1; then
  echo "FAIL numerics check passed against a corrupted roll-off table"
  status=1
else
  echo "ok   numerics check fails against a corrupted roll-off table"
  sed 's/^/     seen: /' "$work/numerics.log"
fi

if python3 ../tools/tables/gen_tables.py --check --out "$work/rolloff" > "$work/generator.log" 2>&1; then
  echo "FAIL generator check passed with a corrupted roll-off table"
  status=1
else
  echo "ok   generator check fails with a corrupted roll-off table"
fi

if ITM_TABLE_DIR="$work/rolloff" "$selftest" > "$work/selftest.log" 2>&1; then
  echo "FAIL self-test passed with a corrupted roll-off table"
  status=1
else
  echo "ok   self-test fails with a corrupted roll-off table"
  sed -n 's/^FAIL /     seen: /p' "$work/selftest.log"
fi

if ITM_TABLE_DIR="$work/white" "$selftest" > "$work/selftest.log" 2>&1; then
  echo "FAIL self-test passed with white one step off"
  status=1
else
  echo "ok   self-test fails with white one step off"
  sed -n 's/^FAIL /     seen: /p' "$work/selftest.log"
fi

for folder in centred step; do
  if ITM_TABLE_DIR="$work/$folder" "$report" --cases ../tests/cases/cases.txt --out "$work/report" > "$work/$folder.log" 2>&1; then
    echo "FAIL report passed with the $folder range table"
    status=1
  elif grep -q "breaks a range table rule" "$work/$folder.log"; then
    echo "ok   report refuses the $folder range table"
  else
    echo "FAIL report failed with the $folder range table for another reason"
    status=1
  fi

  if ITM_TABLE_DIR="$work/$folder" "$selftest" > "$work/selftest.log" 2>&1; then
    echo "FAIL self-test passed with the $folder range table"
    status=1
  else
    echo "ok   self-test fails with the $folder range table"
    sed -n 's/^FAIL /     seen: /p' "$work/selftest.log"
  fi

  if python3 ../tools/tables/gen_tables.py --check --out "$work/$folder" > "$work/generator.log" 2>&1; then
    echo "FAIL generator check passed with the $folder range table"
    status=1
  else
    echo "ok   generator check fails with the $folder range table"
  fi

  if python3 numerics_check.py --tables "$work/$folder" "$work/../trace/r2_fall" > "$work/numerics.log" 2>&1; then
    echo "FAIL numerics check passed against the $folder range table"
    status=1
  else
    echo "ok   numerics check fails against the $folder range table"
    sed 's/^/     seen: /' "$work/numerics.log"
  fi
done

if python3 numerics_check.py --tables "$work/lower" "$work/../trace/skin_contrast" > "$work/numerics.log" 2>&1; then
  echo "FAIL numerics check passed against a range table with phi(30) one lower"
  status=1
else
  echo "ok   numerics check fails against a range table with phi(30) one lower"
  sed 's/^/     seen: /' "$work/numerics.log"
fi

if "$report" --cases "$work/ranged_cases.txt" --out "$work/report" --case-tables "$work/stated" > "$work/ranged.log" 2>&1; then
  echo "ok   report runs a case with its stated range table"
else
  echo "FAIL report failed on a case with its stated range table"
  status=1
fi

if "$report" --cases "$work/ranged_cases.txt" --out "$work/report" > "$work/ranged.log" 2>&1; then
  echo "FAIL report passed without the stated range table"
  status=1
else
  echo "ok   report fails without the stated range table"
fi

if "$report" --cases "$work/ranged_cases.txt" --out "$work/report" --case-tables "$work/stale" > "$work/ranged.log" 2>&1; then
  echo "FAIL report passed with a range table made for other parameters"
  status=1
else
  echo "ok   report fails with a range table made for other parameters"
  sed 's/^/     seen: /' "$work/ranged.log"
fi

exit $status
