#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

level=${1:-}
if [[ "$level" != channel_slice && "$level" != sonar_rx ]]; then
  echo "usage: scripts/scan_shift.sh channel_slice|sonar_rx"
  exit 2
fi
stage=${STAGE:-3_place}
# The top may be read from a later stage than the slice, such as its patched layout
top_stage=${TOP_STAGE:-$stage}
case_file=${CASE:-}
work=build/own/scan_shift/$level${case_file:+_$(basename "$case_file" .tcl)}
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
  echo "scan: no cell models under PDK_ROOT (${PDK_ROOT:-unset})"
  exit 2
fi
for database in build/channel_slice/$stage.odb build/$level/$([[ $level == sonar_rx ]] && echo $top_stage || echo $stage).odb; do
  if [[ ! -f "$database" ]]; then
    echo "scan: $database is missing, build it first (make place-$level)"
    exit 2
  fi
done
if [[ -n "$case_file" && ! -f "$case_file" ]]; then
  echo "scan: case $case_file not found"
  exit 2
fi
rm -rf "$work"
mkdir -p "$work"
echo "scan: $level from $stage (the top from $top_stage) in $work${case_file:+, with $case_file}"
start=$(date +%s)

# Write a netlist and trace its chains
write_netlist() {
  local netlist_level=$1
  local netlist_case=$2
  mkdir -p "$work/$netlist_level"
  echo "scan: writing the $netlist_level netlist"
  if ! LEVEL=$netlist_level DATABASE=build/$netlist_level/$([[ $netlist_level == sonar_rx ]] && echo $top_stage || echo $stage).odb OUTPUT=$work/$netlist_level \
      SLICE_CHAINS=$work/channel_slice/chains.txt CASE=$netlist_case \
      $PNR "$work/$netlist_level/netlist.log" scripts/stitched_netlist.tcl > /dev/null 2>&1 ||
      [[ ! -s "$work/$netlist_level/$netlist_level.v" ]]; then
    tail -5 "$work/$netlist_level/netlist.log" 2>/dev/null || true
    echo "scan: the $netlist_level netlist could not be written"
    exit 2
  fi
  grep -E '^(netlist|case): ' "$work/$netlist_level/netlist.log"
}

# Write the slice first, since the top's chains 0 to 15 pass through it
if [[ "$level" == sonar_rx ]]; then
  write_netlist channel_slice ""
  if grep -qv -e ' ok$' -e '^flops [0-9]* stray 0$' "$work/channel_slice/chains.txt"; then
    echo "scan: the slice's own chains are broken, see scripts/scan_shift.sh channel_slice"
    exit 1
  fi
fi
write_netlist "$level" "$case_file"

# Judge the traced chains
failed=0
table=$work/$level/chains.txt
if grep -qv -e ' ok$' -e '^flops [0-9]* stray 0$' "$table"; then
  echo "scan: the netlist trace found a broken chain or stray flops"
  failed=1
fi

# Compare the traced lengths with the lengths that the stitching reported
# The top's chains 0 to 15 are the slice's, which the slice's own run compares.
stitch_log=build/$level/3_place.log
if [[ -f "$stitch_log" ]]; then
  differ=$(awk '
    FNR == NR && /^scan: chain [0-9]+ holds [0-9]+ flops/ { stitched[$3] = $5; next }
    FNR != NR && $1 == "chain" && ($2 in stitched) && stitched[$2] != $4 {
      printf "scan: chain %d holds %d flops, the stitching made %d\n", $2, $4, stitched[$2]
    }' "$stitch_log" "$table")
  # A metal-only patch stitches its new flops into one link of one chain, as its own report lists them
  patch_chain=build/$level/reports/patch_chain.txt
  if [[ -n "$differ" && "$top_stage" != "$stage" && -f "$patch_chain" ]]; then
    added=$(grep -c '^new ' "$patch_chain")
    grown=$(awk -v added="$added" '$5 - $NF == added' <<< "$differ" | wc -l)
    if [[ $(wc -l <<< "$differ") -eq 1 && $grown -eq 1 ]]; then
      echo "$differ, with the $added flops that the patch stitched in ($patch_chain)"
      differ=""
    fi
  fi
  if [[ -n "$differ" ]]; then
    echo "$differ"
    failed=1
  else
    echo "scan: every chain as long as the stitching made it ($stitch_log)"
  fi
fi

# List the sources, the chain lengths and the inversions for the simulator
# A chain that the trace found open keeps the length counted to the cut, and the simulation then shows where the pattern is lost.
{
  [[ "$level" == sonar_rx ]] && echo "+define+TOP"
  echo "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$memories/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  [[ "$level" == sonar_rx ]] && echo "$memories/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$work/channel_slice/channel_slice.v"
  [[ "$level" == sonar_rx ]] && echo "$work/sonar_rx/sonar_rx.v"
  echo "tests/scan_shift_tb.sv"
  awk '$1 == "chain" { printf "+length%d=%d\n+invert%d=%d\n", $2, $4, $2, $6 }' "$table"
} > "$work/files.f"

# Shift the patterns through every chain
echo "scan: simulating"
# shellcheck disable=SC2086
if ! $SIM -f "$work/files.f" --top scan_shift_tb --seed 1 $SIM_NETLIST_OPTIONS 2>&1 |
    tee "$work/simulation.log" | { grep --line-buffered -E '^(scan:|SCAN SHIFT)' || true; }; then
  failed=1
fi
if ! grep -q '^SCAN SHIFT \(PASS\|FAIL\)' "$work/simulation.log"; then
  grep -m 5 -E '^(ERROR|FATAL)|[Ee]rror:' "$work/simulation.log" || true
  echo "scan: the simulation gave no verdict, see $work/simulation.log"
  exit 2
fi
if ! grep -q '^SCAN SHIFT PASS' "$work/simulation.log"; then
  failed=1
fi

# Give the verdict
elapsed=$(( $(date +%s) - start ))
if (( failed )); then
  echo "scan: $level FAIL after $elapsed s, see $work"
  exit 1
fi
echo "scan: $level PASS after $elapsed s"
