#!/bin/bash
# Mutants of the counter clear against the bench's ring_clear run.
# usage: tests/clear/mutants.sh WORK MODELS, from the repository root
# MUTANT_DIR holds the mutants and their survivors list (tests/clear/mutants), MUTANTS narrows the set.
set -u
work=$1
models=$(realpath "$2")
root=$(pwd)
jobs=${MUTANT_JOBS:-4}
mutant_dir=${MUTANT_DIR:-tests/clear/mutants}
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
flags="--binary --timing --timescale 1ns/1ps -j 3 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O1"

# one copy of the sources with one mutant in it, built and run; prints the verdict
run_one() {
  local name=$1 dir=$work/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl tb "$dir"/
  if [ "$name" != clean ] && ! patch -s -p1 -d "$dir" < "$mutant_dir/$name.patch"; then
    echo "$name patch-failed"
    return
  fi
  (cd "$dir" && verilator $flags --top-module soe_tb --Mdir obj -o bench "$models" $rtl tb/soe_tb.sv > build.log 2>&1)
  if [ ! -x "$dir/obj/bench" ]; then
    echo "$name build-failed"
    return
  fi
  (cd "$root" && timeout 600 "$dir/obj/bench" +test=ring_clear +period_ns=0.9434 > "$dir/run.log" 2>&1)
  if grep -q "BENCH FAIL" "$dir/run.log" || [ "$(grep -v '^- ' "$dir/run.log" | grep -v '^$' | grep -v '^SIGNOFF' | tail -1)" != "BENCH PASS" ]; then
    echo "$name caught $(grep -m1 'BENCH FAIL' "$dir/run.log" | cut -c1-100)"
  else
    echo "$name survived"
  fi
  rm -rf "$dir/obj"
}
export -f run_one
export work models root rtl flags mutant_dir

mkdir -p "$work"
names="clean ${MUTANTS:-$(ls $mutant_dir/*.patch | xargs -n1 basename | sed 's/\.patch$//')}"
printf '%s\n' $names | xargs -P "$jobs" -I{} bash -c 'run_one {}' | sort > "$work/verdicts.txt"
cat "$work/verdicts.txt"

# the clean copy must pass, every mutant must be caught but the listed survivors, and every
# listed survivor must still survive
status=0
grep -q "^clean survived" "$work/verdicts.txt" || { echo "FAIL the unmutated bench does not pass"; status=1; }
listed=$(awk '{print $1}' "$mutant_dir/survivors")
total=0
caught=0
for name in $(awk '$1 != "clean" {print $1}' "$work/verdicts.txt"); do
  total=$((total + 1))
  verdict=$(awk -v n="$name" '$1 == n {print $2}' "$work/verdicts.txt")
  if [ "$verdict" = caught ]; then
    caught=$((caught + 1))
    if echo "$listed" | grep -qx "$name"; then echo "FAIL $name is listed as a survivor but is caught"; status=1; fi
  elif ! echo "$listed" | grep -qx "$name" || [ "$verdict" != survived ]; then
    echo "FAIL $name $verdict"
    status=1
  fi
done
echo "mutants of the counter clear: $caught of $total caught, survivors listed: $(echo $listed | wc -w)"
exit $status
