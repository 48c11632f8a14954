#!/bin/sh
# The flat timing check must fail once u_tile_2's clock pin is left open, on
# failures that the unchanged top does not have.
cd "$(dirname "$0")/../.." || exit 1
out=build/flat/cases/tile_clock_open
rm -rf $out
mkdir -p $out

stage=${FLAT_STAGE:-eco}
netlists=${FLAT_NETLISTS:-build/htf_tile/$stage.v build/serrana_htf/$stage.v}
top=$(echo $netlists | awk '{print $NF}')
tiles=$(echo $netlists | awk '{$NF = ""; print}')
sed '/^ *htf_tile u_tile_2 /,/;/ s/\.clk_core([^)]*)/.clk_core()/' $top > $out/top.v
if cmp -s $top $out/top.v; then
  echo "tile_clock_open: u_tile_2's clock pin not found in $top"
  exit 1
fi

export FLAT_MODES=func FLAT_CORNERS=slow
FLAT_OUT=$out/before checks/flat/run.sh > $out/before.log 2>&1
FLAT_OUT=$out/after FLAT_NETLISTS="$tiles $out/top.v" checks/flat/run.sh > $out/after.log 2>&1
status=$?
grep FAIL $out/after/summary.txt

caught=0
for expected in 'FAIL check_setup is clean' 'FAIL u_tile_2 inputs: no pin has a clocked register on both sides'; do
  if grep -qF "$expected" $out/after/summary.txt && ! grep -qF "$expected" $out/before/summary.txt; then
    caught=$((caught + 1))
  fi
done
if [ $status -ne 0 ] && [ $caught -eq 2 ]; then
  echo "tile_clock_open: caught"
  exit 0
fi
echo "tile_clock_open: not caught (status $status, $caught of 2 expected failures)"
exit 1
