#!/bin/sh
# The scan shift check must fail on the chain through a flop whose scan enable
# is open, while the chains still trace whole.
cd "$(dirname "$0")/../.." || exit 1
out=build/simchecks/cases/tile_scan_enable_open
mkdir -p $out/htf_tile

OUT=$out openroad -no_init -no_splash -exit tests/cases/tile_scan_enable_open.tcl > $out/open.log 2>&1 || { tail -n 20 $out/open.log; exit 1; }

BUILD=$out OUT=$out checks/scan/run.sh htf_tile > $out/run.log
status=$?
cat $out/run.log

traced=$(grep -c '^INFO  chain [01]: ' $out/run.log)
failures=$(grep -c '^FAIL' $out/run.log)
if [ $status -ne 0 ] && [ "$traced" -eq 2 ] && [ "$failures" -eq 1 ] && grep -Eq '^FAIL  chain [01] .* [1-9][0-9]* unknown$' $out/run.log; then
  echo "tile_scan_enable_open: caught"
  exit 0
fi
echo "tile_scan_enable_open: not caught"
exit 1
