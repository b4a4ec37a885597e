# Chinook-NCS

Chinook-NCS is the nozzle-compensation and drop-scheduling controller for one module of a page-wide inkjet print bar. It takes image lines and configuration from the bar's FPGA on a 16-bit, 100 MHz link, hides missing and weak nozzles by moving their density to neighbours and to the next line, holds each of 16 fire phases under its programmed count, and streams each line to the drive chips on 24 lanes with eight phase strobes. It is one flat chip in IHP SG13G2 at 117.5 MHz: a 77-pad ring, seven 512x64 SRAMs and about 32,000 standard cells.

![placed layout](runs/layout_place.png)

The design is documented in `doc/`: the specification (`doc/spec.rst`), the pins, packets, registers and frames (`doc/interface.rst`) and the design review table (`doc/design_review.rst`).

## Status

The figures below come from the runs named in the last column; `runs/runs.csv` lists every run. The design is **not signed off**: no run of `signoff run signoff/chinook.toml` has given `SIGNOFF PASS`, and the routed chip's sign-off is still open.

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
| setup and hold, all modes, slow and fast corners | closed | not yet measured on a routed chip | open |
| idle power | at most 15% of print power | about 45% in a preview on the synthesized netlist without clock gates on enabled flops | open, see Open items |
| static IR drop | 1.6% at the workload's power | not yet measured | open |
| DRC, LVS, antennas, seal ring, fill | clean | not yet run | open |
| decap gaps | no filler-only gap over 5 um | check written (`flow/checks/decap_gaps.py`), not yet run on the routed chip | open |
| spare groups | within 200 um of every cell | 184.9 um on a trial of the hook at placement | open on the routed chip |

### Closed

- Specification, interface and design review table, the reference model and its generated cases.
- RTL of every unit, the padded top with 77 pads, and the testbench with twelve runs, all passing with coverage and mutants above their bars.
- Constraints for `func`, `shift` and `mbist`, the flow through placement on the designed floorplan (SRAM rows, pad ring, power grid, scan flops), and the CI check of the floorplan and scan targets.

### Open

OPEN_ITEMS


## Test command

```
make ci
```

This runs, in order: the sign-off command on the lock, the design description and the testbench (`signoff run signoff/chinook.toml --only lock,design,bench`), synthesis and the flow through global placement with its own checks for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, `signoff run --early` on the placed database, and the floorplan and scan check (`flow/scripts/check_floorplan.tcl`). It needs the tools of this machine image: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with slang, Verilator, Python 3, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/chinook.toml` is signed off.

Other targets: `make synth`, `make floorplan`, `make place` (the flow stages, each redone when the content of its inputs changes), `make cases` (regenerates `tests/cases/` from the reference model), `make model-test` (the model's self-test).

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
