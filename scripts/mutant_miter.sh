#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# mutant_miter.sh : sf_ctrl against a mutant copy, proof or counterexample
# -----------------------------------------------------------------------------
set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: $0 CASE.sed OUT_DIR CLK_EDGES prove|counterexample" >&2
  exit 2
fi

case_file="$1"
out="$2"
clk_edges="$3"
want="$4"
timeout_s="${MITER_TIMEOUT_S:-2400}"

ctrl_files="sf_pkg.sv sf_apb_registers.sv sf_core_registers.sv sf_ctrl.sv sf_event_sync.sv sf_mbist.sv
            sf_reset_sync.sv sf_sync.sv sf_tap.sv sf_tap_link.sv"
ctrl_modules="sf_apb_registers sf_core_registers sf_ctrl sf_event_sync sf_mbist sf_reset_sync sf_sync
              sf_tap sf_tap_link sf_ctrl_clk_in_reset"

# Mutant copy, which must differ in exactly one line
rm -rf "$out"
mkdir -p "$out/golden" "$out/mutant"
for file in $ctrl_files; do
  cp "rtl/$file" "$out/golden/"
  cp "rtl/$file" "$out/mutant/"
done
cp tests/proofs/sf_ctrl_clk_in_reset.sv "$out/golden/"
sed -i -E -f "$case_file" "$out"/mutant/*.sv
changed=$({ diff -r "$out/golden" "$out/mutant" || true; } | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "FAIL  $case_file changed $changed lines, expected 1"
  exit 1
fi

# Module names of the mutant copy get the suffix _mutant; the package stays
cp tests/proofs/sf_ctrl_clk_in_reset.sv "$out/mutant/"
for module in $ctrl_modules; do
  sed -i -E "s/\\b${module}\\b/${module}_mutant/g" "$out"/mutant/*.sv
done
rm "$out/mutant/sf_pkg.sv"
cp tests/proofs/sf_ctrl_mutant_miter.sv "$out/"

# The miter as AIGER, with every clock an input of one global step and the
# assumptions as constraints
sources="golden/sf_pkg.sv $(cd "$out" && ls golden/*.sv mutant/*.sv | grep -v '^golden/sf_pkg.sv$' | tr '\n' ' ')"
cat > "$out/miter.ys" <<EOF
read_slang -G CLK_EDGES=$clk_edges $sources sf_ctrl_mutant_miter.sv --top sf_ctrl_mutant_miter
prep -top sf_ctrl_mutant_miter
setundef -undriven -init -zero
scc -select; simplemap; select -clear
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
setundef -undriven -anyseq
opt -fast
formalff -assume
flatten
setundef -undriven -anyseq
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -no-startoffset miter.aig
EOF
(cd "$out" && yosys -q -l miter_yosys.log miter.ys > /dev/null 2>&1) || { tail -20 "$out/miter_yosys.log"; exit 1; }

# Proof by PDR after merging the registers that both copies share, or the
# shortest counterexample by bounded model checking
if [ "$want" = prove ]; then
  commands="read_aiger miter.aig; print_stats; fold; strash; scorr; dc2; print_stats; pdr -T $timeout_s"
else
  commands="read_aiger miter.aig; print_stats; fold; strash; bmc3 -F 120 -T $timeout_s"
fi
status=0
(cd "$out" && timeout $((timeout_s + 60)) yosys-abc -c "$commands" > abc.log 2>&1) || status=$?
grep -E 'Property|Invariant|asserted|Reached' "$out/abc.log" | tail -4 || true

if [ "$want" = prove ] && [ "$status" -eq 0 ] && grep -q '^Property proved' "$out/abc.log"; then
  echo "PASS  $case_file: sf_ctrl with CLK_EDGES=$clk_edges proved equal to its mutant"
elif [ "$want" = counterexample ] && grep -qE 'Output 0 .*was asserted in frame' "$out/abc.log"; then
  echo "PASS  $case_file: sf_ctrl with CLK_EDGES=$clk_edges told apart from its mutant"
else
  echo "FAIL  $case_file: no $want (exit $status)"
  exit 1
fi
