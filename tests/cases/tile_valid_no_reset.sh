#!/bin/sh
# The four-state check must fail on a tile netlist whose peak_valid[0] register
# has its reset tied off, and on nothing else.
cd "$(dirname "$0")/../.." || exit 1
out=build/simchecks/cases/tile_valid_no_reset
mkdir -p $out/htf_tile

sed "/peak_valid\[0\]_reg /,/);/ s/\.RESET_B(rst_n)/.RESET_B(1'b1)/" build/htf_tile/synth.v > $out/htf_tile/synth.v
changed=$(diff build/htf_tile/synth.v $out/htf_tile/synth.v | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "tile_valid_no_reset: $changed netlist lines changed instead of 1"
  exit 1
fi

BUILD=$out OUT=$out checks/xstate/run.sh htf_tile > $out/run.log
status=$?
cat $out/run.log

failures=$(grep -c '^FAIL' $out/run.log)
if [ $status -ne 0 ] && [ "$failures" -eq 1 ] && grep -Eq '^FAIL  cycles with an unknown control output +[1-9][0-9]* of ' $out/run.log; then
  echo "tile_valid_no_reset: caught"
  exit 0
fi
echo "tile_valid_no_reset: not caught"
exit 1
