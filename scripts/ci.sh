#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh    checks run on every landing
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
flow_cores="${CI_FLOW_CORES:-6}"
side_cores="${CI_SIDE_CORES:-3}"
signoff_cores="${CI_SIGNOFF_CORES:-4}"
checks="${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}"

# Global placement runs without its timing-driven and routability-driven
# passes here, which take most of an hour at this size; the full flow keeps them.
CI_FLOW_SETTINGS="${CI_FLOW_SETTINGS:-GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0}"
mkdir -p build/ci
passed=0
failed=0
failures=""

record() {
  local name="$1"
  local status="$2"
  local seconds="$3"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: pass $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: FAIL $name ($seconds s)"
  fi
}

# Function checks on the RTL, beside the flow
start=$SECONDS
signoff run signoff/salina_sar.toml -j "$signoff_cores" --only "$checks" \
  --out build/signoff/ci-function > build/ci/signoff-function.log 2>&1 &
function_pid=$!

# sar_ingress through global placement beside the main partition
ingress_start=$SECONDS
make gplace DESIGN=sar_ingress NUM_CORES="$side_cores" $CI_FLOW_SETTINGS > build/ci/flow-side.log 2>&1 &
side_pid=$!

# Four-state reset check in Icarus
begin=$SECONDS
make xcheck > build/ci/xcheck.log 2>&1
status=$?
tail -5 build/ci/xcheck.log
record xcheck "$status" $((SECONDS - begin))

# sar_egress through global placement, with its own checks
begin=$SECONDS
make ci-flow DESIGN=sar_egress NUM_CORES="$flow_cores" $CI_FLOW_SETTINGS > build/ci/flow.log 2>&1
status=$?
tail -40 build/ci/flow.log
record flow-place-sar_egress "$status" $((SECONDS - begin))

wait "$side_pid"
status=$?
tail -20 build/ci/flow-side.log
record flow-place-sar_ingress "$status" $((SECONDS - ingress_start))

# The top through global placement on the partitions' globally placed views,
# whose scan outputs are stitched
begin=$SECONDS
make gplace DESIGN=salina_sar PARTITION_STAGE=3_3_place_gp NUM_CORES="$flow_cores" $CI_FLOW_SETTINGS \
  > build/ci/flow-top.log 2>&1
status=$?
tail -20 build/ci/flow-top.log
record flow-place-salina_sar "$status" $((SECONDS - begin))

# Constraints and taps of every level, beside the floorplan and scan
# targets of every level
results() {
  echo "build/$1/results/asap7/$1/base/$2"
}
begin=$SECONDS
signoff run signoff/sar_egress.toml -j 2 --early "$(results sar_egress 3_3_place_gp.odb)" \
  --out build/signoff/ci-early-sar_egress > build/ci/early-sar_egress.log 2>&1 &
early_egress=$!
signoff run signoff/sar_ingress.toml -j 2 --early "$(results sar_ingress 3_3_place_gp.odb)" \
  --out build/signoff/ci-early-sar_ingress > build/ci/early-sar_ingress.log 2>&1 &
early_ingress=$!
signoff run signoff/salina_sar.toml -j 2 -D views=3_3_place_gp --early "$(results salina_sar 3_3_place_gp.odb)" \
  --out build/signoff/ci-early-salina_sar > build/ci/early-salina_sar.log 2>&1 &
early_top=$!

for level in sar_egress sar_ingress salina_sar; do
  check_begin=$SECONDS
  odb="$(results $level 3_3_place_gp.odb)"
  make check-floorplan DESIGN=$level CHECK_ODB="$(pwd)/$odb" PARTITION_STAGE=3_3_place_gp NUM_CORES=2 \
    > build/ci/check-floorplan-$level.log 2>&1
  status=$?
  tail -30 build/ci/check-floorplan-$level.log
  record check-floorplan-$level "$status" $((SECONDS - check_begin))
done

for level in sar_egress sar_ingress salina_sar; do
  case $level in
    sar_egress)  pid=$early_egress ;;
    sar_ingress) pid=$early_ingress ;;
    salina_sar)  pid=$early_top ;;
  esac
  wait "$pid"
  status=$?
  cat build/ci/early-$level.log
  record signoff-early-$level "$status" $((SECONDS - begin))
done

wait "$function_pid"
status=$?
cat build/ci/signoff-function.log
record signoff-function "$status" $((SECONDS - start))

echo "ci: failed:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
