# Chinook-NCS

**Release 1.1 (commit 47319ca, variant `ecofix`) is the signed-off release: its release run ended in SIGNOFF PASS.** Release 1.2 puts the register groups behind group clock gates and builds the clock tree by band. After its record run on commit 611f803, six faults were repaired (commits 3b7bf76 to a7ab712, `runs/repairs_1_2.rst`), and the repaired layout's record run passed sign-off (variant `ecofix` of commit 0044fcd, `build/signoff/record15`). Its phase cap still cut the end of the line where a phase was over its limit (design review DR-2). Release 1.2 now holds each resolved line for one tick, so that the cap decides with the line's phase totals and spreads its removals along the whole line (commits be9e1c6 to ec4087a, `runs/phase_cap_1_2.rst`), and its deciders start at `(T x R[t mod 8]) >> 3` as the specification says (commits 821c4dd and 2f6dd1e; the start had ORed the shifted terms). Two things change at the pins: a line is fired two ticks after its own tick, and the four row offsets may add up to 4, not 6. **The RTL of commit 2f6dd1e passes every bench, unit bench and proof. Its layout (the third from synthesis, flow of commit c778216) failed its record run (`build/signoff/record16`, run from commit ea82d24): sign-off's port skew in shift mode (1.80 ns against 1.5 ns) fails, and so do the project's own checks of utilization (58.98% against 57%), register clock spread (0.601 ns against 0.5 ns) and spare distance (209.1 um against 200 um). Release 1.2 is not signed off.** `runs/signoff.csv`, the layout picture and the figures in the section Record run of the phase cap layout are of that run. A fourth layout of the same RTL, with flow changes for each of those misses, was built from synthesis on a new machine; it is not finished and has had no record run (section Fourth layout).

Chinook-NCS is the nozzle-compensation and drop-scheduling controller for one module of a page-wide inkjet print bar. It takes image lines and configuration from the bar's FPGA on a 16-bit, 100 MHz link, hides missing and weak nozzles by moving their density to neighbours and to the next line, holds each of 16 fire phases under its programmed count, and streams each line to the drive chips on 24 lanes with eight phase strobes. It is one flat chip in IHP SG13G2 at 117.5 MHz: a 77-pad ring, seven 512x64 SRAMs and about 51,000 logic cells.

![routed layout](runs/routed_layout.png)

The picture is the phase cap layout's record database (variant `ecofix`, flow of commit c778216, `build/signoff/record16`). The design is documented in `doc/`: the specification (`doc/spec.rst`), the pins, packets, registers and frames (`doc/interface.rst`), the pad list (`doc/pads.rst`, generated from the layout), the integration notes for the print bar (`doc/integration.rst`) and the design review table (`doc/design_review.rst`).

## Status

### Fourth layout

The machine that held the third layout's stages was replaced, so the fourth layout was started from synthesis with the RTL of 821c4dd and `make eco_fix_gds NUM_CORES=12`, in a checkout of each flow commit in turn whose `build/` links to the shared build folder. Its flow changes, one for each miss of the third layout's record run (`runs/phase_cap_1_2.rst`, section Fourth layout):

- port skew in shift: the shift hold stage brings the receiver branch to within 1.1 ns of the mean of all register clock pins before its hold repair, with leaf pads and buffers behind the test mux (`balance_rx_shift_skew` in `flow/scripts/port_skew_proc.tcl`); on the tree stage's placement estimate the receiver's input registers moved from 1.757 to 1.090 ns before the mean;
- spare distance: a spare group fixed in the channel between the top SRAMs, where no free row comes within reach (`flow/scripts/spares.tcl`);
- register clock spread: the fanout split cuts loads into compact runs (`flow/scripts/group_gates.tcl`), and the final ECO takes pads off leaves that come late on the extraction (`flow/scripts/clock_leaves.tcl`);
- the last round no longer waits for the final ECO's own GDS, which it never read.

Utilization and hold cells got no change of their own. The stages from synthesis to the final stage (`final`) finished; the final ECO was running when this README was written, and the last round, its GDS, the record run and the release run are still to come. On the final stage's database (before the final ECO) sign-off's `clocks` check passed all 21 items, with port skew in shift at 1.143 ns against 1.5 ns (`build/signoff/judge4base`, run with `--only parasitics,clocks`), the spare distance read 186.5 um against 200 um and the decap gaps 4.80 um; utilization read 58.91% and the register clock spread 1.000 ns, which the final ECO's chains and leaf pads have still to narrow, and 784 `hold*` cells were in, above the aim of 688. These are stage figures, not sign-off: the third layout's record run remains the last finished one, and release 1.1 the signed-off release.

### Record run of the phase cap layout

The third layout from synthesis of the phase cap change (RTL of commit 821c4dd, flow of commit c778216, variant `ecofix`) was signed off by `make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8" SIGNOFF_OUT=build/signoff/record16` in a checkout of commit ea82d24 whose `build/` links to the shared build folder. It ended in `SIGNOFF FAIL chinook (not signed off): 28 passed; failed: clocks`, with DRC clean, LVS clean and the ten goals met, and the own checks failed three times. The run's figures are in `runs/signoff.csv`; the run, its diagnosis and the comparison with the repaired layout are in `runs/phase_cap_1_2.rst` (section Record run of the third layout).

| target (specification) | limit | third layout (`record16`) | state | source |
|---|---|---|---|---|
| standard-cell power at print | at most 48 mW | 39.57 mW | met | sign-off goal |
| clock network at print | not above 19.27 mW | 15.73 mW | met | sign-off goal |
| idle standard-cell power | at most 15% of print and 5.28 mW | 3.14 mW, 7.94% | met | `flow/checks/idle_power.py` |
| worst setup, func and mbist, slow | at least 0.85 ns | +0.904 ns | met | sign-off goals |
| worst hold, every mode and corner | no negative slack | +0.019 ns (fast) | met | sign-off |
| cell area | below 1,087,934 um2 | 1,079,846 um2 | met | sign-off goal |
| port skew at port registers, shift, slow | 1.5 ns from the mean | 1.802 ns (receiver input registers early) | **missed** | sign-off `clocks` |
| utilization | 47% to 57% | 58.98% | **missed** | `flow/checks/utilization.py` |
| register clock spread, slow | 0.5 ns | 0.601 ns (`align_ctrl` registers latest) | **missed** | `flow/checks/clock_arrivals.py` |
| spare groups | within 200 um of every cell | 209.1 um | **missed** | `flow/checks/spare_distance.py` |
| hold cells | fewer than 688 | 764 `hold*` (950 `sg13g2_dlygate*`) | **missed** | `flow/checks/clock_arrivals.py` |
| timing with the metal fill | no negative slack | +0.707 ns setup, +0.020 ns hold | met | `fill_timing` |
| static IR drop | 1.6% | 0.33% | met | sign-off |

The other own checks pass: decap gaps (4.80 um), TopMetal2 spacing, signal layers, `hold_on_setup` (64 delay cells on 13 of the 100 worst func setup paths), the scan shift (8 of 8 chains), the four-state run, March C- on all seven SRAMs (cycle 5,130 of 6,000) and the pad list. The whole chip draws 55.27 mW at print. The power table by region is `runs/power_phase_cap_1_2.rst` and the worst paths of each mode are `runs/worst_paths_phase_cap_1_2.rst`. No release run was made, since the record run failed.

### Phase cap by the line's totals

| fault | repair | test |
|---|---|---|
| a phase over its limit kept its first drops in nozzle order and lost the rest at the end of the line; at full density and `LIMIT` 384 colour 3 printed nothing, on every line (design review DR-2, R2-1, R4-1) | the lanes write the uncapped line into a 256-word fire buffer and count each position's drops; at the next tick the serializer applies the cap with the totals, keeping `min(drops, LIMIT)` spread evenly by an accumulator whose start moves with the tick number, and a second decider in the lanes returns the removed density to the next line's residual (`cap_decide`, `phase_cap`, `align_ctrl`, `line_engine`, `fire_serializer`, the reference model and its cases) | `phase_spread` (run `phase_cap`), `sheet_seam` (run `stagger`), model self-tests `test_phase_cap`, `test_phase_fit`, `test_phase_spread` |
| the deciders' start ORed `T >> 1`, `T >> 2` and `T >> 3` by the tick number's bits, so at tick numbers 3, 5, 6 and 7 mod 8 it fell short of `(T x R[t mod 8]) >> 3` wherever a total is not a power of two (`T` = 384 started at 224, 112 and 240 at ticks 3, 6 and 7, against 288, 144 and 336); the model did the same | `phase_cap` forms the start as the count times `R = 4 t[0] + 2 t[1] + t[2]`, shifted after the sum (commit 821c4dd); the model's `cap_start` and its cases follow (commit 2f6dd1e) | `phase_start` (run `phase_cap`), model self-test `test_phase_cap` |

`phase_spread` fails on the RTL of commit 3da6e38 (by content: `colour 3 fires nothing in 16 of the 16 phases, so the cap cuts the line's end`) and passes on the new RTL: line A fires 256 drops in every phase, line B 300 with 75 of each colour's 128, and the DR-2 sheet 384 with 32 of each colour's 128 removed. The frame of a line is now sent at the next accepted tick and fired at the one after, ticks outside a sheet send and fire the waiting frames, and the offsets may add up to 4 (interface, Line timing, Output frame and Phase strobes; integration notes, Print timing). Design review R5-1 to R5-12 record the review of the change.

`phase_start` (nine lines with 384 drops a position against `LIMIT` 300) fails on the RTL of commit 87b96da (`phase_start tick 3 (start 288): nozzle 32 fires 0, expected 3; 2304 nozzles differ from the model's frame`, and at ticks 6 and 7) and passes on 2f6dd1e. On commit 2f6dd1e `make function_ci` passed: the chip bench 16 of 16 items (`rtl_simulation_s` 22.6), coverage 99.56% of lines and 99.30% of branches, mutants 27 of 30 and 18 of 20 of control with the same survivors as before, the unit benches 9 of 9, the three proofs, the model's self-test and the comparison with release 1.1, 19 of 19 runs. The twelve bench runs also pass at 8 lanes from a copy of the package.

On commit ec4087a the chip bench passes 16 of 16 items (`bench_line_cycles` 1,381 at 6 lanes; 1,040 at 8 lanes from a copy of the tree), coverage 3 of 3, the unit benches 9 of 9, the three proofs and the model's self-test. The comparison with release 1.1 applies the change to the release copy in release 1.1's style (`tests/compare/release_phase_cap.patch`, enable muxes where release 1.2 has group gates) and finds 849 registers and 142 core signals equal in 19 of 19 runs (again on commit ec4087a); each of its five spoils fails it (commit 2ccde69). The flow's synthesis gives 50,927 standard cells and 811,953 um2 (41,038 and 654,358 um2 before), and a trial placement 54.8% utilization with the lane band at 47.7% (`runs/phase_cap_1_2.rst`). The repaired layout gained 3.1 points of utilization after placement, so the new one may end above the floorplan check's 57% and above release 1.2's cell area aim of 930,339 um2.

### Release 1.2 repairs

Each repair has a test in the chip testbench that fails on the RTL of commit 3da5eba and passes after the repair (`runs/repairs_1_2.rst` gives the first failing line of each). The bench keeps its twelve runs, so five runs take a second test after a fresh reset: `offsets` then `skipped_lines`, `fault` then `sheet_end_fault`, `first_lines` then `late_overrun`, `errors` then `framing`, and `phase_cap` then `phase_fit`. Since the phase cap change `phase_cap` also takes `phase_spread` and `phase_start`, and `stagger` takes `sheet_seam`.

| fault | repair | test |
|---|---|---|
| a line that never arrived, or was discarded as too early, printed the line 16 numbers below it (same 4-bit tag) | the tick that reads a row's slot clears its valid flag (`align_ctrl`) | `skipped_lines` |
| after a fault across the first tick after a sheet, the sheet's last frame fired at a later tick | every tick clears the pending frame, so that frame is dropped (`fire_serializer`) | `sheet_end_fault` |
| a tick during a sheet's last frame, or during the next sheet's line 0, set no `OVERRUN` | `OVERRUN` follows every tick that comes while the pipeline is busy (`align_ctrl`) | `late_overrun` |
| refused and too-early line and map packets, cut short or overlong, raised no framing error | such packets are counted to their length like accepted ones (`packet_parser`) | `framing` |
| the phase cap removed drops that fit under the limit (design review R2-1) | each phase fires `min(drops, limit)`; this repair kept the drops in nozzle order and is replaced by the cap above | `phase_fit`, model self-test |
| no decap or filler in the rows of the SRAM pin-edge bands and the channels, and the decap check counted blockages as cells | `decap.tcl` removes the placement blockages before it fills the row gaps, and `decap_gaps.py` ignores blockages | the spoil `blocked_decap` fails the check |

The repair of the cap in this list kept `min(drops, limit)` by keeping each phase's drops in nozzle order, which cut the end of the line; the section above replaces it. The design review rows R4-1 to R4-8 record the review of the repairs.

On the repaired RTL the twelve bench runs, the nine unit benches, the three proofs and the comparison with release 1.1 pass. The comparison applies the same repairs to release 1.1's RTL (`tests/compare/release_fixes.patch`) and compares equal in all 19 runs. The mutant draw changed with the new code: 26 of 30 caught and 18 of 20 of control, lines 99.65% and branches 99.40% (`runs/mutants.rst`). Two tests were added for the new survivors (a bad header with words behind it, and words lost to a full receive FIFO).

### Record run of the repaired layout

The repaired RTL was laid out from synthesis with `make eco_fix_gds NUM_CORES=8` in a checkout at `/work/flow22`. Sign-off's slack check on the first finished database read +0.542 ns of setup, below release 1.2's goal of 0.85 ns, on one endpoint: a lockup latch's scan path whose wire buffers ran 2,940 um for a straight distance of 1,929 um. The last repair round now sets such chains' buffers along a short path clear of the macros (commit 0044fcd), and the round was run again (`runs/repairs_1_2.rst`, section Setup slack at sign-off and the scan crossings). The record run was then `make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8" SIGNOFF_OUT=build/signoff/record15` on commit 0044fcd: `SIGNOFF PASS chinook: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, with DRC clean (104 minutes), LVS clean and the 10 goals met.

| figure | release 1.2 record, before the repairs (611f803, `record13`) | repaired record (0044fcd, `record15`) | source |
|---|---|---|---|
| standard-cell power at print | 40.60 mW | 39.17 mW | sign-off `std_cell_power_mw` |
| clock network at print | 15.05 mW | 14.57 mW | sign-off `clock_power_mw` |
| flip-flops at print | 20.56 mW | 19.88 mW | sign-off `sequential_power_mw` |
| whole chip at print | 63.81 mW | 53.96 mW | sign-off `power_mw` |
| standard cells between sheets | 3.08 mW, 7.58% of print | 3.03 mW, 7.75% of print | `flow/checks/idle_power.py` |
| register clock spread, slow | 0.365 ns | 0.418 ns | `flow/checks/clock_arrivals.py` |
| worst setup, worst hold | +0.950 ns, +0.064 ns | +0.870 ns (func and mbist, slow), +0.066 ns (fast) | sign-off |
| with the GDS fill extracted | +0.818 ns, +0.057 ns | +0.917 ns, +0.049 ns | `fill_timing` |
| delay cells on the 100 worst setup paths (func) | 26 on 5 paths | 77 on 16 paths, all on the receiver's input paths from `rx_data` (setup slack 1.40 ns and more) | `flow/checks/hold_on_setup.py` |
| placed cells, cell area | 50,931, 895,731 um2 | 48,888, 869,419 um2 | sign-off |
| hold cells, delay cells | 554 `hold*`, 711 `sg13g2_dlygate*` | 843 `hold*`, 1,030 `sg13g2_dlygate*` | `flow/checks/clock_arrivals.py` |
| static IR drop, utilization | 0.34%, 53.88% | 0.32%, 53.16% | sign-off |

The whole chip draws 9.85 mW less at print, 8.34 mW of it in the pads (15.90 to 7.56 mW, sign-off `pad_power_mw`), whose outputs carry the workload's frames, and the frames changed with the phase cap's new rule; the pads' share was not traced further. The standard-cell and clock figures moved by under 4%. The release 1.2 targets on the repaired record: standard cells at print (at most 48 mW), clock network (not above 19.27 mW), idle power (at most 15% of print and 5.28 mW), register clock spread (0.5 ns), worst setup in func and mbist (at least 0.85 ns, met by 0.020 ns) and cell area (below 930,339 um2) are met; **the hold cells, 843 against fewer than 688, are not** (408 of them came in the global route's repair; see Open). The own checks after it: utilization 53.16%, decap gaps at most 4.80 um, no TopMetal2 spacing fault, no signal net above Metal5, `clock_arrivals` 0.418 ns (SRAM clocks at most 1.136 ns before the registers' median), `hold_on_setup`, 8 of 8 scan chains shifting, the four-state run, March C- on all seven SRAMs at cycle 5,130 of 6,000, `fill_timing` and the pad list pass; **`spare_distance` fails at 209.6 um** (58 decap and filler cells in the top of the align SRAMs' channel and the middle of the map_ram2/map_ram3 channel). The worst paths of each mode are in `runs/worst_paths_repaired_1_2.rst`; the power table by region (`runs/power_release_1_2.rst`) and the measured group savings are still those of `record13`.

### Release 1.2 before the repairs (record run of 611f803)

Release 1.2 changes the RTL after freeze on the strength of release 1.1's power table (`runs/power_release_1_1.rst`): 146 group gates (`group_gate`, an `sg13g2_slgcp_1` and its own `sg13g2_buf_8`) now clock 3,496 flip-flops that used to recirculate through enable muxes (specification, Register groups). The groups with their predicted savings are in `runs/group_gates_1_2.rst`. The RTL is compared with release 1.1's on every bench run and on a test-mode bench, at the pins, the SRAM pins, the core's signals and all 807 registers (`make compare`, 19 of 19 runs equal), and the comparison fails on a spoiled or a merged group enable (`make compare_spoils`).

The clock tree (specification, Clock tree, Bands and trunks, Group gates in the tree; `runs/clock_tree_1_2.rst`) splits each root gate whose registers lie in more than one band into band buffers fed by trunks through the SRAM channels, gives a group whose registers lie in two bands a copy of its gate in the second (five groups), hangs each group gate early on its band's tree, and balances band buffers, root gates and group gates in turn. Lockup latches stand beside their launching flops and share their leaves, an SRAM whose leaf comes late is fed from higher up its tree, and the scan chains are stitched clock net by clock net. Hold repair first keeps 0.9 ns of setup slack on every path it delays, the flow's constraints limit every net's slew to 1.0 ns, clock nets are split to the fanout limit of 8 after the tree and in every ECO round, and the last two rounds mend any driver whose SRAM input comes within 10% of the SRAM's slew limit.

The record run was `make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8" SIGNOFF_OUT=build/signoff/record13`: the flow from the scan stage on, then the sign-off command and the own checks. The sign-off command's first pass on the finished database stopped only at the `chinook:electrical` row of `tb/pending`, since nothing failed under it any more; the row was taken out (commit 611f803) and the sign-off and own checks were run again by the same command on the same database, which is the run whose figures are given here.

| figure | release 1.0 (`eco3fix`) | release 1.1 (`ecofix`) | release 1.2 record (`ecofix`) | source |
|---|---|---|---|---|
| standard-cell power at print | 86.45 mW | 58.39 mW | 40.60 mW | sign-off `std_cell_power_mw` |
| clock network at print | 47.03 mW | 19.27 mW | 15.05 mW | sign-off `clock_power_mw` |
| flip-flops at print | 33.14 mW | 32.84 mW | 20.56 mW | sign-off `sequential_power_mw` |
| whole chip at print | 109.66 mW | 81.62 mW | 63.81 mW | sign-off `power_mw` |
| standard cells between sheets | 7.70 mW, 8.91% of print | 5.28 mW, 9.03% of print | 3.08 mW, 7.58% of print | `flow/checks/idle_power.py` |
| register clock spread, slow | 0.731 ns | 0.772 ns | 0.365 ns | `flow/checks/clock_arrivals.py` |
| worst setup, worst hold | +1.134 ns, +0.038 ns | +0.521 ns, +0.057 ns | +0.950 ns, +0.064 ns | sign-off |
| delay cells on the 100 worst setup paths (func) | | 112 on 25 paths | 26 on 5 paths, all on the receiver's input paths (setup slack 1.24 to 1.68 ns) | `flow/checks/hold_on_setup.py` |
| placed cells, cell area | 56,936, 994,215 um2 | 56,721, 930,339 um2 | 50,931, 895,731 um2 | sign-off `placed_cells`, `cell_area_um2` |
| hold cells, delay cells | 434 `hold*`, 606 `sg13g2_dlygate*` | 688 `hold*`, 853 `sg13g2_dlygate*` | 554 `hold*`, 711 `sg13g2_dlygate*` | `flow/checks/clock_arrivals.py` |
| static IR drop | 0.69% | 0.60% | 0.34% | sign-off |
| utilization | 56.61% | 54.84% | 53.88% | sign-off |

The release 1.2 targets (specification, Power, Clock skew budget and Timing closure) against the record run:

| target | release 1.2 | record run | state |
|---|---|---|---|
| standard-cell power at print | at most 48 mW | 40.60 mW | met (sign-off goal) |
| clock network at print | not above 19.27 mW | 15.05 mW | met (sign-off goal) |
| idle standard-cell power | at most 15% of print and 5.28 mW | 3.08 mW, 7.58% of print | met (`flow/checks/idle_power.py`) |
| register clock spread, slow | 0.5 ns | 0.365 ns over the sys_clk register clock pins, lockup latches included | met (`flow/checks/clock_arrivals.py`) |
| worst setup, func and mbist, slow | at least 0.85 ns | +0.950 ns | met (sign-off goals) |
| hold cells | fewer than 688 | 554 | met (`flow/checks/clock_arrivals.py` counts them) |
| cell area | below 930,339 um2 | 895,731 um2 | met (sign-off goal) |
| every mission target of release 1.1 | as at release 1.1 | 29 sign-off checks passed (DRC clean in 70 minutes, LVS clean, slew, capacitance and fanout met, IR 0.34%); the own checks below all pass | met |

The own checks of `make signoff` after the record run, all passing: utilization 53.88%, decap gaps at most 4.80 um, spares within 185.8 um, no TopMetal2 spacing fault, idle power 3.08 mW (7.58% of print), no signal net above Metal5, `clock_arrivals` 0.365 ns over the sys_clk register clock pins at the slow corner (limit 0.5 ns; SRAM clocks at most 1.140 ns before the registers' median, limit 1.5), `hold_on_setup` with 26 delay cells on 5 of the 100 worst setup paths of func and of mbist, all on the receiver's input paths from `rx_data` (setup slack 1.24 to 1.68 ns, against +0.950 ns for the worst path) and none in shift, 8 of 8 scan chains shifting with no wrong or unknown bit, the four-state run clean, all seven SRAMs passing March C- on the final netlist at cycle 5,130 of 6,000, and the pad list agreeing with the layout. With the GDS fill extracted (`fill_timing`) the worst setup is +0.818 ns (func and mbist, slow, a lockup latch's scan path) and the worst hold +0.057 ns (typical) in every mode and corner. The worst paths of each mode are in `runs/worst_paths_release_1_2.rst`.

The candidate before it (commit a34aba8, `build/signoff/record12`) failed sign-off's `electrical` check and had a spread of 1.071 ns and 1,001 hold cells; the causes found in it and the fix for each are in `runs/clock_tree_1_2.rst` (section Release 1.2: latches, group gate copies, SRAM clocks and chain order) and `runs/hold_cells_1_2.rst`.

### Release 1.1

Release 1.1 is the routed, filled GDS of variant `ecofix`, built by a plain `make signoff` from commit 47319ca (the default `ECO_VARIANT` is `eco`, so the last round is `ecofix`). Its release run is `make signoff SIGNOFF_ARGS="--release -j 8" SIGNOFF_OUT=build/signoff/release11` from a clean checkout with `build/` linked to the shared build folder, where every stage was found up to date by its content stamps. It ended in `SIGNOFF PASS chinook: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with DRC clean (24 minutes), LVS clean, both power goals met and the record check 24 of 24 against `runs/signoff.csv`; its figures equal the record run's. The checkout was a clean clone of commit 47319ca, into which `runs/signoff.csv` and `tb/pending` were copied from the commits that followed before the run read them; no other file that a stage or the sign-off reads differed between that checkout and commit f8cf2d8. The main figures are recorded in `runs/signoff.csv`, written by `make signoff SIGNOFF_ARGS="--record -j 8" SIGNOFF_OUT=build/signoff/record11` on the same database (commit 47319ca), which also ended in `SIGNOFF PASS`. Sign-off's timing is on its own extraction, which has no metal fill; the project's own check `fill_timing` times every mode and corner with the GDS fill extracted as grounded metal (`runs/fill_timing.rst`).

This release rebuilt the clock tree (`runs/clock_tree_1_1.rst`) by the plan in the specification, section Clock tree: `sg13g2_buf_4` leaves and branches, `sg13g2_buf_8` roots and no dummy loads where the tree builder had put `sg13g2_buf_16` everywhere, leaves of their own for far registers and for registers that hung on branch nets, each SRAM with its own driver, and the balance delay behind the root gates, where it stops between sheets. The final ECO sizes the clock drivers on its extraction. Release 1.1 is rebuilt by a plain `make signoff` from a clean checkout of commit f8cf2d8 with a build folder of its own. Release 1.0 is rebuilt by a plain `make signoff` from a clean checkout of commit a8d5998 with a build folder of its own (variants `eco` and `ecofix` there), or by `make signoff ECO_VARIANT=eco3` at commit 900b189 (variant `eco3fix`), as its release run was made. A later commit rebuilds neither, since its RTL has the group gates.


### Targets of release 1.1

| target | specification | measured (release 1.1) | run |
|---|---|---|---|
| lanes, cells | `LANES` 6 to 8; about 41,000 logic cells (specification, as measured) | `LANES` 6: 40,875 logic cells (53,106 with the buffers that the floorplan removes) | sign-off (`logic_cells`, `synth_cells`) |
| throughput | `line_cycles` at most 8,192/`LANES` + 80 (1,445) and 1,468 | 1,381 | sign-off, `+test=workload`, goals |
| bench, gate-level | every run passes, on RTL and on both netlists | 12 of 12 on RTL; gatesim 24 of 24 | sign-off |
| coverage | 90% of lines and branches | 99.06% lines, 98.53% branches | sign-off |
| mutants | 85%, 70% of control | 28 of 30, 17 of 20; each survivor has a test or a proof in `runs/mutants.rst` | sign-off |
| standard-cell power at print | at most 60 mW | 58.39 mW | sign-off goal `std_cell_power_mw` |
| clock network at print | at most 25 mW | 19.27 mW | sign-off goal `clock_power_mw` |
| idle power | at most 15% of print and 7.70 mW | 5.28 mW, 9.03% | `flow/checks/idle_power.py` |
| utilization, die | 47% to 57%; die at most 6,760,000 um2 | 54.84% of the 1,900 um core; die 2,600 um square | own check, sign-off goals |
| setup, every mode and corner | no negative slack | +0.521 ns worst (func and mbist, slow) | sign-off |
| hold, every mode and corner | no negative slack | +0.057 ns worst (fast) | sign-off |
| timing with the metal fill | no negative slack | +0.350 ns setup (func and mbist, slow), +0.052 ns hold (fast), every mode and corner | `flow/scripts/fill_timing.py` |
| port skew at the fire registers | 0.5 ns from the mean | met | sign-off (`clocks`) |
| clock slew at register pins | 150 ps | met, worst 86.5 ps | sign-off (`clocks`) |
| slew, capacitance, fanout | Liberty's limits | met in every mode and corner | sign-off (`electrical`) |
| sys_clk register clock spread, slow | 0.5 ns (specification, Clock skew budget) | 0.772 ns over 7,194 flops (3.932 to 4.705 ns); lockup latches within it; SRAM clocks at most 1.288 ns early (limit 1.5) | `flow/checks/clock_arrivals.py`, open |
| static IR drop | 1.6% at the workload's power | 0.60% | sign-off |
| DRC | zero | clean, density included | sign-off |
| LVS, antennas | clean | LVS passed; no antenna violation | sign-off |
| crossings, equivalence | every crossing listed, netlists equal | passed | sign-off |
| signal routing layers | Metal1 to Metal5 | 0 signal nets above Metal5 | `flow/checks/signal_layers.py` |
| scan shift | every chain shifts | 8 of 8 chains (931 or 932 flops, 19 lockup latches), 0 wrong or unknown bits | `make scan_shift` |
| MBIST, final netlist | every SRAM passes | 7 of 7 collars pass March C-, done at cycle 5,130 of 6,000 | `make mbist_netlist` |
| four-state run | no output unknown after reset | passed | `make four_state` |
| decap gaps | no filler-only gap over 5 um | 4.80 um | `flow/checks/decap_gaps.py` |
| spare groups | within 200 um of every cell | 185.2 um | `flow/checks/spare_distance.py` |
| TM2.bR spacing | 5 um beside wide TopMetal2 over 50 um | 0 places | `flow/checks/tm2_spacing.py` |
| pad list | agrees with the layout | 77 pads, 0 differences | `flow/scripts/pad_list.py --check` |

The own checks' figures are from the `make signoff` of the record run (output `build/signoff/record11`).

### Closed

- Specification, interface, pad list, integration notes and design review table, the reference model and its generated cases.
- RTL of every unit with nine root clock gates, the padded top with 77 pads, and the testbench with twelve runs, all passing with coverage and mutants above their bars on the RTL of the phase cap change with its decider start (commit 2f6dd1e). The netlist runs passed on the synthesized and final netlists of the phase cap layout's record run (`gatesim`, 24 of 24, `build/signoff/record16`), where the sign-off's mutant draw left the same survivors as on the RTL (4, 15 and 22; control 105 and 108). Eight unit benches and three formal proofs, which now catch mutant 105 (`resid_ctrl_tb`), prove mutant 103 (`align_write_tag`), and run the `align_ctrl` half of the early LAST line fix (`sheet_end_tb`).
- Constraints for `func`, `shift` and `mbist`, the flow on the designed floorplan, and the CI checks of the floorplan, scan, supply and macro targets. Every timing exception is listed with its mode, constraint and reason in `runs/exceptions.rst`.
- The full flow to a routed, filled GDS with the seal ring, with the clock tree built by the specification's plan, a repair on the extraction at sign-off's RC corners, a final ECO that sizes the clock drivers, sets the gate chains and pads early leaves on its extraction, and a last repair round.
- Release 1.1's power targets, and release 1.2's: standard cells at print from 86.45 (1.0) and 58.39 (1.1) to 40.60 mW, the clock network from 47.03 and 19.27 to 15.05 mW, which sign-off holds as goals. The split by clock region and class is in `runs/power_release_1_0.rst`, `runs/power_release_1_1.rst`, `runs/power_candidate_1_2.rst` and `runs/power_release_1_2.rst`, written by `flow/scripts/power_table.py`.
- Timing with the metal fill: the own check `fill_timing` in `make signoff` (`runs/fill_timing.rst` for release 1.0).
- Worst paths of each mode: `runs/worst_paths_phase_cap_1_2.rst` (the phase cap layout's record run), `runs/worst_paths_release_1_1.rst`, `runs/worst_paths_release_1_0.rst` and the candidate's `runs/worst_paths_candidate_1_2.rst`.
- Release 1.2's record run: the 146 group gates with the comparison of DR-16 and a mutant run (26 of 30, 19 of 20 of control, `runs/mutants.rst`); the band split, the group gate copies, the group gates in the tree, the idle clock cells taken out and the lockup latches on their launching flops' leaves (`runs/clock_tree_1_2.rst`); the SRAM clocks fed from higher up the tree and the chains stitched by clock net (`runs/hold_cells_1_2.rst`); hold repair kept off the setup-critical paths; the flow's 1.0 ns slew limit; the ECO arguments in the stage stamps; the release 1.2 targets in the specification and as sign-off goals, all met; design review rows DR-15 to DR-22 with their tests.
- Measured group savings: `flow/scripts/group_list.py --measure` matches release 1.1's registers to release 1.2's names (the packed receiver FIFO storage, the parser's `assembly` register that synthesis names `assembled`, and `density1[2]`, which synthesis merges with `density2[3]`). On the record run's power the 64 gated groups save 13.595 mW against 15.095 mW predicted, with 136 group gates (131 planned and the five copies); the table is `runs/group_savings_1_2.rst`, beside the prediction in `runs/group_gates_1_2.rst`. The power by region and group gate of the record run is `runs/power_release_1_2.rst`.

### Open

`tb/pending` lists the third layout's port skew in shift (sign-off `clocks`) and the project's own aims that it missed. Open, in short:

- The layout of the phase cap change. A first layout from synthesis (commit eed623f) was stopped after its detailed route, since both phase cap deciders put a same-cycle hit on group gate enables, and a second (commit ec4087a) at the start of its detailed route for the decider start's repair (`runs/phase_cap_1_2.rst`). The third (RTL of 821c4dd, flow of commit c778216) was finished and failed its record run (`build/signoff/record16`) on the targets below. The fourth (same RTL, section Fourth layout) is not finished; its record run, the release run and the hand-off views (`make views`, `make check_views`; those in `build/views` were last written for release 1.0) are still to come. Its finished stages are kept in the shared build folder under `/var/cache` and are found up to date by their stamps; where the machine has lost them, `make signoff NUM_CORES=12` builds them again (about five hours) before the sign-off (about 3 h 40 min more).
- Port skew in shift (sign-off `clocks`, 1.802 ns against 1.5 ns in the third layout): the receiver's input registers are clocked through the test mux 1.8 ns ahead of the mean of all register clock pins. The fourth layout's shift hold stage delays the receiver branch behind the mux until they lie within 1.1 ns of the mean on the tree stage's estimate; buffers on the mux's test input alone would have cost the func setup of `rx_data` the whole added shift hold delay (`runs/phase_cap_1_2.rst`, sections Record run of the third layout and Fourth layout).
- Utilization (58.98% against the floorplan range of 47% to 57%): the standard cells were at 56.11% after placement, with the scan flops in, and the tree, wire buffers and hold cells added 103,804 um2. 5,994 of the 6,114 tie cells drive one pin each; sharing them at the fanout limit of 8 would save about 38,000 um2, and a core grown out to the pads (1,927.8 um square in the fixed die) would give 1.65 points more. Either alone falls short. Taking out the second queue of lane words in `align_ctrl` (512 flip-flops for both planes) was not tried. The cell area goal of 1,087,934 um2 (restated in commit 1dd9433 from release 1.1's 930,339 um2 plus the phase cap change's synthesized growth) is met at 1,079,846 um2.
- Register clock spread (0.601 ns against 0.5 ns): 31 `align_ctrl` flops come late behind `clkfan_5`, a buffer of the fanout split after the tree that drives two groups of leaves 380 um apart, and the parser's `lw_data` flops behind group gate `g_head_data[1]` come early. Removing a padding buffer ahead of each late leaf and adding one to the early gate's balance chain would give about 0.485 ns (estimated, not timed). The fourth layout's fanout split groups loads by place, and its final ECO takes pads off late leaves; not yet measured there.
- Hold cells: 764 `hold*` cells against release 1.2's target of fewer than 688 (843 in the repaired layout, 554 in the record run of 611f803). The receiver's input registers carry five or six delay cells each, and the parser's input word three to five.
- Spare distance: in the third layout 51 fill and decap cells near (1,290 to 1,324, 2,251) um, at the top end of the channel between the top SRAMs, lie up to 209.1 um from the nearest spare group, against 200 um (209.6 um in the repaired layout). The fourth layout fixes a group there.
- The setup goal of 0.85 ns is met at +0.904 ns, on the serializer decider's gate enable from `frame_pending` (the final ECO and the last round repair setup to 0.9 ns, commits b1632c8 and c778216); with the GDS fill extracted the worst setup is +0.707 ns, on the same gate from `launch_cycle` (`fill_timing`).
- The measured group savings (`runs/group_savings_1_2.rst`) compare release 1.1's record run with the power table of `build/signoff/record13` (`runs/power_release_1_2.rst`), not with the phase cap layout's (`runs/power_phase_cap_1_2.rst`); release 1.1's power run and database are no longer on this machine, so the savings cannot be measured again without rebuilding release 1.1.
- The path from `rx_data[2]` to its capture flop carries delay cells, since the capture flops hang on the `rx_clk` tree while the input's minimum delay is 0; no short `rx_clk` branch was built for them (review finding 5).
- The fire port's delay cells (198 in the repaired layout, four to six ahead of each pad, `flow/scripts/fire_hold.tcl`) remain: the output pads rise about 0.8 ns slower than they fall into 8 pF against the forwarded `tx_clk` and a minimum output delay of 0. Clocking the `tx_clk` divider earlier would take most of them out, but it would move that flop outside the register clock spread; it was not tried.
- `RX_OVERFLOW` is not set when `sys_clk` stays stopped until the receiver's loss pulses on `rx_clk` have ended, although the interface says that every lost word sets it. The overflow test restarts `sys_clk` during the packet and does not cover that case.
- The sign-off's own mutant draw of the phase cap change's RTL (commits ec4087a and 2f6dd1e) caught 27 of 30 and 18 of 20 of control, with lines at 99.56% and branches at 99.30%. Survivors 4, 15 and 22 and control survivors 105 and 108 are caught by a unit bench, proved, or shown equivalent by reading the RTL in `runs/mutants.rst` (22, the free gate's `SCE` stuck at 1, changes nothing since its `GATE` is tied high).
- Known limitations (specification, section Known limitations): the fire buffer has no flag for a word written before it was read (the lanes' start delay rules it out, and a simulation assertion checks it); the serializer's stall branch is reached by no test.
- The mode and gain fields are read by every lane from one register each.
- Sign-off's timing has no fill in its extraction, since OpenRCX passes over fill in the database; the project's `fill_timing` check stands beside it.
- The chip bench runs at 6 lanes only in CI; the 8-lane runs of the bench and the unit benches were made by hand from copies of the tree (`runs/phase_cap_1_2.rst`), and `resid_ctrl_tb` fails at 8 lanes, as it did before the change.

Release 1.1's figures are from commit 47319ca and the runs it names; release 1.2's record-run figures before the repairs from commit 611f803 and `build/signoff/record13`; the repaired layout's record figures from commit 0044fcd and `build/signoff/record15`; the repairs' test figures from commit a7ab712 (`runs/repairs_1_2.rst`); the phase cap change's test, synthesis, placement and first layout figures from commits 06ce921 to ec4087a, the decider start's test and the third layout's stage figures from commits 2f6dd1e and b1632c8, and the third layout's record figures from commit ea82d24 and `build/signoff/record16` (`runs/phase_cap_1_2.rst`); the fourth layout's stage figures are from the commits named in its section of that record, up to the commit that carries them. The README is updated with each landing.

## Test command

```
make ci
```

This runs, in order: the reference model's self-test and the check that the committed cases are what it writes, the unit benches (`tests/unit`, nine), the formal proofs (`tests/formal`, three), the comparison of the RTL with release 1.1's, to which `tests/compare/release_fixes.patch` and `tests/compare/release_phase_cap.patch` first apply the same repairs and the phase cap change in release 1.1's style (`tests/compare`, 19 runs, which needs the checkout's git history), the sign-off command on the lock, the design description, the testbench, coverage and mutants (`signoff run signoff/chinook.toml --only lock,design,bench,coverage,mutants`), synthesis and the flow through global placement with its own checks for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, `signoff run --early` on the placed database, and the floorplan and scan check (`flow/scripts/check_floorplan.tcl`). It needs the tools of this machine image: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with slang, Verilator, Icarus Verilog, SBY, KLayout, Python 3, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/chinook.toml` is signed off.

Other targets: `make synth`, `make floorplan`, `make place`, `make scan`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`, `make eco_final`, `make eco_gds`, `make eco_fix` and `make eco_fix_gds` (the flow stages, each redone when the content of its inputs changes; `ECO_VARIANT` names the final ECO's variant and `FIX_VARIANT`, by default that name with `fix`, the last round's), `make signoff` (the whole flow to the last round's GDS, the sign-off command on it, and the own checks in `flow/checks/`, `flow/scripts/fill_timing.py` and `tests/netlist/`), `make fill_timing` (every mode and corner timed with the GDS fill extracted), `make scan_shift`, `make four_state` and `make mbist_netlist` (the netlist simulations), `make views` and `make check_views` (hand-off views and their read-back), `make formal` (the proofs), `make compare` and `make compare_spoils` (the release comparison, and the same on RTL with a spoiled or merged group enable, which must fail), `make checks_bad_inputs`, `make pad_list_bad_inputs`, `make mbist_bad_inputs`, `make sram_read_bad_inputs` and `make netlist_bad_inputs` (each own check on spoiled copies of the chip's files), `make unit` (unit benches), `make cases` (regenerates `tests/cases/` from the reference model) and `make model-test` (the model's self-test).

`flow/scripts/judge_tree.tcl` reads a stage's database (with `JUDGE_CAP_SCALE=1.12` on the global route, as sign-off scales the slow corner) and reports the register clock arrivals by gate, band buffer and band, the gates' output slew, the clock slew and the tree's power; `flow/scripts/power_table.py`, `flow/scripts/group_list.py`, `flow/scripts/exception_table.py` and `flow/scripts/worst_paths.py` write the power, register group, exception and worst-path records in `runs/` from a sign-off output, and `flow/checks/hold_on_setup.py` counts the delay cells on the 100 worst setup paths of each mode.

Build output goes to `build/`, which you can make a link to a cache folder.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file; `chinook` is the top with pads, `chinook_core` the core |
| `tb/` | the top-level testbench `chinook_tb`, twelve runs, and `tb/pending`, the list of open items |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated bench cases (`model/chinook_model.py cases tests/cases`) |
| `tests/unit/` | unit benches of single units, the clock gate comparison, the input events, the residual controller, the end of a sheet and the SRAM wrapper's gated read register |
| `tests/compare/` | the release 1.1 RTL beside the current RTL on every bench run, compared on the pins, the SRAM pins, the core's signals and every register |
| `tests/formal/` | SBY proofs of the synchronizer reset, the parser's line number and the align write tag |
| `tests/netlist/` | scan shift, MBIST and four-state simulations of the final netlist |
| `tests/checks/` | spoilers of the chip's own database, GDS and netlist that each own check is seen to fail on |
| `flow/` | ORFS settings, SDC by mode, and the Tcl hooks for pads, macros, grid, scan and the clock tree |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
