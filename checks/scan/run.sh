#!/bin/sh
# Scan shift simulation of a placed block (STAGE, placed by default), htf_tile unless serrana_htf is named
cd "$(dirname "$0")/../.." || exit 1
level=${1:-htf_tile}
build=${BUILD:-build}
stage=${STAGE:-placed}
out=${OUT:-build/simchecks/scan}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out

give_up() {
  echo "FAIL  $1"
  echo "$level: not run"
  exit 1
}

case $level in
  htf_tile) models="" ;;
  serrana_htf) models="$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" ;;
  *) give_up "$level is not htf_tile or serrana_htf" ;;
esac
for file in $build/htf_tile/$stage.odb $build/$level/$stage.odb $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $models; do
  [ -f "$file" ] || give_up "$file does not exist"
done

# netlists and chain lengths, the tile's first because the top's chains run through it
BLOCK=htf_tile DATABASE=$build/htf_tile/$stage.odb OUT=$out \
  openroad -no_init -no_splash -exit checks/scan/chains.tcl > $out/htf_tile.chains.log 2>&1
status=$?
grep -E '^(INFO|FAIL) ' $out/htf_tile.chains.log
[ $status -eq 0 ] || give_up "htf_tile chains not traced, see $out/htf_tile.chains.log"
netlists=$out/htf_tile.v

if [ $level = serrana_htf ]; then
  BLOCK=serrana_htf DATABASE=$build/serrana_htf/$stage.odb OUT=$out TILE_CHAINS=$out/htf_tile.chains \
    openroad -no_init -no_splash -exit checks/scan/chains.tcl > $out/serrana_htf.chains.log 2>&1
  status=$?
  grep -E '^(INFO|FAIL) ' $out/serrana_htf.chains.log
  [ $status -eq 0 ] || give_up "serrana_htf chains not traced, see $out/serrana_htf.chains.log"
  netlists="$out/serrana_htf.v $netlists"
fi

# shift
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -P "scan_shift_tb.LEVEL=\"$level\"" -o $out/$level.vvp \
  checks/scan/scan_shift_tb.sv $netlists $models $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v > $out/$level.compile.log 2>&1 \
  || { grep -v 'sorry: ifnone' $out/$level.compile.log | tail -n 20; give_up "$level bench not compiled"; }
vvp -n $out/$level.vvp +chains=$out/$level.chains > $out/$level.log 2>&1
grep -v '\$finish called' $out/$level.log
grep -qx "$level: all passed" $out/$level.log
