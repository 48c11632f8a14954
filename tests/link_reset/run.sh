#!/bin/sh
# Link reset at an aperture edge of clk_link, against one receiver source (default rtl/htf_link_rx.sv)
cd "$(dirname "$0")/../.." || exit 1
receiver=${1:-${RECEIVER:-rtl/htf_link_rx.sv}}
out=${OUT:-build/link_reset}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $out

for tool in iverilog iverilog-vpi vvp gcc; do
  command -v $tool > /dev/null || { echo "link_reset: not run, $tool missing"; exit 1; }
done
for file in $receiver rtl/htf_sync.sv rtl/htf_reset_sync.sv rtl/htf_clock_gate.sv \
    $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v; do
  [ -f "$file" ] || { echo "link_reset: not run, $file missing"; exit 1; }
done

# iverilog-vpi would add its own -march, so only its include path and libraries are taken.
includes=$(iverilog-vpi --cflags | tr ' ' '\n' | grep '^-I')
if ! gcc -O2 -Wall -fPIC -shared $includes -o $out/link_registers.vpi tests/link_reset/link_registers.c \
    $(iverilog-vpi --ldflags) $(iverilog-vpi --ldlibs) > $out/vpi.log 2>&1; then
  cat $out/vpi.log
  echo "link_reset: not run, VPI module not built"
  exit 1
fi

# The kit's cell models draw a "sorry" for every ifnone path, so the log is shown only on an error.
if ! iverilog -g2012 -DFUNCTIONAL -s link_reset_tb -o $out/link_reset.vvp tests/link_reset/link_reset_tb.sv \
    rtl/htf_sync.sv rtl/htf_reset_sync.sv rtl/htf_clock_gate.sv $receiver \
    $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v > $out/compile.log 2>&1; then
  grep -v 'sorry: ifnone' $out/compile.log | tail -n 20
  echo "link_reset: not run, $receiver not compiled"
  exit 1
fi

echo "link_reset: receiver $receiver"
vvp -n -M $out -m link_registers $out/link_reset.vvp +phases=${PHASES:-50} +delays=${DELAYS:-16} \
  +seeds=${SEEDS:-1} +seed=${SEED:-1} +trace=${TRACE:--1} > $out/sim.log 2>&1
status=$?
grep -e '^FAIL' -e '^ERROR' -e '^trace' -e '^mix' -e '^link_reset:' $out/sim.log
if ! grep -q '^link_reset: [0-9]* cases, [0-9]* failed$' $out/sim.log; then
  tail -n 20 $out/sim.log
  echo "link_reset: not completed"
  exit 1
fi
[ $status -eq 0 ] && grep -q '^link_reset: [1-9][0-9]* cases, 0 failed$' $out/sim.log
