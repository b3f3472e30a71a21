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
# The bank RAMs go to their planned sites and every triplicated copy to its
# own region. flow/floorplan.py writes the regions for the placement check,
# and before routing it moves back the cells that placement left outside.
rm -f "$out/regions.json"
status=0
FLOORPLAN_REGIONS="$out/regions.json" nextpnr-ecp5 "$@" \
  --json "$json" \
  --lpf "$lpf" \
  --pre-place flow/bank_plan.py \
  --pre-place flow/floorplan.py \
  --pre-route flow/floorplan.py \
  --seed "$seed" \
  --report "$out/report.json" \
  --textcfg "$out/eltanin.config" \
  --write "$out/routed.json" \
  --log "$out/nextpnr.log" \
  --quiet || status=$?
test -s "$out/routed.json" || { echo "pnr: nextpnr wrote no routed design (status $status)"; exit 1; }

# write the bitstream
ecppack --compress --input "$out/eltanin.config" --bit "$out/eltanin.bit"

# draw the placement and check that every copy sits in its own region
/usr/bin/python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png" \
  --regions "$out/regions.json" || status=1

exit $status
