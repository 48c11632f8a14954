#!/bin/sh
# Four-state simulation of the synthesized netlists from unknown flops through reset
cd "$(dirname "$0")/../.." || exit 1
[ $# -gt 0 ] || set -- htf_tile serrana_htf
build=${BUILD:-build}
out=${OUT:-build/simchecks/xstate}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out

status=0
for level in "$@"; do
  case $level in
    htf_tile)
      bench=xstate_tile_tb
      netlists="$build/htf_tile/synth.v" ;;
    serrana_htf)
      bench=xstate_top_tb
      netlists="$build/serrana_htf/synth.v $build/htf_tile/synth.v $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" ;;
    *)
      echo "FAIL  $level is not htf_tile or serrana_htf"
      status=1
      continue ;;
  esac

  missing=""
  for file in $netlists $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v; do
    [ -f "$file" ] || missing="$missing $file"
  done
  if [ -n "$missing" ]; then
    echo "FAIL  $level: missing$missing"
    echo "$level: not run"
    status=1
    continue
  fi

  # The kit's cell models draw a "sorry" for every ifnone path, so the
  # compiler's output is kept in a log and shown only on an error.
  if ! iverilog -g2012 -DFUNCTIONAL -s $bench -o $out/$level.vvp checks/xstate/$bench.sv $netlists \
      $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v > $out/$level.compile.log 2>&1; then
    grep -v 'sorry: ifnone' $out/$level.compile.log | tail -n 20
    echo "$level: not compiled"
    status=1
    continue
  fi
  vvp -n $out/$level.vvp > $out/$level.log 2>&1
  grep -v '\$finish called' $out/$level.log
  grep -qx "$level: all passed" $out/$level.log || status=1
done
exit $status
