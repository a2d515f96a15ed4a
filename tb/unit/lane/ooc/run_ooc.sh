#!/bin/sh
# Out-of-context synthesis and place and route of one lane.
# usage: run_ooc.sh VARIANT DIR NAME [SEED...], for example run_ooc.sh 1 0 xpn_egress 2 3
# Without a seed nextpnr keeps its default. OOC_OUT sets the output folder.
set -e
cd "$(dirname "$0")/../../../.."
out=${OOC_OUT:-build/lane/ooc}
name=$3
mkdir -p $out
sed -e "s/-set VARIANT 0 -set DIR 0/-set VARIANT $1 -set DIR $2/" \
    -e "s/full_std_egress/full_$name/g" -e "s#build/lane/ooc#$out#g" \
    tb/unit/lane/ooc/lane_full.ys > $out/full_$name.ys
yosys -q -l $out/full_$name.synth.log $out/full_$name.ys
shift 3
for seed in ${*:-default}; do
  if [ "$seed" = default ]; then
    option=""
    run=full_$name
  else
    option="--seed $seed"
    run=full_${name}_seed$seed
  fi
  nextpnr-ecp5 --quiet --85k --package CABGA554 --speed 7 --out-of-context \
      --json $out/full_$name.json --freq 125 --placer static $option \
      --report $out/$run.report.json --log $out/$run.pnr.log || echo "nextpnr failed, see $out/$run.pnr.log"
  grep "Max frequency for clock" $out/$run.pnr.log | tail -1
done
