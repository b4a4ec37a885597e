# Chinook-NCS

Chinook-NCS is the nozzle-compensation and drop-scheduling controller for one module of a page-wide inkjet print bar. It takes image lines and configuration from the bar's FPGA on a 16-bit, 100 MHz link, hides missing and weak nozzles by moving their density to neighbours and to the next line, holds each of 16 fire phases under its programmed count, and streams each line to the drive chips on 24 lanes with eight phase strobes. It is one flat chip in IHP SG13G2 at 117.5 MHz: a 77-pad ring, seven 512x64 SRAMs and about 32,000 standard cells.

![routed layout](runs/routed_layout.png)

The design is documented in `doc/`: the specification (`doc/spec.rst`), the pins, packets, registers and frames (`doc/interface.rst`) and the design review table (`doc/design_review.rst`).

## Status

The figures below come from the runs named in the last column; `runs/runs.csv` lists every run, and the picture is the routed chip of the first pass (`runs/first_pass.rst`). The design is **not signed off**: the only complete sign-off run, on the first pass, ended in SIGNOFF FAIL, and its misses are listed in `signoff/pending`. Figures of the commit that sets the RTL's clock gating (`runs/idle_power.rst`) are previews unless a run says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| lanes, cells | `LANES` 6 to 8, nearest 32,000 cells | `LANES` 6: 38,714 cells without buffers (50,649 with) at synthesis | `runs/lanes.rst`, commit 6bc23bd |
| throughput | `line_cycles` at most 8,192/`LANES` + 80 (1,445) and 1,468 | 1,381 | `+test=workload`, `make function_ci` at d4a7221 |
| bench | every run passes | 12 of 12 | `make function_ci` |
| coverage | 90% of lines and branches | 99.6% lines, 99.4% branches | `make function_ci`, runs/mutants.rst |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 (four survivors listed) | runs/mutants.rst |
| setup at placement, slow corner, OCV 5%, 0.25 ns | worst slack no worse than -0.43 ns | +1.157 ns, TNS 0 (ideal clocks) | `runs/placement_lanes6.rst`, d4a7221 |
| utilization | 52% at RTL freeze | 51.3% after global placement, core 1,900 um, die 2,600 um | `runs/placement_lanes6.rst` |
| constraints | locked clocks and port budgets, no unconstrained endpoint | early sign-off PARTIAL, no failure (lock, sdc, constrained, exceptions) | `make signoff_early` |
| setup, func, slow corner after routing | no negative slack | first pass -2.03 ns at sign-off; after the repair on extracted wires +0.376 ns in the flow (nominal RC) and -0.302 ns on 4 endpoints at sign-off | `runs/first_pass.rst`, d4a7221, open |
| hold, all modes, fast corner | no negative slack | func +0.055 ns in the flow; shift -1.26 ns at sign-off (scan inputs not repaired in shift) | `runs/first_pass.rst`, open |
| idle power | at most 15% of print power | 9.5% in a preview on the synthesized netlist with clock gates on enabled flops (44.4% without) | `runs/idle_power.rst`, open until measured on the routed chip |
| static IR drop | 1.6% at the workload's power | 0.76% at 117.9 mW over the print window | first sign-off run, first pass |
| DRC | zero | only the density rules AFil.g, GFil.g and M*Fil.h fail (fill of Activ and GatPoly left out) | first pass, open |
| LVS, antennas | clean | LVS and antenna passed on the first pass | first pass |
| decap gaps | no filler-only gap over 5 um | 4.80 um | `flow/checks/decap_gaps.py`, first pass |
| spare groups | within 200 um of every cell | 185.6 um, 60 groups | `flow/checks/spare_distance.py`, first pass |
| TM2.bR spacing | 5 um beside wide TopMetal2 over 50 um | 0 places | `flow/checks/tm2_spacing.py`, first pass |

### Closed

- Specification, interface and design review table, the reference model and its generated cases.
- RTL of every unit, the padded top with 77 pads, and the testbench with twelve runs, all passing with coverage and mutants above their bars.
- Constraints for `func`, `shift` and `mbist`, the flow through placement on the designed floorplan (SRAM rows, pad ring, power grid, scan flops), and the CI checks of the floorplan, scan, supply and macro targets.
- A first full pass to a routed, filled GDS with a seal ring, scan chains, clock trees, decap and spare groups, and one full sign-off run on it.

### Open

The RTL is not frozen yet. Items open, with their figures, are in `signoff/pending`; in short:

- Setup after routing misses by 0.302 ns at sign-off (slow corner, 1.12 times capacitance) on paths from `align_ctrl.write_known` that detour around the `u_map_ram0` row; the flow's repair used nominal RC.
- Hold in `shift` misses on the scan inputs and `rx_data`; `flow/scripts/shift_hold.tcl` repairs it in a second pass that has not been signed off.
- Slew and capacitance on long nets across the SRAM rows, port skew of one `phase_strobe` register (0.536 ns against 0.5), clock slew on the spare flops, and one gate-level run in test mode (`+test=mbist`) are open; fixes for the last two are in the scripts and not yet signed off.
- Density DRC: the kit's Activ and GatPoly fill was left out for its run time.
- The locked routing limit counts the 59 signal ports, which are the pads' bond pins on TopMetal2. The requirement routes signals on Metal1 to Metal5, so the limit misstates it for a padded chip; the row stays pending.
- Idle power is a preview only, and the clock gates on enabled flops (synthesis) and the SRAM wrapper's read enable are not yet through a routed pass.
- Not yet written: the scan shift simulation through the eight chains and the four-state Icarus simulation of the final netlist. `flow/checks/clock_slew.py` fails because no SDC sets a clock-path slew limit.
- The phase cap decides each drop before the line's phase totals are known (design review R2-1), so a line with its drops in the first half can lose drops that a line-wide count would keep.
- Four mutants survive; `runs/mutants.rst` gives why no pin-level run can catch them.
- The die is 2,600 um, larger than the plan's 2,450 um, because the cells take 0.80 mm2 rather than 0.6 (`runs/floorplan_size.rst`).

These figures are from commit 215a34d and the runs it names; the README is updated with each landing.


## Test command

```
make ci
```

This runs, in order: the sign-off command on the lock, the design description and the testbench (`signoff run signoff/chinook.toml --only lock,design,bench`), synthesis and the flow through global placement with its own checks for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, `signoff run --early` on the placed database, and the floorplan and scan check (`flow/scripts/check_floorplan.tcl`). It needs the tools of this machine image: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with slang, Verilator, Python 3, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/chinook.toml` is signed off.

Other targets: `make synth`, `make floorplan`, `make place`, `make scan`, `make cts`, `make grt`, `make route`, `make eco`, `make final` and `make gds` (the flow stages, each redone when the content of its inputs changes), `make signoff` (the whole sign-off and the own checks in `flow/checks/`), `make views` (hand-off views), `make unit` (unit benches), `make cases` (regenerates `tests/cases/` from the reference model) and `make model-test` (the model's self-test).

Build output goes to `build/`, which you can make a link to a cache folder.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file; `chinook` is the top with pads, `chinook_core` the core |
| `tb/` | the top-level testbench `chinook_tb`, twelve runs |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated bench cases (`model/chinook_model.py cases tests/cases`) |
| `tests/unit/` | unit benches of single units |
| `flow/` | ORFS settings, SDC by mode, and the Tcl hooks for pads, macros, grid and scan |
| `signoff/` | sign-off configuration, the locked limits, and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |
