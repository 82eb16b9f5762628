#!/bin/sh
# Control-unit tests: arbiter hammer, late pilot taps, smoke, reset, throughput and case tags
set -e
cd "$(dirname "$0")/../../.."
root=$(pwd)

out=${CONTROL_OUT:-build/control}
case $out in
  /*) ;;
  *) out=$root/$out ;;
esac
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
here=tests/unit/control
models="$here/fakeram_256x128.v $here/fakeram_256x64.v"
build="verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps -j 4"
mkdir -p $out
results=$out/results.txt
: > $results

$build --top-module arbiter_tb -Mdir $out/arbiter_tb $here/arbiter_tb.v $here/arbiter_hammer.v $models \
  rtl/upt_memory_arbiter.v rtl/upt_sram_256x128.v rtl/upt_sram_256x64.v > $out/arbiter_tb.log 2>&1
$build --top-module pilot_tap_tb -Mdir $out/pilot_tap_tb $here/pilot_tap_tb.v $models rtl/upt_pass_sequencer.v \
  rtl/upt_credit_queue.v rtl/upt_memory_arbiter.v rtl/upt_sram_256x128.v rtl/upt_sram_256x64.v > $out/pilot_tap_tb.log 2>&1
for bench in upt_smoke_tb upt_reset_tb upt_throughput_tb; do
  $build --top-module $bench -Mdir $out/$bench $here/$bench.v $models rtl/*.v $kit_cells > $out/$bench.log 2>&1
done

$out/arbiter_tb/Varbiter_tb | grep -e "reads checked" -e "ARBITER" | tee -a $results
$out/pilot_tap_tb/Vpilot_tap_tb | grep -e "pilots:" -e "PILOT TAPS" | tee -a $results
$out/upt_smoke_tb/Vupt_smoke_tb | grep -e "records" -e "SMOKE" | tee -a $results
for width in 1 3; do
  $out/upt_reset_tb/Vupt_reset_tb +low=$width | grep -e "reset at" -e "RESET" | tee -a $results
done

# Throughput rows: one user, the same with every walk rotating, a long run last,
# first, or beside 38 short ones (also with rotating walks), equal runs, and
# every symbol on channel 0
for row in "+users=1" "+users=1 +rotate=1" "+first=237 +users=1" "+first=1 +users=1" \
  "+first=200 +users=38" "+first=200 +users=38 +rotate=1" "+users=2" "+users=17" "+users=238" \
  "+users=1 +channels=1"; do
  name=$(echo $row | tr -d "+" | tr " =" "_-")
  $out/upt_throughput_tb/Vupt_throughput_tb $row > $out/throughput_$name.log
  grep -e "opening run" -e "stopped at" -e "spacing" -e "no figure" -e "FIGURE" $out/throughput_$name.log
  # A listed miss must still fail, and counts as a pass of this script only then
  verdict=$(grep -e "THROUGHPUT PASS" -e "THROUGHPUT FAIL" $out/throughput_$name.log || echo "THROUGHPUT FAIL (no result)")
  if grep -q "^$name " $here/listed_misses; then
    case $verdict in
      "THROUGHPUT FAIL") echo "LISTED MISS PASS $name: fails as listed" ;;
      *) echo "LISTED MISS FAIL $name: listed as a miss but gave $verdict" ;;
    esac
  else
    echo "$verdict"
  fi | tee -a $results
done

# Case folders, compared bit for bit with the model's files.
# The dump bench and the compare script use build/control below the working
# folder, so both run in a folder of their own under the output folder.
$build --top-module upt_case_dump_tb -Mdir $out/upt_case_dump_tb $here/upt_case_dump_tb.v $models rtl/*.v $kit_cells \
  > $out/upt_case_dump_tb.log 2>&1
mkdir -p $out/cases/build/control
for folder in tests/cases/*/; do
  [ -f ${folder}input.hex ] || continue
  echo "$(basename $folder):"
  (cd $out/cases && $out/upt_case_dump_tb/Vupt_case_dump_tb +case=$root/${folder%/}) > $out/cases/dump.log
  grep -e "case done" -e "case stalled" $out/cases/dump.log || true
  # the bench's response assertion fails the case on its own line too
  grep "ASSERTION FAIL" $out/cases/dump.log | tee -a $results || true
  (cd $out/cases && python3 $root/$here/compare_case.py $root/${folder%/} --exact) | tail -3 | tee -a $results || true
done

# Every bench ends on a PASS or FAIL line, and a missing one counts as a failure.
passed=$(grep -c "PASS" $results || true)
failed=$(grep -c "FAIL" $results || true)
echo "control unit tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 26 ]
