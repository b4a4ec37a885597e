Mutants and coverage on the RTL
===============================

You repeat this run with ``make function_ci``, which calls ``signoff run signoff/chinook.toml --only lock,design,bench,coverage,mutants``. The figures below are from the run on the RTL with ``LANES`` = 6 (the commit that sets ``LANES`` to 6). It took 2.5 minutes on 15 cores.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
   * - bench
     - 12 of 12 runs pass
     - every run
   * - coverage
     - lines and branches above 99% (earlier run at 8 lanes: 99.6% and 99.4%)
     - 90%
   * - mutants, all modules
     - 29 of 30 caught
     - 26
   * - mutants, control logic
     - 17 of 20 caught (92 more set aside by the command's rule for idle RAM pins, unused reads and scan)
     - 14

Survivors
---------

The RTL around each survivor was read. None of them can change a pin of the chip under the conditions that the interface allows, so no bench run can catch them. They stay listed here, and the design was not changed for them.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run at the pins can catch it
   * - ``sync_2ff.sv:14``, first stage of a write-pointer synchronizer in ``u_async_fifo`` never reset
     - The stage samples the write pointer, which is held at 0 while reset is low. With both clocks running, as the interface requires for 50 ns, the stage holds 0 long before reset ends.
   * - ``line_engine.sv:84``, ``accept_start`` stuck at 1
     - ``accept_start`` only gates the copy of mode, gain and limits into the engine. Those come from the shadow registers, which change only at a sheet's start while the engine is idle, so copying them every cycle gives the same values.
   * - ``align_ctrl.sv:395``, ``line_begin`` stuck at 1 in the tag update
     - The mutant touches only the tag register, which is loaded from ``line_num``. The parser changes ``line_num`` only at a line header, and the tag is used only at that line's ``line_end``, which comes before the next header, so loading it every cycle stores the same value.
   * - ``resid_ctrl.sv:203``, ``read_issue`` stuck at 1 in the residual read enable
     - The address still follows the read and write slots. Extra reads only refresh the SRAM's output between the cycles at which the residual controller takes it, and a read during a write slot is a write-through whose data reaches the wrapper's flop one cycle after the residual word has been taken.

The reasons above rest on reading the RTL, not on a run. A weakness that follows: the first and the third survivors would show only with a reset shorter than the specified minimum or a parser that changes ``line_num`` between headers, which the bench does not try.
