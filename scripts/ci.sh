#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Landing checks: bench, coverage, placement, equivalence, floorplan
# ============================================================================
set -u

config=signoff/ptr_analyzer.toml
step_logs=build/ci
source scripts/steps.sh

# A damaged copy of the placed design (a macro turned, a scan pin moved off
# its edge, one scan input cut from its chain) must fail the floorplan check
floorplan_rejects_damage() {
  local placed=build/layout/detail_place.def
  local damaged=build/ci/damaged.def
  sed -e '/u_tu12\.g_bank\\\[1\\\]\.u_bank\.u_macro fakeram7_2048x39/s/ N ;/ S ;/' \
      -e '/^    - scan_out\[0\] /,/;/s/FIXED ( [0-9]* \([0-9]*\) )/FIXED ( 100000 \1 )/' \
      -e '0,/ ( [^ ]* SI )/s/ ( [^ ]* SI )//' \
      "$placed" > "$damaged"
  if make --no-print-directory check-floorplan PLACED_DEF="$damaged" \
      FLOORPLAN_REPORT=build/ci/damaged.rpt > /dev/null; then
    echo "the damaged layout passed"
    return 1
  fi
  grep -q "FAIL macro_legal/u_tu12" build/ci/damaged.rpt &&
    grep -q "FAIL chains_cover_flops" build/ci/damaged.rpt
}

# A limit one cycle below the measured latency must fail the latency check
# on the figure, not on a missing one
latency_rejects_low_limit() {
  if make --no-print-directory latency LATENCY_LIMIT=9; then
    echo "the latency check passed under a limit of 9 cycles"
    return 1
  fi
  grep -q "^FAIL pointer_event_latency: .* limit 9$" build/latency/latency.log
}

# Skipping the core reset must leave control outputs unknown
xcheck_rejects_no_reset() {
  if make --no-print-directory xcheck XCHECK_ARGS=+skip_core_reset; then
    echo "the four-state check passed without a core reset"
    return 1
  fi
  grep -q "^FAIL control_outputs_known" build/xcheck/xcheck.log
}

step bench         signoff run "$config" --only lock,design,bench,coverage -j 8 --out build/signoff/ci_bench
step place         make --no-print-directory dplace check
step equiv         make --no-print-directory equiv
step early         signoff run "$config" --early build/layout/detail_place.def -j 8 --out build/signoff/ci_early
step floorplan     make --no-print-directory check-floorplan
step floorplan_bad floorplan_rejects_damage
step latency       make --no-print-directory latency
step latency_bad   latency_rejects_low_limit
step xcheck        make --no-print-directory xcheck
step scan          make --no-print-directory scan
step scan_bad      make --no-print-directory scan-broken
step scan_gate_bad make --no-print-directory scan-gate-broken
step xcheck_bad    xcheck_rejects_no_reset

echo "$open open, as listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
