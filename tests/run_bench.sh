#!/usr/bin/env bash
# Civet-XPB bench runs

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-/var/cache/civet_xpb_build/tb}
# The list matches design.json, whose bench takes twelve runs at most, so some runs carry several tests
runs=(
  "+test=workload"
  "+test=hotspot"
  "+test=reserve,raise_debt,raise_failed"
  "+test=config"
  "+test=ecc,failed_credit,failed_space"
  "+test=protocol"
  "+test=links"
  "+test=queue"
  "+test=reset"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
)

# Collect the sources, packages first
cd "$root"
sources=(rtl/*_pkg.sv)
for file in rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done
# The RTL's kit cells come from tb/models: the kit's own models are built on UDPs, which
# Verilator evaluates at once, so a flip-flop chain would shift two stages in one edge.
sources+=(tb/models/*.sv tb/models/*.v model/xpb_model.sv tb/civet_xpb_tb.sv)

# Build the bench
mkdir -p "$build"
echo "building in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module civet_xpb_tb --Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build failed"
  exit 1
fi

# Run every entry from the project root
failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  timeout 120 "$build/obj/Vcivet_xpb_tb" $run +period_ns=1 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  [ -z "$verdict" ] && verdict="no verdict (exit $code)"
  errors=$(grep -c "^ERROR" "$log")
  printf "%-24s %-12s %4d errors %6.1f s\n" "$name" "$verdict" "$errors" "$seconds"
  grep "^FIGURE" "$log" | sed 's/^/    /'
  [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
done
printf "%d runs in %.1f s\n" "${#runs[@]}" "$total"
echo "$failed of ${#runs[@]} runs failed"
[ "$failed" -eq 0 ]
