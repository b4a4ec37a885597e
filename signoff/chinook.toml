include = "signoff/chinook.limits.toml"
design = "design.json"
patience = 4

# the flow variant to judge, for example signoff run ... -D variant=eco
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/chinook/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/chinook/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/chinook/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# kit corners, with the pad cells' Liberty beside the standard cells'
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["flow/sdc/chinook_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/chinook_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/chinook_mbist.sdc"]

# scan added in the layout
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
stage = "layout"
reason = "The eight scan chains, their enable tree, the lockup latches and the test_mode buffer at its pad are stitched after placement. Each chain ends on the register that drives fire_data[0] to fire_data[7], so no cell stands between a chain and its pin. With test_mode at 0 the enable is 0, so every scan flop loads D."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches of the scan chains, open while the launching branch's clock is low, where a chain passes from one clock branch to another. Their RESET_B is tied high and they feed only scan inputs."

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["enc_a", "enc_b", "fault_n", "mbist_en"]
to = ["u_core.u_encoder.u_sync_a.stage1", "u_core.u_encoder.u_sync_b.stage1", "u_core.u_fire_serializer.u_fault_sync.stage1", "u_core.u_mbist_ctrl.u_mbist_en_sync.stage1"]
reason = "Asynchronous pins, each sampled by a two-flop synchronizer on sys_clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_async_fifo.wr_gray", "u_core.u_async_fifo.wr_bin[4]", "u_core.u_async_fifo.rd_gray", "u_core.u_async_fifo.rd_bin[4]", "u_core.u_rx_frontend.rx_overflow"]
reason = "The FIFO's Gray pointers cross between rx_clk and sys_clk through sync_2ff. Synthesis merges the Gray pointer's top bit with the binary one, so bit 4 appears as the binary register. The receiver's overflow pulses, each held for two rx_clk cycles and followed by two low ones, cross into sys_clk through a sync_2ff the same way."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clock_reset.u_sys_reset_sync.stage1", "u_core.u_clock_reset.u_sys_reset_sync.q", "u_core.u_clock_reset.u_rx_reset_sync.stage1", "u_core.u_clock_reset.u_rx_reset_sync.q"]
reason = "The reset pin clears both reset synchronizers asynchronously, and their outputs release the two domains."

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.u_sys_reset_sync.q"]
reason = "The released sys_clk reset is the data of the rx_clk reset synchronizer, so the receiver leaves reset after the logic behind the FIFO."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_async_fifo.storage"]
to = ["u_core.u_packet_parser.in_sop", "u_core.u_packet_parser.in_word"]
reason = "FIFO words, written on rx_clk and read on sys_clk only once the synchronized write pointer shows them."

# board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_fire_data_*/pad", "u_pad_phase_strobe_*/pad", "u_pad_tx_clk/pad"]
reason = "The drive chips load every output with 8 pF, as the interface requires. The pad's Liberty limits its pin to a few pF, but its delay tables reach 30 pF, so the pin is held to the range of its tables."

# release 1.2 targets (specification, Power)
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw - pad_power_mw"
max = 48

[[goal]]
figure = "clock_power_mw"
max = 19.27

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.85

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min = 0.85

# release 1.1's cell area plus the synthesized growth of the phase cap by
# the line's totals (specification, Power)
[[goal]]
figure = "cell_area_um2"
max = 1087934
