#!/usr/bin/env bash
# Vt share check on planted faults
set -euo pipefail

db=$(realpath "${1:?usage: DB OUTDIR}")
out=$(realpath -m "${2:?usage: DB OUTDIR}")
cd "$(dirname "$0")/../.."
export BUILD_DIR=build/civet_xpb KIT_DIR=build/kit FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} THREADS=${THREADS:-4} TMPDIR=/tmp
mkdir -p "$out"

# Run the check on one database, keeping its exit code in status
vt_share() {
  status=0
  CHECK_DB=$2 openroad -no_init -exit scripts/vt_share.tcl > "$out/$1.log" 2>&1 || status=$?
  grep -E '^(PASS|FAIL) ' "$out/$1.log" | sed "s/^/case: $1: /" || true
  echo "case: $1: vt_share exit $status"
}

# Report the unmodified database
vt_share original "$db"

# Plant each fault in a copy and expect the check to name it
missed=()
for fault in slvt_share pin_sides; do
  CASE_DB_IN=$db CASE_DB_OUT=$out/$fault.odb CASE_FAULT=$fault \
    openroad -no_init -exit tests/cases/vt_share_bad.tcl > "$out/${fault}_plant.log" 2>&1 \
    || { echo "case: planting $fault failed, see $out/${fault}_plant.log"; exit 1; }
  grep '^case:' "$out/${fault}_plant.log" || true
  vt_share "$fault" "$out/$fault.odb"
  if [ "$status" -eq 0 ] || ! grep -q "^FAIL $fault:" "$out/$fault.log"; then
    missed+=("$fault")
  fi
done

if [ ${#missed[@]} -gt 0 ]; then
  echo "case: vt_share missed the planted ${missed[*]}"
  exit 1
fi
echo "case: vt_share failed as it must on slvt_share and pin_sides"
