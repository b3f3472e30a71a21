#!/bin/bash
# Place, route and pack one seed
set -euo pipefail

json=$1
lpf=$2
out=$3
seed=$4
shift 4

mkdir -p "$out"

# place and route
# Every I/O is constrained and every clock must meet its target, so neither
# --lpf-allow-unconstrained nor --timing-allow-fail is given.
# A clock that misses its target fails the run, but nextpnr has written its
# outputs by then, so the bitstream and the picture are still made for the
# run record.
# The bank RAMs always go to their planned sites. FLOORPLAN names the
# pre-place script of the copy regions; empty runs without one.
floorplan=${FLOORPLAN-flow/floorplan.py}
pre_place=(--pre-place flow/bank_plan.py)
if [ -n "$floorplan" ]; then
  pre_place+=(--pre-place "$floorplan")
fi

status=0
nextpnr-ecp5 "$@" \
  --json "$json" \
  --lpf "$lpf" \
  "${pre_place[@]}" \
  --seed "$seed" \
  --report "$out/report.json" \
  --textcfg "$out/eltanin.config" \
  --write "$out/routed.json" \
  --log "$out/nextpnr.log" \
  --quiet || status=$?
test -s "$out/routed.json" || { echo "pnr: nextpnr wrote no routed design (status $status)"; exit 1; }

# write the bitstream
ecppack --compress --input "$out/eltanin.config" --bit "$out/eltanin.bit"

# draw the placement
/usr/bin/python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png"

exit $status
