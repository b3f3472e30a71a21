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
nextpnr-ecp5 "$@" \
  --json "$json" \
  --lpf "$lpf" \
  --pre-place flow/floorplan.py \
  --seed "$seed" \
  --report "$out/report.json" \
  --textcfg "$out/eltanin.config" \
  --log "$out/nextpnr.log" \
  --quiet

# write the bitstream
ecppack --compress --input "$out/eltanin.config" --bit "$out/eltanin.bit"
