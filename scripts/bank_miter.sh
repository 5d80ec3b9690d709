#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bank_miter.sh : sf_bank against a mutant copy under the top's port rules
# -----------------------------------------------------------------------------
set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: $0 CASE.sed|site:KIND:ENTRY OUT_DIR prove|counterexample RULES" >&2
  echo "  RULES: comma list of request, release, message, init, or none" >&2
  exit 2
fi

# A case file makes a miter of two banks. site:KIND:ENTRY checks the mutant's
# site in one bank (tests/proofs/sf_bank_site_check.sv).
case_file="$1"
out="$2"
want="$3"
rules="$4"
timeout_s="${MITER_TIMEOUT_S:-1500}"

bank_files="sf_pkg.sv sf_bank.sv sf_input_queue.sv sf_issue.sv sf_tracker.sv sf_age_order.sv sf_oldest.sv
            sf_clock_gate.sv sf_way_ram.sv sf_bist_collar.sv sf_lookup.sv sf_decide.sv sf_write.sv
            sf_response.sv sf_bank_ports.sv"
bank_modules="sf_bank sf_input_queue sf_issue sf_tracker sf_age_order sf_oldest sf_clock_gate sf_way_ram
              sf_bist_collar sf_lookup sf_decide sf_write sf_response sf_bank_ports"

# Rules as miter parameters
parameters=""
for rule in request release message init; do
  if [[ ",$rules," == *",$rule,"* ]]; then value=1; else value=0; fi
  parameters="$parameters -G ${rule^^}_RULE=$value"
done
for rule in ${rules//,/ }; do
  case "$rule" in
    request|release|message|init|none) ;;
    *) echo "FAIL  unknown rule $rule"; exit 2 ;;
  esac
done

# Copies with one clock, then the mutant planted in one of them
rm -rf "$out"
mkdir -p "$out/golden" "$out/mutant"
for file in $bank_files; do
  cp "rtl/$file" "$out/golden/"
done
sed -i -E -f tests/proofs/sf_bank_formal.sed "$out"/golden/*.sv
cp tests/proofs/sf_bank_formal_cells.sv tests/proofs/sf_bank_top_rules.sv "$out/"

if [[ "$case_file" == site:* ]]; then
  IFS=: read -r _ kind entry <<< "$case_file"
  top=sf_bank_site_check
  # Facts of the original bank are proved with a site, never in the way of
  # a counterexample
  parameters="$parameters -G KIND=$kind -G ENTRY=$entry -G LEMMAS=$([ "$want" = prove ] && echo 1 || echo 0)"
  tie=""
  cp tests/proofs/sf_bank_site_check.sv "$out/"
else
  cp "$out"/golden/*.sv "$out/mutant/"
  sed -i -E -f "$case_file" "$out"/mutant/*.sv
  expected=$(sed -n 's/^# lines: *//p' "$case_file" | head -n 1)
  changed=$({ diff -r "$out/golden" "$out/mutant" || true; } | grep -c '^>' || true)
  if [ "$changed" -ne "${expected:-1}" ]; then
    echo "FAIL  $case_file changed $changed lines, expected ${expected:-1}"
    exit 1
  fi

  # Module names of the mutant copy get the suffix _mutant; the package stays
  for module in $bank_modules; do
    sed -i -E "s/\\b${module}\\b/${module}_mutant/g" "$out"/mutant/*.sv
  done
  rm "$out/mutant/sf_pkg.sv"
  top=sf_bank_mutant_miter
  tie="connect -set u_mutant.read_data u_golden.read_data"
  cp tests/proofs/sf_bank_mutant_miter.sv "$out/"
fi

# The property as AIGER. The design's own assertions are dropped, every flop
# starts at zero, and a mutant copy reads the golden's way SRAM data. An x
# in the RTL is taken as 0, the same in both copies.
sources="golden/sf_pkg.sv $(cd "$out" && find golden mutant -name '*.sv' ! -name sf_pkg.sv | sort | tr '\n' ' ')"
cat > "$out/miter.ys" <<YOSYS
read_slang --unroll-limit=20000 $parameters $sources sf_bank_formal_cells.sv sf_bank_top_rules.sv $top.sv --top $top
hierarchy -top $top
proc
flatten
$tie
setundef -zero
setundef -undriven -anyseq
opt_clean
memory -nomap
memory_map
opt -fast
setundef -zero -init
chformal -live -fair -cover -remove
async2sync
opt -full
techmap
opt -fast
setundef -undriven -anyseq
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset miter.aig
YOSYS
(cd "$out" && yosys -q -l miter_yosys.log miter.ys > /dev/null 2>&1) || { tail -20 "$out/miter_yosys.log"; exit 1; }

# PDR after merging equal registers, or a counterexample by bounded model
# checking. The bank initializes for 256 cycles before its first issue.
commands="read_aiger miter.aig; print_stats; fold; strash; &get -n; &scorr; &put; dc2; print_stats;"
if [ "$want" = prove ]; then
  commands="$commands pdr -T $timeout_s"
else
  commands="$commands bmc3 -F 400 -T $timeout_s"
fi
start=$(date +%s)
status=0
(cd "$out" && timeout $((timeout_s + 600)) yosys-abc -c "$commands" > abc.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'Property|Invariant|asserted|Reached|stats' "$out/abc.log" | tail -5 || true

if [ "$want" = prove ] && [ "$status" -eq 0 ] && grep -q '^Property proved' "$out/abc.log"; then
  echo "PASS  $case_file: sf_bank with rules $rules proved to behave as its mutant ($seconds s)"
elif [ "$want" = counterexample ] && grep -qE 'Output 0 .*was asserted in frame' "$out/abc.log"; then
  echo "PASS  $case_file: sf_bank with rules $rules told apart from its mutant ($seconds s)"
else
  echo "FAIL  $case_file: with rules $rules no $want (exit $status, $seconds s)"
  exit 1
fi
