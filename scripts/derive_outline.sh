#!/usr/bin/env bash
# Outline from the RTL of a checkout

# Synthesizes both levels and runs their floorplan stages, which derive the outline from the cell area at the
# starting utilizations. The top needs only the slice's size and pins, so the slice's abstract is written from its
# floorplan, and its timing views are copied from another build (VIEWS_FROM), since synthesis and the floorplan read
# them only for timing. Run it in a checkout whose build folder holds no routed slice.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
# Derive the outline from the starting utilizations in place of the fixed one
export OUTLINE=derive

views_from=${VIEWS_FROM:-}
threads=${THREADS:-4}
final=build/channel_slice/final

tool_variable() {
  make --no-print-directory -s -f tools/tools.mk -f - "print-$1" <<< 'print-%: ; @echo $($*)'
}
PNR=$(tool_variable PNR)

if [[ -f $final/channel_slice.def ]]; then
  echo "outline: $final holds a routed slice; run this in a checkout of its own"
  exit 2
fi
if [[ -z "$views_from" || ! -f "$views_from/channel_slice_slow.lib" ]]; then
  echo "outline: set VIEWS_FROM to a folder with channel_slice_{slow,typ,fast}.lib"
  exit 2
fi

# Synthesize and floorplan the slice
echo "outline: slice"
make --no-print-directory THREADS="$threads" floorplan-channel_slice > build/outline_slice.log 2>&1 || {
  tail -20 build/outline_slice.log
  exit 1
}

# Write the slice's abstract from its floorplan and take the timing views
mkdir -p $final
cat > build/outline_abstract.tcl <<'TCL'
source flow/libraries.tcl
read_db $build/2_grid.odb
write_abstract_lef -bloat_occupied_layers build/channel_slice/final/channel_slice.lef
TCL
LEVEL=channel_slice THREADS="$threads" $PNR build/outline_abstract.log build/outline_abstract.tcl > /dev/null
for corner in slow typ fast; do
  cp "$views_from/channel_slice_$corner.lib" $final/
done

# Synthesize and floorplan the top against those views
echo "outline: top"
old=()
for view in $final/channel_slice.lef $final/channel_slice_{slow,typ,fast}.lib; do
  old+=(-o "$view")
done
make --no-print-directory THREADS="$threads" "${old[@]}" floorplan-sonar_rx > build/outline_top.log 2>&1 || {
  tail -20 build/outline_top.log
  exit 1
}

# Report both levels
for level in channel_slice sonar_rx; do
  grep -E '^floorplan: ([0-9]+ cells|core|logic channel|the west pins)' build/$level/1_floorplan.log | sed "s/^floorplan:/$level:/"
done
