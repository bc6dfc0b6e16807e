#!/usr/bin/env bash
# Planted faults for the register copy bench
# Each fault goes into its own copy of the ingress, and the bench must report mismatches on every
# copy. A build failure or a coverage failure does not count as catching a fault.
set -uo pipefail
cd "$(dirname "$0")/../.."
build=build/selftest/copy_equivalence
mkdir -p "$build"
status=0

# Plant one fault, run the bench on it and check its verdict
check_fault() {
  local name=$1 description=$2 edit=$3
  mkdir -p "$build/$name"
  sed "$edit" rtl/xpb_ingress.sv > "$build/$name/xpb_ingress.sv"
  if cmp -s rtl/xpb_ingress.sv "$build/$name/xpb_ingress.sv"; then
    echo "copy_equivalence_bad: $name could not be planted"
    status=1
    return
  fi
  echo "copy_equivalence_bad: $name, $description"
  bash scripts/copy_equivalence.sh rtl/xpb_read_engine.sv "$build/$name/xpb_ingress.sv" "$build/$name/run" \
    > "$build/$name/bench.log" 2>&1
  local verdict
  verdict=$(grep -E "^COPY_EQUIVALENCE (PASS|FAIL)" "$build/$name/bench.log" | tail -1)
  echo "    $verdict"
  if [[ "$verdict" =~ ^COPY_EQUIVALENCE\ FAIL\ [0-9]+\ mismatches$ ]]; then
    echo "copy_equivalence_bad: $name failed on mismatches as it must"
  else
    echo "copy_equivalence_bad: $name was not caught"
    status=1
  fi
}

# Reset pin_valid_copy to one, a fault in the copy alone that the locked testbench passes,
# because it shows only when a cell starts in the last cycle of a reset
check_fault copy_reset "pin_valid_copy reset to one" \
  "s/      pin_valid_copy <= 1'b0;/      pin_valid_copy <= 1'b1;/"

# Never report a dropped cell to admission
check_fault drop_path "drop_valid never raised" \
  "s/      drop_valid <= drop_failed;/      drop_valid <= 1'b0;/"

# Report a drop for a failed queue whose sender had no credit
check_fault drop_credit "drop reported without a credit" \
  "s/assign drop_failed = start \&\& !config_cell \&\& credit_available\[arrival_queue\] \&\& /assign drop_failed = start \&\& !config_cell \&\& /"

if [ $status -ne 0 ]; then
  echo "copy_equivalence_bad: a planted fault passed or could not be planted"
  exit 1
fi
echo "copy_equivalence_bad: every planted fault failed as it must"
