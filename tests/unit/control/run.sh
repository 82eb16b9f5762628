#!/bin/sh
# Control-unit tests: arbiter hammer, late pilot taps, smoke, reset, throughput and case tags
set -e
cd "$(dirname "$0")/../../.."

out=build/control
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
for users in 1 2 17 238; do
  $out/upt_throughput_tb/Vupt_throughput_tb +users=$users | grep -e "FIGURE" -e "THROUGHPUT" | tee -a $results
done

# Case folders, compared on the fields that the control units decide
$build --top-module upt_case_dump_tb -Mdir $out/upt_case_dump_tb $here/upt_case_dump_tb.v $models rtl/*.v $kit_cells \
  > $out/upt_case_dump_tb.log 2>&1
for folder in tests/cases/*/; do
  [ -f ${folder}input.hex ] || continue
  echo "$(basename $folder):"
  $out/upt_case_dump_tb/Vupt_case_dump_tb +case=${folder%/} | grep "case done"
  python3 $here/compare_case.py ${folder%/} | tail -3 | tee -a $results || true
done

# Every bench ends on a PASS or FAIL line, and a missing one counts as a failure.
passed=$(grep -c "PASS" $results || true)
failed=$(grep -c "FAIL" $results || true)
echo "control unit tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 19 ]
