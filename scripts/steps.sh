# ============================================================================
# steps.sh
# Step runner shared by the landing and sign-off scripts
# ============================================================================

# The caller sets step_logs, the folder for each step's log.
passed=0
failed=0
open=0
mkdir -p "$step_logs"

# A step listed in signoff/pending under a key without a colon is a known
# miss: its failure is printed as open, and its passing fails, so the list
# stays true.
listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@" > "$step_logs/$name.log" 2>&1; then
    if listed "$name"; then
      failed=$((failed + 1))
      echo "FAIL $name passes but is still listed in signoff/pending ($((SECONDS - started)) s)"
    else
      passed=$((passed + 1))
      echo "PASS $name ($((SECONDS - started)) s)"
    fi
  elif listed "$name"; then
    open=$((open + 1))
    echo "OPEN $name fails as listed in signoff/pending ($((SECONDS - started)) s)"
    tail -n 20 "$step_logs/$name.log"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - started)) s)"
    tail -n 40 "$step_logs/$name.log"
  fi
  grep -E "^(SIGNOFF|FAIL|FIGURE|PASS|OPEN)|^\s+(FAIL|OPEN)" "$step_logs/$name.log" | head -n 40
}
