#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bench_mutant_fails.sh : bench runs on RTL copies holding one mutant each
# -----------------------------------------------------------------------------
set -uo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 FILES.f OUT_DIR PERIOD_NS CASE.sed..." >&2
  exit 2
fi

files="$1"
out="$2"
period="$3"
shift 3
threads="${TB_THREADS:-3}"
failed=0

# Header lines of a case: the bench run that must fail, the error it must
# print (an extended regular expression), and the lines it changes (default 1)
header() {
  sed -n "s/^# $1: *//p" "$2" | head -n 1
}

for case in "$@"; do
  name=$(basename "$case" .sed)
  run=$(header run "$case")
  expect=$(header expect "$case")
  lines=$(header lines "$case")
  lines="${lines:-1}"
  if [ -z "$run" ] || [ -z "$expect" ]; then
    echo "FAIL  $case names no run or no expected error"
    failed=1
    continue
  fi

  dir="$out/$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  sed -i -E -f "$case" "$dir"/rtl/*.sv
  changed=$({ diff -r rtl "$dir/rtl" || true; } | grep -c '^>' || true)
  if [ "$changed" -ne "$lines" ]; then
    echo "FAIL  $case changed $changed lines, expected $lines"
    failed=1
    continue
  fi

  sed "s|^rtl/|$dir/rtl/|" "$files" > "$dir/files.f"
  if ! verilator --binary --timing -j "$threads" --top-module sf_tb -Wno-fatal -Wno-lint -Wno-style \
       --Mdir "$dir/obj" -f "$dir/files.f" -o sf_tb > "$dir/build.log" 2>&1; then
    tail -n 20 "$dir/build.log"
    echo "FAIL  $case did not build"
    failed=1
    continue
  fi

  log="$dir/$run.log"
  "$dir/obj/sf_tb" $(echo "+$run" | sed 's/,/ +/g') +period_ns="$period" > "$log" 2>&1 \
    || echo "exit status $?" >> "$log"
  grep -m 3 -E "$expect" "$log" || true
  if grep -q 'BENCH FAIL' "$log" && grep -qE "$expect" "$log"; then
    echo "PASS  $case fails $run as expected"
  else
    echo "FAIL  $case did not fail $run with the expected error"
    failed=1
  fi
done

exit $failed
