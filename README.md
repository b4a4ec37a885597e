# Chinook-NCS

Chinook-NCS is the nozzle-compensation and drop-scheduling controller for one module of a page-wide inkjet print bar. It takes image lines and configuration from the bar's FPGA on a 16-bit, 100 MHz link, hides missing and weak nozzles by moving their density to neighbours and to the next line, holds each of 16 fire phases under its programmed count, and streams each line to the drive chips on 24 lanes with eight phase strobes. It is one flat chip in IHP SG13G2 at 117.5 MHz: a 77-pad ring, seven 512x64 SRAMs and about 32,000 standard cells.

![placed layout](runs/layout_place.png)

The design is documented in `doc/`: the specification (`doc/spec.rst`), the pins, packets, registers and frames (`doc/interface.rst`) and the design review table (`doc/design_review.rst`).

## Status

STATUS_TABLE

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
