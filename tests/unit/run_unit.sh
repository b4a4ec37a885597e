#!/bin/sh
# Unit benches
#
# Usage: sh tests/unit/run_unit.sh
# Builds and runs the unit benches at the package's LANES, and exits 1 if
# any of them does not print BENCH PASS, or prints BENCH FAIL or a failed
# assertion. UNIT_OUT moves the build folder (default build/unit).
cd "$(dirname "$0")/../.."
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM="$LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
CELLS="$LIB/sg13g2_stdcell/verilog/sg13g2_udp.v $LIB/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
OUT=${UNIT_OUT:-build/unit}
mkdir -p $OUT
rm -f $OUT/*.log
failed=0
count=0

# report one bench's last line
finish() {
  count=$((count + 1))
  if [ ! -f $OUT/$1.log ]; then
    echo "unit: $1 FAILED, not built or not run, see $OUT/$1.build.log"
    failed=$((failed + 1))
  elif grep -q "^BENCH PASS" $OUT/$1.log && ! grep -q -e "BENCH FAIL" -e "^ERROR: " -e "%Error" $OUT/$1.log; then
    echo "unit: $1 passed"
  else
    echo "unit: $1 FAILED, see $OUT/$1.log"
    failed=$((failed + 1))
  fi
}

# run the input side in Verilator
echo "unit: input_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module input_tb --Mdir $OUT/input -o input_tb \
  rtl/chinook_pkg.sv rtl/sync_2ff.sv rtl/group_gate.sv rtl/rx_frontend.sv rtl/async_fifo.sv rtl/packet_parser.sv \
  rtl/config_regs.sv rtl/encoder.sv tests/unit/input_tb.sv $CELLS > $OUT/input_tb.build.log 2>&1 &&
$OUT/input/input_tb > $OUT/input_tb.log 2>&1
finish input_tb

# run the overflow and early LAST line cases in Verilator
echo "unit: input_events_tb"
verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --top-module input_events_tb --Mdir $OUT/events -o input_events_tb \
  rtl/chinook_pkg.sv rtl/sync_2ff.sv rtl/group_gate.sv rtl/rx_frontend.sv rtl/async_fifo.sv rtl/packet_parser.sv \
  rtl/config_regs.sv rtl/encoder.sv tests/unit/input_events_tb.sv $CELLS > $OUT/input_events_tb.build.log 2>&1 &&
$OUT/events/input_events_tb > $OUT/input_events_tb.log 2>&1
finish input_events_tb

# run MBIST and the clock root in Icarus
echo "unit: mbist_tb"
iverilog -g2012 -DFUNCTIONAL -o $OUT/mbist_tb.vvp -s mbist_tb \
  rtl/chinook_pkg.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/group_gate.sv rtl/sram_512x64.sv \
  rtl/clock_reset.sv rtl/mbist_ctrl.sv rtl/mbist_collar.sv tests/unit/mbist_tb.sv $SRAM $CELLS \
  > $OUT/mbist_tb.build.log 2>&1 &&
vvp -n $OUT/mbist_tb.vvp > $OUT/mbist_tb.log 2>&1
finish mbist_tb

# run the output path in Icarus
echo "unit: output_tb"
lanes=$(sed -n 's/.*localparam int LANES = \([0-9]*\);.*/\1/p' rtl/chinook_pkg.sv)
iverilog -g2012 -DFUNCTIONAL -o $OUT/output_tb.vvp -s output_tb \
  rtl/chinook_pkg.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/group_gate.sv rtl/sram_512x64.sv \
  rtl/clock_reset.sv rtl/align_ctrl.sv rtl/cap_decide.sv rtl/fire_serializer.sv tests/unit/output_tb.sv $SRAM $CELLS \
  > $OUT/output_tb.build.log 2>&1 &&
vvp -n $OUT/output_tb.vvp +lanes=$lanes > $OUT/output_tb.log 2>&1
finish output_tb

# run the line engine in Verilator against the reference model's vectors
echo "unit: line_engine_tb"
python3 tests/unit/line_engine_vectors.py 1 $OUT/vectors > $OUT/vectors.log 2>&1 &&
verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-WIDTH -Wno-MULTIDRIVEN -Wno-INITIALDLY \
  -DFUNCTIONAL --x-assign unique --x-initial unique --top-module line_engine_tb --Mdir $OUT/engine \
  rtl/chinook_pkg.sv rtl/group_gate.sv rtl/sram_512x64.sv $LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  rtl/map_reader.sv rtl/comp_lane.sv rtl/resolver.sv rtl/cap_decide.sv rtl/phase_cap.sv rtl/resid_ctrl.sv rtl/line_engine.sv \
  tests/unit/line_engine_tb.sv $CELLS > $OUT/line_engine_tb.build.log 2>&1 &&
$OUT/engine/Vline_engine_tb +vectors=$OUT/vectors > $OUT/line_engine_tb.log 2>&1
finish line_engine_tb

# run the parser and align_ctrl through whole sheets, one with an early LAST line
echo "unit: sheet_end_tb"
verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-WIDTH -Wno-MULTIDRIVEN -Wno-INITIALDLY -Wno-UNOPTFLAT \
  -DFUNCTIONAL --x-assign unique --x-initial unique --top-module sheet_end_tb --Mdir $OUT/sheet -o sheet_end_tb \
  rtl/chinook_pkg.sv rtl/group_gate.sv rtl/sram_512x64.sv $LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v rtl/packet_parser.sv rtl/align_ctrl.sv \
  tests/unit/sheet_end_tb.sv $CELLS > $OUT/sheet_end_tb.build.log 2>&1 &&
$OUT/sheet/sheet_end_tb > $OUT/sheet_end_tb.log 2>&1
finish sheet_end_tb

# run the residual control against the SRAM model
echo "unit: resid_ctrl_tb"
verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-WIDTH -Wno-MULTIDRIVEN -Wno-INITIALDLY \
  -DFUNCTIONAL --x-assign unique --x-initial unique --top-module resid_ctrl_tb --Mdir $OUT/resid -o resid_ctrl_tb \
  rtl/chinook_pkg.sv rtl/group_gate.sv rtl/sram_512x64.sv $LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v rtl/resid_ctrl.sv tests/unit/resid_ctrl_tb.sv \
  $CELLS > $OUT/resid_ctrl_tb.build.log 2>&1 &&
$OUT/resid/resid_ctrl_tb > $OUT/resid_ctrl_tb.log 2>&1
finish resid_ctrl_tb

# run the root clock gates on two cores, one with its region gates held open
echo "unit: clock_gates_tb"
verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-WIDTH -Wno-MULTIDRIVEN -Wno-INITIALDLY -Wno-UNOPTFLAT \
  -DFUNCTIONAL --x-assign unique --x-initial unique --top-module clock_gates_tb --Mdir $OUT/gates -o clock_gates_tb \
  rtl/chinook_pkg.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/group_gate.sv rtl/sram_512x64.sv \
  rtl/clock_reset.sv rtl/rx_frontend.sv rtl/async_fifo.sv rtl/packet_parser.sv rtl/config_regs.sv rtl/encoder.sv rtl/align_ctrl.sv \
  rtl/map_reader.sv rtl/comp_lane.sv rtl/resolver.sv rtl/cap_decide.sv rtl/phase_cap.sv rtl/resid_ctrl.sv rtl/line_engine.sv \
  rtl/fire_serializer.sv rtl/mbist_collar.sv rtl/mbist_ctrl.sv rtl/chinook_core.sv tests/unit/clock_gates_tb.sv \
  $SRAM $CELLS > $OUT/clock_gates_tb.build.log 2>&1 &&
$OUT/gates/clock_gates_tb > $OUT/clock_gates_tb.log 2>&1
finish clock_gates_tb

# run the SRAM read register in Icarus against a macro with its read delay
echo "unit: sram_read_tb"
iverilog -g2012 -DFUNCTIONAL -o $OUT/sram_read_tb.vvp -s sram_read_tb \
  rtl/group_gate.sv rtl/sram_512x64.sv tests/unit/sram_read_tb.sv \
  $LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $CELLS \
  > $OUT/sram_read_tb.build.log 2>&1 &&
vvp -n $OUT/sram_read_tb.vvp > $OUT/sram_read_tb.log 2>&1
finish sram_read_tb

echo "unit: $((count - failed)) passed, $failed failed"
[ $failed -eq 0 ]
