#!/bin/sh
# Lemma behind tile mutant 105: every write of held_column outside a take repeats its value
cd "$(dirname "$0")/../.." || exit 1
out=${OUT:-build/equiv}/held_column
frames=8
[ $# -gt 0 ] || set -- lemma control

echo "The mutant loads held_column[take_index] with pick_column at the odd search steps"
echo "as well as at the takes. The lemma asserts, on the original htf_tile_peaks, that"
echo "pick_column then equals the value that held_column[take_index] already holds. Where"
echo "it holds, the mutant's extra loads change no register, so its state and outputs"
echo "equal the original's from every start that they share. scan_en is held at 0, the"
echo "clock changes on every step of the model, and rst_n, copy, count and threshold"
echo "are free in every step. PROVED means no counterexample in $frames steps from the"
echo "all-zero start and an induction of up to $frames steps. The control asserts the same equality at"
echo "the takes, where it is false, and must end in a counterexample."
echo

status=0
for case in "$@"; do
  case $case in
    lemma)
      condition="!take" expect=PROVED ;;
    control)
      condition="take" expect=COUNTEREXAMPLE ;;
    *)
      echo "FAIL  $case: no such case"
      status=1
      continue ;;
  esac

  run=$out/$case
  rm -rf $run
  mkdir -p $run
  cp -r rtl $run/
  ASSERTION="  always_comb begin
    if ($condition && take_index < STEP_BITS'(PEAKS_PER_TILE - 1)) begin
      assert (pick_column == held_column[take_index]);
    end
  end

" perl -0pi -e 's/(  \/\/ output registers\n)/$ENV{ASSERTION}$1/ or exit 1' $run/rtl/htf_tile_peaks.sv
  if [ $? -ne 0 ] || ! grep -q "assert (pick_column" $run/rtl/htf_tile_peaks.sv; then
    echo "FAIL  $case: assertion not inserted"
    status=1
    continue
  fi

  start=$(date +%s)
  if ! LEMMA_RUN=$run yosys -q -l $run/lemma.log -c checks/equiv/lemma.tcl > /dev/null 2>&1; then
    grep ERROR $run/lemma.log
    echo "FAIL  $case: model not built"
    status=1
    continue
  fi

  # base case from the all-zero start, then the induction step
  timeout 600 yosys-abc -c "read_aiger $run/lemma.aig; strash; bmc3 -F $frames" > $run/bmc.log 2>&1
  if grep -q "was asserted in frame" $run/bmc.log; then
    verdict=COUNTEREXAMPLE
    detail="assertion fails in frame $(grep -o 'asserted in frame [0-9]*' $run/bmc.log | grep -o '[0-9]*$')"
  elif grep -q "No output asserted in $frames frames" $run/bmc.log; then
    timeout 600 yosys-abc -c "read_aiger $run/lemma.aig; strash; ind -F $frames" > $run/ind.log 2>&1
    if grep -q "Networks are equivalent" $run/ind.log; then
      verdict=PROVED
      detail="no counterexample in $frames steps, and the induction closes"
    else
      verdict=UNDECIDED
      detail="no counterexample in $frames steps, but the induction does not close"
    fi
  else
    verdict=UNDECIDED
    detail="the base case gave no answer"
  fi
  seconds=$(($(date +%s) - start))

  if [ $verdict = $expect ]; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  echo "$result  $verdict  $case: $detail, $seconds s"
done
exit $status
