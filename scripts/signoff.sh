#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Full build to GDS, sign-off run and own checks
# ============================================================================
set -u

# The hand-off stage comes from make, which exports HANDOFF_STAGE.
config=signoff/ptr_analyzer.toml
stage=${HANDOFF_STAGE:-final}
layout_targets="final gds views"
step_logs=build/signoff_steps
source scripts/steps.sh

# ============================================================================
# Failing cases of the own checks
# ============================================================================

# A skew limit of 1 ps must fail the clock check
clock_rejects_low_limit() {
  if make --no-print-directory clock_check MAX_SKEW_PS=1; then
    echo "the clock check passed under a skew limit of 1 ps"
    return 1
  fi
}

# A spread limit of 1 ps must fail the Gray bus check on its spread
gray_rejects_low_limit() {
  local output
  output=$(make --no-print-directory gray MAX_GRAY_PS=1 2>&1)
  local status=$?
  echo "$output"
  if [ "$status" -eq 0 ]; then
    echo "the Gray bus check passed under a spread limit of 1 ps"
    return 1
  fi
  if ! grep -q "spread over 1.0 ps" <<< "$output"; then
    echo "the Gray bus check failed without judging the spread"
    return 1
  fi
}

# An SLVT limit of 1% must fail the cell check
cells_reject_low_limit() {
  if make --no-print-directory cell_check MAX_SLVT_PCT=1; then
    echo "the cell check passed under an SLVT limit of 1%"
    return 1
  fi
}

# A minimum occupancy of 2 words must fail the elastic buffer check
elastic_rejects_high_minimum() {
  if make --no-print-directory elastic ELASTIC_MIN=2; then
    echo "the elastic buffer check passed under a minimum of 2 words"
    return 1
  fi
}

# ============================================================================
# Build, sign-off and own checks
# ============================================================================

step layout        make --no-print-directory $layout_targets
step signoff       signoff run "$config" -j "${SIGNOFF_JOBS:-8}" ${SIGNOFF_ARGS:-}
step clock         make --no-print-directory clock_check
step clock_bad     clock_rejects_low_limit
step gray          make --no-print-directory gray
step gray_bad      gray_rejects_low_limit
step cells         make --no-print-directory cell_check
step cells_bad     cells_reject_low_limit
step floorplan     make --no-print-directory check-floorplan
step scan          make --no-print-directory scan SCAN_STAGE="$stage"
step scan_bad      make --no-print-directory scan-broken SCAN_STAGE="$stage"
step scan_gate_bad make --no-print-directory scan-gate-broken
step latency       make --no-print-directory latency
step xcheck        make --no-print-directory xcheck
step elastic       make --no-print-directory elastic
step elastic_bad   elastic_rejects_high_minimum
step release_equiv make --no-print-directory equiv-release
step release_units make --no-print-directory equiv-release-units
step units_bad     make --no-print-directory equiv-release-units-broken
step wiring_bad    make --no-print-directory release-wiring-broken
step views_check   make --no-print-directory views-check
step views_bad     make --no-print-directory views-check-broken
step shift_power   make --no-print-directory shift_power

echo "$open open, as listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
