#!/usr/bin/env bash
# Planted faults for the admission equivalence bench
# Each fault goes into its own copy of the unit, and the bench must report mismatches on every
# copy. A build failure or a coverage failure does not count as catching a fault.
set -uo pipefail
cd "$(dirname "$0")/../.."
build=build/selftest/admission_equivalence
mkdir -p "$build"
status=0

# Plant one fault, run the bench on it and check its verdict
check_fault() {
  local name=$1 description=$2 edit=$3
  mkdir -p "$build/$name"
  sed "$edit" rtl/xpb_admission.sv > "$build/$name/xpb_admission.sv"
  if cmp -s rtl/xpb_admission.sv "$build/$name/xpb_admission.sv"; then
    echo "admission_equivalence_bad: $name could not be planted"
    status=1
    return
  fi
  echo "admission_equivalence_bad: $name, $description"
  bash scripts/admission_equivalence.sh "$build/$name/xpb_admission.sv" "$build/$name/run" > "$build/$name/bench.log" 2>&1
  local verdict
  verdict=$(grep -E "^ADMISSION_EQUIVALENCE (PASS|FAIL)" "$build/$name/bench.log" | tail -1)
  echo "    $verdict"
  if [[ "$verdict" =~ ^ADMISSION_EQUIVALENCE\ FAIL\ [0-9]+\ mismatches$ ]]; then
    echo "admission_equivalence_bad: $name failed on mismatches as it must"
  else
    echo "admission_equivalence_bad: $name was not caught"
    status=1
  fi
}

# Invert queue 22's arrival in the gather that back-to-back writes read, the mutant that the
# locked testbench leaves alive
check_fault gather "queue 22's arrival inverted in the back-to-back gather" \
  's/write_arrive |= write_select\[q\] && arrive_ok\[q\];/write_arrive |= write_select[q] \&\& (q == 22 ? !arrive_ok[q] : arrive_ok[q]);/'

# Leave A(q) and the space alone at a drop, so that only C(q) falls
check_fault drop_path "a drop no longer lowers A(q)" \
  "s/drop_ok\[q\] = drop_hit\[q\] && sent\[q\] != '0;/drop_ok[q] = 1'b0;/"

# Keep A(q) right at a drop but never give the freed space back
check_fault drop_gain "the space gain of a drop left out" \
  "s/ + (COUNT_WIDTH+1)'(drop_gain)//"

# Take every raise that fits the budget, as before the space check
check_fault raise_check "the raise check skipped" \
  's/ && write_covered;/;/'

if [ $status -ne 0 ]; then
  echo "admission_equivalence_bad: a planted fault passed or could not be planted"
  exit 1
fi
echo "admission_equivalence_bad: every planted fault failed as it must"
