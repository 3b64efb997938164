#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

stage=${STAGE:-3_place}
# The top may be read from a later stage than the slice, such as its patched layout
top_stage=${TOP_STAGE:-$stage}
case_file=${CASE:-}
work=build/own/four_state/sonar_rx${case_file:+_$(basename "$case_file" .tcl)}
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Read the tool commands from the make include unless the environment sets them
# Reading and writing a netlist gains nothing from more than four threads.
export THREADS=4
tool_variable() {
  make --no-print-directory -s -f tools/tools.mk -f - "print-$1" <<< 'print-%: ; @echo $($*)'
}
PNR=${PNR:-$(tool_variable PNR)}
SIM=${SIM:-$(tool_variable SIM)}
SIM_NETLIST_OPTIONS=${SIM_NETLIST_OPTIONS-$(tool_variable SIM_NETLIST_OPTIONS)}

# Check the inputs
if [[ ! -f "$cells/sg13g2_stdcell.v" ]]; then
  echo "state: no cell models under PDK_ROOT (${PDK_ROOT:-unset})"
  exit 2
fi
for database in build/channel_slice/$stage.odb build/sonar_rx/$top_stage.odb; do
  if [[ ! -f "$database" ]]; then
    echo "state: $database is missing, build it first (make place-sonar_rx)"
    exit 2
  fi
done
if [[ -n "$case_file" && ! -f "$case_file" ]]; then
  echo "state: case $case_file not found"
  exit 2
fi
rm -rf "$work"
mkdir -p "$work"
echo "state: sonar_rx with its slices from $stage (the top from $top_stage) in $work${case_file:+, with $case_file}"
start=$(date +%s)

# Write the netlists of both levels
for level in channel_slice sonar_rx; do
  mkdir -p "$work/$level"
  level_case=""
  [[ "$level" == sonar_rx ]] && level_case=$case_file
  echo "state: writing the $level netlist"
  if ! LEVEL=$level DATABASE=build/$level/$([[ $level == sonar_rx ]] && echo $top_stage || echo $stage).odb OUTPUT=$work/$level \
      SLICE_CHAINS=$work/channel_slice/chains.txt CASE=$level_case \
      $PNR "$work/$level/netlist.log" scripts/stitched_netlist.tcl > /dev/null 2>&1 ||
      [[ ! -s "$work/$level/$level.v" ]]; then
    tail -5 "$work/$level/netlist.log" 2>/dev/null || true
    echo "state: the $level netlist could not be written"
    exit 2
  fi
  grep -E '^(netlist: (reading|applying|written)|case: )' "$work/$level/netlist.log"
done

# List the sources for the simulator
cat > "$work/files.f" <<LIST
$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$memories/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$memories/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$work/channel_slice/channel_slice.v
$work/sonar_rx/sonar_rx.v
tests/four_state_tb.sv
LIST

# Reset from power-up and watch the control outputs
echo "state: simulating"
failed=0
# shellcheck disable=SC2086
if ! $SIM -f "$work/files.f" --top four_state_tb --seed 1 $SIM_NETLIST_OPTIONS 2>&1 |
    tee "$work/simulation.log" | { grep --line-buffered -E '^(state:|FOUR STATE)' || true; }; then
  failed=1
fi
if ! grep -q '^FOUR STATE \(PASS\|FAIL\)' "$work/simulation.log"; then
  grep -m 5 -E '^(ERROR|FATAL)|[Ee]rror:' "$work/simulation.log" || true
  echo "state: the simulation gave no verdict, see $work/simulation.log"
  exit 2
fi
if ! grep -q '^FOUR STATE PASS' "$work/simulation.log"; then
  failed=1
fi

# Give the verdict
elapsed=$(( $(date +%s) - start ))
if (( failed )); then
  echo "state: FAIL after $elapsed s, see $work"
  exit 1
fi
echo "state: PASS after $elapsed s"
