#!/bin/sh
# The target check must fail on the moved pin, and on nothing else that the
# unchanged tile passes.
cd "$(dirname "$0")/../.." || exit 1
out=build/checks/tile_pin_east
mkdir -p $out
ln -sf ../../htf_tile/floorplan.odb $out/floorplan.odb

OUT=$out openroad -no_init -no_splash -exit tests/cases/tile_pin_east.tcl > $out/move.log 2>&1 || { tail -n 20 $out/move.log; exit 1; }

BLOCK=htf_tile openroad -no_init -no_splash -exit checks/targets.tcl > $out/before.log 2>&1
BLOCK=htf_tile OUT=$out openroad -no_init -no_splash -exit checks/targets.tcl > $out/after.log 2>&1
status=$?
cat $out/after.log

grep '^FAIL' $out/before.log | sed 's/  */ /g' | sort > $out/before.fail
grep '^FAIL' $out/after.log | sed 's/  */ /g' | sort > $out/after.fail
new=$(comm -13 $out/before.fail $out/after.fail)
expected='^FAIL signal pins off the west edge 1 of [0-9]* peak_strobe (limit 0)$'
if [ $status -ne 0 ] && [ "$(echo "$new" | wc -l)" -eq 1 ] && echo "$new" | grep -q "$expected"; then
  echo "tile_pin_east: caught"
  exit 0
fi
echo "tile_pin_east: not caught, new failures: ${new:-none}"
exit 1
