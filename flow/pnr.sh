#!/bin/bash
# Place, route and pack one seed
set -euo pipefail

json=$1
lpf=$2
out=$3
seed=$4
shift 4

mkdir -p "$out"

# Every I/O is constrained and every clock must meet its target, so neither
# --lpf-allow-unconstrained nor --timing-allow-fail is given.
# A clock that misses its target fails the run, but nextpnr has written its
# outputs by then, so the bitstream and the picture are still made for the
# run record.
# FLOORPLAN names the pre-place script; empty runs without one
floorplan=${FLOORPLAN-flow/floorplan.py}
pre_place=()
if [ -n "$floorplan" ]; then
  pre_place=(--pre-place "$floorplan")
fi

# place, timing-driven
nextpnr-ecp5 "$@" \
  --json "$json" \
  --lpf "$lpf" \
  "${pre_place[@]}" \
  --seed "$seed" \
  --no-route \
  --write "$out/placed.json" \
  --log "$out/place.log" \
  --quiet || true
test -s "$out/placed.json" || { echo "pnr: nextpnr wrote no placed design"; exit 1; }

# route the placed design without timing weights
# router2 scales an arc's congestion cost by 1 - criticality^2 (at least
# 0.05). While the decode paths are more than twice their period, most merge
# arcs are near-critical, overuse in the merge never resolves and grows after
# 10 to 40 iterations, so routing ignores criticality. The timing report
# after routing still checks every clock against its target.
status=0
nextpnr-ecp5 "$@" \
  --json "$out/placed.json" \
  --lpf "$lpf" \
  --no-pack \
  --no-place \
  --no-tmdriv \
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
