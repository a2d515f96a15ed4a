#!/bin/sh
# Out-of-context synthesis and place and route of one lane.
# usage: run_ooc.sh VARIANT DIR NAME, for example run_ooc.sh 1 0 xpn_egress
set -e
cd "$(dirname "$0")/../../../.."
out=build/lane/ooc
mkdir -p $out
sed -e "s/-set VARIANT 0 -set DIR 0/-set VARIANT $1 -set DIR $2/" \
    -e "s/full_std_egress/full_$3/g" tb/unit/lane/ooc/lane_full.ys > $out/full_$3.ys
yosys -q -l $out/full_$3.synth.log $out/full_$3.ys
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json $out/full_$3.json --freq 125 --placer static \
    --report $out/full_$3.report.json --log $out/full_$3.pnr.log
