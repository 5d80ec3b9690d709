#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci_checks.sh : the checks of every landing, with a closing count
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
OUT=build/signoff
passed=0
failed=0
failures=()

# Each step runs to its end even after an earlier one failed
step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAILED"
  fi
}

# A sign-off run passes only with its own verdict line; PARTIAL is the verdict of --only
signoff_step() {
  local level="$1"
  local checks="$2"
  local log="$OUT/ci-$level.log"
  mkdir -p "$OUT"
  signoff run "signoff/$level.toml" --only "$checks" --out "$OUT/ci-$level" -j "$THREADS" 2>&1 | tee "$log"
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PARTIAL|PASS|OPEN)'
}

early_step() {
  local level="$1"
  local database="$2"
  local log="$OUT/early-$level.log"
  mkdir -p "$OUT"
  signoff run "signoff/$level.toml" --early "$database" --out "$OUT/early-$level" -j "$THREADS" 2>&1 | tee "$log"
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PARTIAL|PASS|OPEN)'
}

# -----------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants. Coverage runs at every
# landing from RTL freeze on.
# -----------------------------------------------------------------------------

CHECKS="${CI_CHECKS:-lock,design,bench,coverage,mutants}"
step "signoff sf_bank $CHECKS"  signoff_step sf_bank  "$CHECKS"
step "signoff sf_slice $CHECKS" signoff_step sf_slice "$CHECKS"

# -----------------------------------------------------------------------------
# Flow through global placement of the partition, then equivalence
# -----------------------------------------------------------------------------

step "place sf_bank"          make place-sf_bank THREADS="$THREADS"
step "equivalence sf_bank"    make equivalence-sf_bank BANK_EQUIV_NETLIST=build/sf_bank/place.v THREADS="$THREADS"
step "floorplan targets"      make check-floorplan
step "floorplan check fails on a bad input" make check-floorplan-fails
step "DRC window classification fails on a bad input" make check-drc-windows-fails
step "reset-domain crossings" make check-reset-crossings
step "reset-domain crossing check fails on a bad input" make check-reset-crossings-fails
step "early sf_bank"          early_step sf_bank build/sf_bank/place.def
step "synthesis sf_slice"     make synth-sf_slice THREADS="$THREADS"
step "early sf_slice"         early_step sf_slice build/sf_slice/synth.v

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
