# Chinook-NCS

Chinook-NCS is the nozzle-compensation and drop-scheduling controller for one module of a page-wide inkjet print bar. It takes image lines and configuration from the bar's FPGA on a 16-bit, 100 MHz link, hides missing and weak nozzles by moving their density to neighbours and to the next line, holds each of 16 fire phases under its programmed count, and streams each line to the drive chips on 24 lanes with eight phase strobes. It is one flat chip in IHP SG13G2 at 117.5 MHz: a 77-pad ring, seven 512x64 SRAMs and about 32,000 standard cells.

![routed layout](runs/routed_layout.png)

The design is documented in `doc/`: the specification (`doc/spec.rst`), the pins, packets, registers and frames (`doc/interface.rst`) and the design review table (`doc/design_review.rst`).

## Status

The figures below come from the runs named in the last column; `runs/runs.csv` lists every run, and the picture is the routed chip after the final ECO (`runs/second_pass.rst`). The design is **not signed off**: the last whole sign-off run (`make signoff`, variant `eco2`, output `build/signoff/chinook_eco2`) ended in SIGNOFF FAIL, and each of its misses stands in `signoff/pending` with its figure and cause.

| target | specification | measured | run |
|---|---|---|---|
| lanes, cells | `LANES` 6 to 8, nearest 32,000 cells | `LANES` 6: 38,714 cells without buffers (50,649 with) at synthesis | `runs/lanes.rst`, commit 6bc23bd |
| throughput | `line_cycles` at most 8,192/`LANES` + 80 (1,445) and 1,468 | 1,381 | `+test=workload`, sign-off goals |
| bench, gate-level | every run passes, on RTL and on both netlists | 12 of 12 on RTL; gatesim 24 of 24 | last sign-off run |
| coverage | 90% of lines and branches | 99.6% lines, 99.4% branches | last sign-off run, `runs/mutants.rst` |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 (four survivors listed) | `runs/mutants.rst` |
| setup at placement, slow corner, OCV 5%, 0.25 ns | worst slack no worse than -0.43 ns | +1.157 ns, TNS 0 (ideal clocks) | `runs/placement_lanes6.rst`, d4a7221 |
| utilization | 52% at RTL freeze | 50% after placement, core 1,900 um, die 2,600 um | `runs/second_pass.rst` |
| setup, every mode, slow corner | no negative slack | -0.698 ns on 3 endpoints in func and mbist (`base_units[0]` to `windows_on`, a net that detours around an SRAM row); met in shift | last sign-off run |
| hold, every mode and corner | no negative slack | met in func, shift and mbist | last sign-off run |
| port skew at the fire registers | 0.5 ns from the mean | 1.12 ns: sign-off traces each scan-out mux to both inputs, and the chains end on late gated registers | last sign-off run, open |
| clock slew at register pins, typical | 150 ps | 127 of 7,423 pins over, worst 460 ps on a spare flop | last sign-off run, open |
| slew, capacitance | Liberty's limits | 1 slew pin (`u_pad_test_mode/p2c` 1.64 ns against the pad's 1.2) and 3 capacitance pins (worst 337.5 fF against 300) at the slow corner | last sign-off run |
| idle power | at most 15% of print power | 19.63% (10.42 mW idle against 53.07 mW print) on the routed chip; 9.5% in the preview without a clock tree | `flow/checks/idle_power.py` in `make signoff` |
| static IR drop | 1.6% at the workload's power | 0.45% on VDD, 0.42% on VSS | last sign-off run |
| DRC | zero | clean: the kit's deck finds nothing outside the kit's pad cells, density included | last sign-off run |
| LVS, antennas | clean | LVS passed; no antenna violation | last sign-off run |
| crossings, equivalence | every crossing listed, netlists equal | passed | last sign-off run |
| scan shift | every chain shifts | 8 of 8 chains (905 to 907 flops), 0 wrong or unknown bits | `make scan_shift` |
| four-state run | no output unknown after reset | passed, 0 unknown samples | `make four_state` |
| decap gaps | no filler-only gap over 5 um | 4.80 um | `flow/checks/decap_gaps.py` |
| spare groups | within 200 um of every cell | 185.7 um, 57 groups | `flow/checks/spare_distance.py` |
| TM2.bR spacing | 5 um beside wide TopMetal2 over 50 um | 0 places | `flow/checks/tm2_spacing.py` |

### RTL freeze

The RTL is frozen at commit 215a34d: nothing under `rtl/` has changed since. A later change to it goes in as an ECO on the routed database, with its patch and its own sign-off configuration. At freeze the design has these figures:

| figure | value | source |
|---|---|---|
| synthesized cells | 40,340, of them 7 SRAMs and 77 pads | `1_2_yosys.v` of the base variant |
| standard-cell area after synthesis | about 0.65 mm2 (2.81 mm2 with the pads and SRAMs) | synthesis report |
| SRAM area | 1.051 mm2 (seven 512x64) | synthesis report |
| core | 1,900 x 1,900 um (3.61 mm2), centred | `flow/config.mk` |
| die | 2,600 x 2,600 um (6.76 mm2) | `flow/config.mk` |
| utilization | 50% after placement (SRAMs included) | placement log |

### Closed

- Specification, interface and design review table, the reference model and its generated cases.
- RTL of every unit, the padded top with 77 pads, and the testbench with twelve runs, all passing with coverage and mutants above their bars, on RTL and on the synthesized and final netlists.
- Constraints for `func`, `shift` and `mbist`, the flow on the designed floorplan (SRAM rows, pad ring, power grid, scan flops), and the CI checks of the floorplan, scan, supply and macro targets.
- The full flow to a routed, filled GDS with the seal ring: scan chains that start on the receiver's tree, clock trees, lockup latches settled on the built tree, decap, spare groups, a repair on the extraction at sign-off's RC corners, and a final ECO. Hold, crossings, equivalence, LVS, placement, macros, grid, power and the constraint checks pass at sign-off.
- The scan shift simulation through the eight chains (design review DR-6) and the four-state Icarus run of the final netlist.
- Activ, GatPoly and metal fill of our own (`flow/scripts/fill_tiles.py`) ahead of the kit's metal fill, with its own density check.

### Open

Items open, with their figures, are in `signoff/pending`; in short:

- Setup misses by 0.698 ns at the slow corner on 3 endpoints, and 3 pins exceed 300 fF: nets that detour around the SRAM rows after routing. The final ECO upsizes their drivers, which does not raise the 300 fF limit; a buffer on each such net is the next step.
- The `test_mode` pad drives a 3.8 mm net (slew 1.64 ns against the pad's 1.2); it needs a buffer near the pad.
- Port skew (1.12 ns) and clock slew on 127 register pins (spare flops and leaves whose buffer sits up to 500 um away) are open. Both fixes were tried in the final ECO and did not route; they belong in the scan and clock tree stages (`runs/second_pass.rst`).
- Idle power is 19.6% of print power on the routed chip against 15%: the clock tree above the gates runs between sheets.
- The locked routing limit counts the 59 signal ports, which are the pads' bond pins on TopMetal2. The requirement routes signals on Metal1 to Metal5, so the limit misstates it for a padded chip; the row stays pending.
- The clock tree builder balances each clock gate's subtree by itself, so register clock arrivals spread from about 2.2 to 5.5 ns at the slow corner, and the repair after the tree adds 1,867 hold buffers (`runs/second_pass.rst`). No setting of the tree builder narrowed it, and a balancing script of our own was dropped after OpenROAD aborted on it.
- No runs/signoff.csv yet: no run is yet worth recording with `--record`.
- The phase cap decides each drop before the line's phase totals are known (design review R2-1), so a line with its drops in the first half can lose drops that a line-wide count would keep.
- Four mutants survive; `runs/mutants.rst` gives why no pin-level run can catch them.
- The die is 2,600 um, larger than the plan's 2,450 um, because the cells take 0.80 mm2 rather than 0.6 (`runs/floorplan_size.rst`).

These figures are from commit dbf9af1 (flow scripts; the RTL is that of 215a34d) and the runs it names; the README is updated with each landing.

## Test command

```
make ci
```

This runs, in order: the sign-off command on the lock, the design description and the testbench (`signoff run signoff/chinook.toml --only lock,design,bench`), synthesis and the flow through global placement with its own checks for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, `signoff run --early` on the placed database, and the floorplan and scan check (`flow/scripts/check_floorplan.tcl`). It needs the tools of this machine image: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with slang, Verilator, Python 3, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/chinook.toml` is signed off.

Other targets: `make synth`, `make floorplan`, `make place`, `make scan`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`, `make eco_final` and `make eco_gds` (the flow stages, each redone when the content of its inputs changes), `make signoff` (the whole flow to the final ECO's GDS, the sign-off command on it, and the own checks in `flow/checks/` and `tests/netlist/`), `make scan_shift` and `make four_state` (the netlist simulations), `make views` (hand-off views), `make unit` (unit benches), `make cases` (regenerates `tests/cases/` from the reference model) and `make model-test` (the model's self-test).

Build output goes to `build/`, which you can make a link to a cache folder.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file; `chinook` is the top with pads, `chinook_core` the core |
| `tb/` | the top-level testbench `chinook_tb`, twelve runs |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated bench cases (`model/chinook_model.py cases tests/cases`) |
| `tests/unit/` | unit benches of single units |
| `tests/netlist/` | scan shift and four-state simulations of the final netlist |
| `tests/checks/` | bad inputs that each own check is seen to fail on |
| `flow/` | ORFS settings, SDC by mode, and the Tcl hooks for pads, macros, grid and scan |
| `signoff/` | sign-off configuration, the locked limits, and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |
