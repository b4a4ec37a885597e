# Chinook-NCS

**Release 1.0 (commit 900b189): the sign-off command's release run ended in SIGNOFF PASS, but 1 of the project's own checks fails,** the spread of the sys_clk register clock arrivals (0.731 ns at the slow corner against the specification's 0.5 ns). The release therefore stands as signed off by the sign-off command with that item open, listed under Open below and in `signoff/pending`.

Chinook-NCS is the nozzle-compensation and drop-scheduling controller for one module of a page-wide inkjet print bar. It takes image lines and configuration from the bar's FPGA on a 16-bit, 100 MHz link, hides missing and weak nozzles by moving their density to neighbours and to the next line, holds each of 16 fire phases under its programmed count, and streams each line to the drive chips on 24 lanes with eight phase strobes. It is one flat chip in IHP SG13G2 at 117.5 MHz: a 77-pad ring, seven 512x64 SRAMs and about 32,000 standard cells.

![routed layout](runs/routed_layout.png)

The design is documented in `doc/`: the specification (`doc/spec.rst`), the pins, packets, registers and frames (`doc/interface.rst`), the pad list (`doc/pads.rst`, generated from the layout), the integration notes for the print bar (`doc/integration.rst`) and the design review table (`doc/design_review.rst`).

## Status

Release 1.0 is the routed, filled GDS of variant `eco3fix`, built from commit 900b189. Its sign-off run is `make signoff ECO_VARIANT=eco3 SIGNOFF_ARGS="--release -j 8" SIGNOFF_OUT=build/signoff/release` from a clean checkout of that commit with `build/` linked to the shared build folder, so every stage was found up to date by its content stamps. It ended in `SIGNOFF PASS chinook: 30 passed; not applicable: frozen, rebuilt, levels, faults`, and 1 own check failed (`clock_arrivals`, 0.731 ns against 0.5); every other own check passed. The main figures are recorded in `runs/signoff.csv`, written by the `--record` run of the final ECO before the last round (variant `eco3`, output `build/signoff/chinook_eco3`). `runs/third_pass.rst` tells how this pass closed setup, slew, capacitance, port skew, clock slew and idle power, and `runs/runs.csv` lists every run. The picture is the routed chip of the final ECO.

| target | specification | measured | run |
|---|---|---|---|
| lanes, cells | `LANES` 6 to 8, nearest 32,000 cells | `LANES` 6: 40,875 logic cells (53,106 with the buffers that the floorplan removes) | release run (`synth_cells`, `logic_cells`) |
| throughput | `line_cycles` at most 8,192/`LANES` + 80 (1,445) and 1,468 | 1,381 | release run, `+test=workload`, goals |
| bench, gate-level | every run passes, on RTL and on both netlists | 12 of 12 on RTL; gatesim 24 of 24 | release run |
| coverage | 90% of lines and branches | 99.06% lines, 98.53% branches | release run |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20; each survivor has a test, a proof or a reason in `runs/mutants.rst` | release run |
| utilization, die | 52% at RTL freeze; die at most 6,760,000 um2 | 56.61% of the 1,900 um core (own check); die 2,600 um square | release run, goals |
| setup, every mode, slow corner | no negative slack | +1.134 ns worst (func and mbist) | release run |
| hold, every mode and corner | no negative slack | +0.038 ns worst | release run |
| port skew at the fire registers | 0.5 ns from the mean | met; each chain ends on its fire register, no scan-out mux | release run (`clocks`) |
| clock slew at register pins, typical | 150 ps | met on every register clock pin | release run (`clocks`) |
| slew, capacitance, fanout | Liberty's limits | met in every mode and corner | release run (`electrical`) |
| sys_clk register clock spread, slow | 0.5 ns (specification, Clock skew budget) | 0.731 ns over 7,204 registers (flops 3.51 to 4.19 ns, a lockup latch at 4.24 ns); SRAM clocks at most 1.331 ns early (limit 1.5) | `flow/checks/clock_arrivals.py` in the release run, open |
| hold buffers | as few as the tree allows | 434 cells named `hold*`, 606 delay cells in all (1,867 hold buffers in the second pass) | `flow/checks/clock_arrivals.py` |
| idle power | at most 15% of print power | PASS: idle 7.70 mW against print 86.45 mW, 8.91% (standard cells, typical corner, workload windows) | `flow/checks/idle_power.py` in the release run |
| power at print | no limit | 109.7 mW in all (standard cells 86.45 mW, clock network 47.0 mW, SRAMs 7.3 mW, pads 15.9 mW) | release run (`power`) |
| static IR drop | 1.6% at the workload's power | 0.69% | release run |
| DRC | zero | clean, density included | release run |
| LVS, antennas | clean | LVS passed; no antenna violation | release run |
| crossings, equivalence | every crossing listed, netlists equal | passed | release run |
| signal routing layers | Metal1 to Metal5 | 0 signal nets above Metal5 | `flow/checks/signal_layers.py` |
| scan shift | every chain shifts | 8 of 8 chains (931 or 932 flops each), 0 wrong or unknown bits | `make scan_shift` in the release run |
| MBIST, final netlist | every SRAM passes | 7 of 7 collars pass March C- (6 elements, 5,120 operations each), done at cycle 5,130 of 6,000 | `make mbist_netlist` in the release run |
| four-state run | no output unknown after reset | passed, 0 unknown samples | `make four_state` |
| decap gaps | no filler-only gap over 5 um | 4.80 um | `flow/checks/decap_gaps.py` |
| spare groups | within 200 um of every cell | 183.0 um, 57 groups | `flow/checks/spare_distance.py` |
| TM2.bR spacing | 5 um beside wide TopMetal2 over 50 um | 0 places | `flow/checks/tm2_spacing.py` |
| pad list | agrees with the layout | 77 pads, 0 differences | `flow/scripts/pad_list.py --check` |

### RTL

The RTL was frozen at commit 215a34d and changed after freeze for the root clock gates of the plan (the idle power and clock arrivals of the second pass called for it, `runs/third_pass.rst`), reviewed by working failing cases through it (design review R3-1 to R3-11), and for two bugs that failing unit benches showed (an overflow after a status clear was not reported again, and an early LAST line was dropped with its flag). The RTL of the release is that of commit 2fa98b6.

### Closed

- Specification, interface, pad list, integration notes and design review table, the reference model and its generated cases.
- RTL of every unit with nine root clock gates, the padded top with 77 pads, and the testbench with twelve runs, all passing with coverage and mutants above their bars, on RTL and on the synthesized and final netlists. Unit benches (six) and two formal proofs (`tests/formal`).
- Constraints for `func`, `shift` and `mbist`, the flow on the designed floorplan (SRAM rows, pad ring, power grid, scan flops), and the CI checks of the floorplan, scan, supply and macro targets.
- The full flow to a routed, filled GDS with the seal ring: scan chains that start on the receiver's tree and end on the fire registers, spare groups on the nearest gated clock, clock trees with the root gates' subtrees balanced on placement and again on the extraction, lockup latches settled on the built tree, long-net buffering in every repair, decap, a repair on the extraction at sign-off's RC corners, a final ECO and a last repair round.
- Hand-off views (`make views`, read back by `make check_views`, `runs/views.rst`).

### Open

Items open, with their figures, are in `signoff/pending`; in short:

- The sys_clk registers' clock arrivals spread by 0.731 ns at the slow corner against the specification's 0.5 ns (own check `clock_arrivals`). The root gates' subtrees agree within 0.1 ns, and the rest is the spread inside the lane and align subtrees. A leaf-level balance after the tree has not been tried (`runs/third_pass.rst`).
- The phase cap decides each drop before the line's phase totals are known (design review R2-1), so a line with its drops in the first half can lose drops that a line-wide count would keep.
- Mutant survivors: `resid_ctrl.sv:203` (`read_issue` stuck at 1) has neither a test nor a proof; `rx_frontend.sv:53` (`rx_overflow` never rises) is killed by `tests/unit/input_events_tb.sv` but not by the chip bench, which never overflows; the `align_ctrl.sv` tag survivor rests partly on reasoning (`runs/mutants.rst`). The early-LAST fix in `align_ctrl` is checked by no bench in the repository.
- Known limitations (specification, section Known limitations): the fire FIFO has no overflow flag, which cannot fill at 6 lanes; the serializer's stall branch is reached by no test.
- The mode and gain fields are read by every lane from one register each; per-lane copies were merged back by synthesis. Timing is met with the long-net buffering.
- Fill coupling is not timed: the SPEF is extracted before the metal fill.
- Idle power is met (8.7% on the eco run) at the cost of print power: without gates on groups of flops the standard cells take about 86 mW in print against 53 mW in the second pass, 47 mW of it in the clock network.

These figures are from commit 900b189 and the runs it names; the README is updated with each landing.

## Test command

```
make ci
```

This runs, in order: the reference model's self-test and the check that the committed cases are what it writes, the unit benches, the formal proofs (`tests/formal`), the sign-off command on the lock, the design description, the testbench, coverage and mutants (`signoff run signoff/chinook.toml --only lock,design,bench,coverage,mutants`), synthesis and the flow through global placement with its own checks for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, `signoff run --early` on the placed database, and the floorplan and scan check (`flow/scripts/check_floorplan.tcl`). It needs the tools of this machine image: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with slang, Verilator, Python 3, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/chinook.toml` is signed off.

Other targets: `make synth`, `make floorplan`, `make place`, `make scan`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`, `make eco_final`, `make eco_gds`, `make eco_fix` and `make eco_fix_gds` (the flow stages, each redone when the content of its inputs changes; `ECO_VARIANT` names the final ECO's variant and `FIX_VARIANT`, by default that name with `fix`, the last round's), `make signoff` (the whole flow to the last round's GDS, the sign-off command on it, and the own checks in `flow/checks/` and `tests/netlist/`), `make scan_shift`, `make four_state` and `make mbist_netlist` (the netlist simulations), `make views` and `make check_views` (hand-off views and their read-back), `make formal` (the proofs), `make checks_bad_inputs`, `make pad_list_bad_inputs`, `make mbist_bad_inputs` and `make netlist_bad_inputs` (each own check on spoiled copies of the chip's files), `make unit` (unit benches), `make cases` (regenerates `tests/cases/` from the reference model) and `make model-test` (the model's self-test).

Build output goes to `build/`, which you can make a link to a cache folder.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file; `chinook` is the top with pads, `chinook_core` the core |
| `tb/` | the top-level testbench `chinook_tb`, twelve runs |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated bench cases (`model/chinook_model.py cases tests/cases`) |
| `tests/unit/` | unit benches of single units, the clock gate comparison and the input events |
| `tests/formal/` | SBY proofs of the synchronizer reset and the parser's line number |
| `tests/netlist/` | scan shift, MBIST and four-state simulations of the final netlist |
| `tests/checks/` | spoilers of the chip's own database, GDS and netlist that each own check is seen to fail on |
| `flow/` | ORFS settings, SDC by mode, and the Tcl hooks for pads, macros, grid and scan |
| `signoff/` | sign-off configuration, the locked limits, and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |
