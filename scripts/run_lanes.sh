#!/usr/bin/env bash
# Testbench at MAC_LANES 1, 2 and 3

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

VERILATOR=${VERILATOR:-verilator}
LANES=${LANES:-"1 2 3"}
JOBS=${JOBS:-4}
PERIOD_NS=${PERIOD_NS:-7.692}
design=${DESIGN:-designs/sonar_rx.json}
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Read the file lists and runs from the design description
mapfile -t rtl_files < <(python3 -c '
import json, sys
print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench_files < <(python3 -c '
import json, sys
print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")

mapfile -t runs < <(python3 -c '
import json, sys
print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

# Build and run each lane count in a folder of its own, all lane counts side by side
# Each writes its report to lanes.out and its failures to failed.txt in its folder; the reports are printed in order.
run_lane() {
  local lanes=$1
  local work=build/lanes/$lanes
  local failed=()
  echo "== MAC_LANES $lanes in $work"
  # Copy the RTL and change only the default of MAC_LANES
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  sed -i -E "s/(parameter int MAC_LANES = )2\b/\1$lanes/" "$work/rtl/channel_slice.sv"
  if ! grep -q "parameter int MAC_LANES = $lanes\b" "$work/rtl/channel_slice.sv"; then
    echo "MAC_LANES default not found in rtl/channel_slice.sv"
    failed+=("$lanes:parameter")
    printf '%s\n' "${failed[@]}" > "$work/failed.txt"
    return
  fi

  sources=()
  for file in "${rtl_files[@]}"; do
    sources+=("$work/${file}")
  done

  # Build, with own models of the kit cells that the RTL places
  # The kit's latch model read back zero here, since its delayed reset is left undriven.
  echo "building"
  "$VERILATOR" --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module sonar_rx_tb -Mdir "$work/obj" -o sim \
    +define+FUNCTIONAL \
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    tb/cell_models.v \
    "${sources[@]}" "${bench_files[@]}" > "$work/build.log" 2>&1 || {
      echo "build failed, see $work/build.log"
      grep -m 5 "%Error" "$work/build.log" || true
      failed+=("$lanes:build")
      printf '%s\n' "${failed[@]}" > "$work/failed.txt"
      return
    }

  # Run every entry
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$work/${name//[=,]/_}.log"
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    "$work/obj/sim" $run "+mac_lanes=$lanes" "+period_ns=$PERIOD_NS" > "$log" 2>&1 || true
    elapsed_ms=$(( ($(date +%s%N) - start) / 1000000 ))
    verdict=$(tail -n 20 "$log" | grep -E "^BENCH (PASS|FAIL)$" | tail -n 1 || true)
    if [[ "$verdict" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
      printf '  %-20s pass  %6d ms\n' "$name" "$elapsed_ms"
    else
      printf '  %-20s FAIL  %6d ms  %s\n' "$name" "$elapsed_ms" "$(grep -m 1 "MISS\|%Error" "$log" || echo "no verdict")"
      failed+=("$lanes:$name")
    fi
  done
  printf '%s\n' "${failed[@]}" > "$work/failed.txt"
}

lane_count=$(wc -w <<< "$LANES")
lane_jobs=$(( JOBS / lane_count > 0 ? JOBS / lane_count : 1 ))
for lanes in $LANES; do
  rm -rf "build/lanes/$lanes"
  mkdir -p "build/lanes/$lanes"
  JOBS=$lane_jobs run_lane "$lanes" > "build/lanes/$lanes/lanes.out" 2>&1 &
done
wait

failed=()
for lanes in $LANES; do
  cat "build/lanes/$lanes/lanes.out"
  if [[ ! -f "build/lanes/$lanes/failed.txt" ]]; then
    failed+=("$lanes:no-report")
    continue
  fi
  while read -r entry; do
    [[ -n "$entry" ]] && failed+=("$entry")
  done < "build/lanes/$lanes/failed.txt"
done

if (( ${#failed[@]} > 0 )); then
  echo "failed: ${failed[*]}"
  exit 1
fi
echo "all runs pass at MAC_LANES $LANES"
