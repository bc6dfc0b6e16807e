#!/usr/bin/env bash
# Clock report on a planted M2 trunk wire
set -euo pipefail

db=$(realpath "${1:?usage: DB OUTDIR}")
out=$(realpath -m "${2:?usage: DB OUTDIR}")
cd "$(dirname "$0")/../.."
export BUILD_DIR=build/civet_xpb KIT_DIR=build/kit FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} THREADS=${THREADS:-4} TMPDIR=/tmp
mkdir -p "$out"

# Plant the wire in a copy
CASE_DB_IN=$db CASE_DB_OUT=$out/clock_trunk_m2.odb \
  openroad -no_init -exit tests/cases/clock_report_bad.tcl > "$out/plant.log" 2>&1 \
  || { echo "case: planting failed, see $out/plant.log"; exit 1; }
grep '^case:' "$out/plant.log" || true

# Extract the copy
# The check stops without a SPEF, and the build's own SPEF would lack the planted wire.
EXTRACT_DB=$out/clock_trunk_m2.odb EXTRACT_SPEF=$out/clock_trunk_m2.spef \
  openroad -no_init -exit flow/extract.tcl > "$out/extract.log" 2>&1 \
  || { echo "case: extraction failed, see $out/extract.log"; exit 1; }
test -f "$out/clock_trunk_m2.spef" || { echo "case: extraction wrote no SPEF, see $out/extract.log"; exit 1; }
echo "case: wrote $out/clock_trunk_m2.spef"

# Run the check and expect it to fail on the trunk layers
status=0
CHECK_DB=$out/clock_trunk_m2.odb CHECK_SPEF=$out/clock_trunk_m2.spef \
  openroad -no_init -exit scripts/clock_report.tcl > "$out/clock_report.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|clock_report:) ' "$out/clock_report.log" | cut -c1-160 || true
echo "case: clock_report exit $status"
if [ "$status" -eq 0 ] || ! grep -q '^FAIL clock_trunk_layers:' "$out/clock_report.log"; then
  echo "case: clock_report missed the M2 trunk wire"
  exit 1
fi
echo "case: clock_report failed as it must on clock_trunk_layers"
