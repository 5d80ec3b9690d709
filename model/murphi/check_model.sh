#!/bin/sh
# -----------------------------------------------------------------------------
# check_model.sh : generate, compile and run one model variant
# -----------------------------------------------------------------------------
# usage: check_model.sh NAME SOURCE_DIR BUILD_DIR
# Writes BUILD_DIR/NAME.result holding PASS or FAIL with the reason, run time
# and state count. Exits 0 once the result is written.

name=$1
source_dir=$2
build_dir=$3
time_limit=${MODEL_TIME:-300}
threads=${MODEL_THREADS:-2}

result=$build_dir/$name.result
log=$build_dir/$name.log
mkdir -p "$build_dir"
rm -f "$result"

finish() {
    echo "$1 $name $2" > "$result"
    echo "$1 $name $2"
    exit 0
}

# Tools
command -v rumur > /dev/null || finish FAIL "rumur not found"
command -v "${CC:-cc}" > /dev/null || finish FAIL "C compiler not found"

# Variant source and expected outcome; a faulty variant runs on one thread,
# so the search order, and with it the first check to fail, is repeatable
expected=$(python3 "$source_dir/variants.py" expect "$name") || finish FAIL "unknown variant"
[ "$expected" = "No error found" ] || threads=1
python3 "$source_dir/variants.py" write "$name" "$source_dir" "$build_dir/$name.m" ||
    finish FAIL "variant text not found"

# Verifier
rumur --threads "$threads" --deadlock-detection off \
      --output "$build_dir/$name.c" "$build_dir/$name.m" > "$build_dir/$name.rumur.log" 2>&1 ||
    finish FAIL "rumur could not generate the verifier"
"${CC:-cc}" -std=c11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread \
      > "$build_dir/$name.cc.log" 2>&1 ||
    finish FAIL "verifier did not compile"

# Run
start=$(date +%s)
timeout "$time_limit" "$build_dir/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' "$log" | tail -n 1)
summary="${seconds}s ${states:-?} states"

[ "$status" -eq 124 ] && finish FAIL "time-out after ${time_limit}s"
if [ "$expected" = "No error found" ]; then
    [ "$status" -eq 0 ] && grep -q "No error found" "$log" && finish PASS "$summary"
    finish FAIL "error found (exit $status, see $log) $summary"
fi
[ "$status" -eq 0 ] && finish FAIL "known fault not found $summary"
{ grep -A 3 "error trace for the error" "$log"; grep "liveness property .* violated" "$log"; } |
    grep -q -i "$expected" ||
    finish FAIL "failed for another reason than '$expected' (see $log)"
finish PASS "fault found: $expected, $summary"
