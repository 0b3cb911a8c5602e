#!/usr/bin/env bash
# Held-route helper checks
# Converts tests/cases/held_wires.def and compares the shapes with those worked out from the DEF rules by hand,
# then shows that the converter stops on its fault case, whose wiring has a mask it does not copy. Then checks the
# guides that the converter keeps for the nets to route, and the comparison of rule markers against the release
# (eco/routing_markers.py), each with a fault case that must stop it.
set -uo pipefail
cd "$(dirname "$0")/.."
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
out=${1:-build/held_wires}
mkdir -p "$out"
status=0

# Convert the case
echo "== hold: tests/cases/held_wires.def"
if ! python3 eco/held_wires.py hold tests/cases/held_wires.def tests/cases/held_wires_routed.txt "$lef" "$out/held.def"; then
  echo "FAIL hold stopped on the good case"
  exit 1
fi

# Compare each expected shape
expected=(
  "+ ROUTED M2 18 ( 146709 6435 9 ) ( 146925 6435 9 )"
  "NEW M3 18 ( 146709 5985 9 ) ( 146709 6435 9 )"
  "NEW M1 0 ( 146925 6435 ) VIA12"
  "+ RECT M2 ( 146709 5976 ) ( 146732 5994 )"
  "+ ROUTED M1 0 ( 147429 6795 ) VIA12"
  "NEW M2 18 ( 147429 6795 9 ) ( 146925 6795 9 )"
  "NEW M2 0 ( 146925 6795 ) VIA23"
  "NEW M3 18 ( 146925 6795 9 ) ( 146925 6435 9 )"
  "NEW M2 18 ( 60222 164112 0 ) ( 60222 163000 9 )"
  "+ ROUTED M4 48 ( 120753 43356 24 ) ( 122508 43356 24 )"
  "NEW M2 18 ( 120663 43821 9 ) ( 120753 43821 9 )"
  "SPECIALNETS 4 ;"
  "NETS 1 ;"
  "- changed ( _100001_ A ) ( _100000_ Y ) + USE SIGNAL"
)
for line in "${expected[@]}"; do
  if ! grep -qxF -- "$line" <(sed 's/^ *//' "$out/held.def"); then
    echo "FAIL missing: $line"
    status=1
  fi
done

# Write the splice of the routed net
echo "== splice: the net to route"
python3 eco/held_wires.py splice tests/cases/held_wires.def tests/cases/held_wires_routed.txt "$lef" "$out/splice.tcl" || status=1
splice='splice_wire {changed} {{_100001_/A} {_100000_/Y}} {{path M3} {point 1000 2000} {point 1000 3000} {path M2} {point 1000 2000} {via VIA23}}'
if ! grep -qxF -- "$splice" "$out/splice.tcl"; then
  echo "FAIL the splice differs: $(tail -1 "$out/splice.tcl")"
  status=1
fi

# Show that the fault case stops the converter
echo "== hold: tests/cases/held_wires_fault.def"
if python3 eco/held_wires.py hold tests/cases/held_wires_fault.def tests/cases/held_wires_routed.txt "$lef" "$out/fault.def"; then
  echo "FAIL hold passed the fault case"
  status=1
fi

# Keep the guides of the nets to route only, and stop on a net to route without a guide
echo "== hold: guides of the nets to route"
if python3 eco/held_wires.py hold tests/cases/held_wires.def tests/cases/held_wires_routed.txt "$lef" "$out/guided.def" \
    --guides tests/cases/held_wires_guides.txt --held-guides "$out/guides.txt"; then
  if [ "$(cat "$out/guides.txt")" != "$(printf 'changed\n(\n570 1710 1140 3420 M2\n570 1710 1140 3420 M3\n)')" ]; then
    echo "FAIL the guides kept differ:"
    cat "$out/guides.txt"
    status=1
  fi
else
  echo "FAIL hold with guides stopped on the good case"
  status=1
fi
if python3 eco/held_wires.py hold tests/cases/held_wires.def tests/cases/held_wires_routed.txt "$lef" "$out/guided.def" \
    --guides tests/cases/held_wires_guides_fault.txt --held-guides "$out/guides_fault.txt"; then
  echo "FAIL hold passed a net to route without a guide"
  status=1
fi

# Compare rule markers with the release's: two new markers name held nets, one only routed nets
echo "== routing markers"
if python3 eco/routing_markers.py tests/cases/routing_markers_eco.rpt tests/cases/routing_markers_release.rpt \
    tests/cases/routing_markers_routed.txt "$out/markers_held.txt" > "$out/markers.log"; then
  cat "$out/markers.log"
  summary="routing_markers.py: 3 markers that the released database does not have, naming 2 nets that were held; 1 name no held net"
  if [ "$(tail -1 "$out/markers.log")" != "$summary" ]; then
    echo "FAIL the marker summary differs"
    status=1
  fi
  if [ "$(cat "$out/markers_held.txt")" != "$(printf '_000102_\ncfg\\[19\\]')" ]; then
    echo "FAIL the held nets named differ: $(tr '\n' ' ' < "$out/markers_held.txt")"
    status=1
  fi
else
  echo "FAIL the marker comparison stopped on the good case"
  status=1
fi
if python3 eco/routing_markers.py tests/cases/routing_markers_fault.rpt tests/cases/routing_markers_release.rpt \
    tests/cases/routing_markers_routed.txt "$out/markers_fault.txt"; then
  echo "FAIL the marker comparison passed a report line it cannot read"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PASS held wires: ${#expected[@]} lines, the splice, the guides, the marker comparison and their fault cases"
fi
exit $status
