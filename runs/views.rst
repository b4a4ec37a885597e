Hand-off views
==============

Release views
-------------

The views of the release database (variant eco3fix) were written by ``make views ECO_VARIANT=eco3 SIGNOFF_OUT=build/signoff/release`` into build/views/eco3fix, from the database and GDS whose hashes the release run of sign-off recorded, and read back by ``make check_views ECO_VARIANT=eco3``: ``CHECK views PASS 20/20 items`` (build/check_views_eco3fix.log). The GDS is 129,471,306 bytes, the netlist 7,915,111 and the slow Liberty model 47,205. The record of the first write-out, on the earlier database eco2, follows.

First write-out, eco2
---------------------

The hand-off views of the eco2 database were written into build/views/eco2
by ``flow/scripts/views.sh`` (the recipe of ``make views``) and read back with
``flow/scripts/check_views.py``. Nothing of the flow was run again. The script
first compares the sha256 of 6_final.odb and 6_final.gds with the inputs in
the sign-off report, and stops if sign-off judged other files. Both matched
the run in build/signoff/chinook_eco2.

Written views
-------------

============================== ============ ==============================================
File                           Bytes        Source
============================== ============ ==============================================
chinook.gds                    122155322    6_final.gds, filled, with the seal ring
chinook.lef                    25671        write_abstract_lef, plus supply pins
chinook.v                      6900491      write_verilog, physical-only cells left out
chinook.pg.v                   8346868      sign-off's netlist of the database, with supplies
lvs/\*.ext (75 files)          34624300     sign-off's Magic extraction that LVS compared
chinook_slow_1p08V_125C.lib    48097        write_timing_model, own session
chinook_typ_1p20V_25C.lib      47703        write_timing_model, own session
chinook_fast_1p32V_m40C.lib    47706        write_timing_model, own session
chinook_slow_1p08V_125C.spef   50643094     sign-off extraction, max RC
chinook_typ_1p20V_25C.spef     50643091     sign-off extraction, typical RC
chinook_fast_1p32V_m40C.spef   50643094     sign-off extraction, min RC
chinook_func.sdc               20224        write_sdc, clocks propagated
chinook_shift.sdc              15182        write_sdc, clocks propagated
chinook_mbist.sdc              20267        write_sdc, clocks propagated
chinook_signoff.json           83342        sign-off report.json
manifest.tsv                   8521         every file with its bytes and sha256
============================== ============ ==============================================

The folder also holds the log of each openroad session (logs/), which the
manifest lists too, 96 files in all. Each timing model was written in a
session with only its corner's Liberty and its corner's SPEF, timing the func
mode. The slow session reported a setup WNS of -0.70 ns, the same failure that
sign-off lists under slack.

The abstract from write_abstract_lef had pins for the 59 signal ports only.
The supply nets VDD, VSS, IOVDD and IOVSS were added as pins with USE POWER or
GROUND and one TopMetal2 port on each bond pad that carries them (5, 5, 4 and
4 pads). The netlist leaves out every master without a signal pin (17 masters:
fill, decap, pad fillers, corners). It is byte-identical to the netlist that
sign-off wrote from the same database.

Read-back
---------

Every tool read below was a fresh session. The Verilog, SPEF and SDC were read
in OpenSTA (``sta``) with the kit's Liberty of the matching corner.

========================= ========================================================== ======
Item                      How and what was seen                                      Result
========================= ========================================================== ======
files, manifest           15 views present, 96 files match size and sha256           PASS
lef/size                  SIZE 2600 x 2600 um, GDS top cell 2600 x 2600 um at (0, 0)  PASS
lef/gds names, shapes     63 pins against 77 TopMetal2 labels, every label in a rect  PASS
lef/netlist               59 signal pins, names and directions as the netlist ports   PASS
liberty, each corner      63 pins as the LEF, library name and nominal V and T right  PASS
liberty/corners           largest output delay 15.34, 9.63, 6.57 ns (slow, typ, fast) PASS
liberty read, each corner no warning (first run: STA-1212 twice on pin tx_clk)      PASS
netlist link              48205 instances, 47022 nets, 59 ports, bond pad black box   PASS
spef, each corner         46956 nets, no warning, no loaded net unannotated           PASS
sdc, each mode            func 4 clocks, shift 1, mbist 4, no warning, all flat       PASS
========================= ========================================================== ======

The first run ended ``CHECK views FAIL 17/20 items``. In each model, pin
tx_clk had its clock-to-output arcs with related_pin "tx_clk", the forwarded
clock of that name, and OpenSTA drops a timing group that starts at an output,
so a reader saw no delay from sys_clk to the tx_clk pad. ``write_views.tcl``
now deletes the two generated clocks before it writes a model, so that the pin
is timed as an output of sys_clk. The views were then written again and the
check ended ``CHECK views PASS 20/20 items`` (build/check_views_eco2.log). It
was also run on a copy of the folder whose LEF had lost pin enc_a, and failed
on the manifest, the three LEF items and the three Liberty pin items
(``CHECK views FAIL 10/20``).

A SPEF carries no net for a port. The 1188 unannotated drivers that OpenSTA
counts are 59 ports and cell outputs with no load (clock tree dummy loads,
spare cells), so the item counts only unannotated cell outputs that drive an
input.

Not checked
-----------

- The timing models were not compared with a timing run of the full netlist.
- The extraction files in lvs/ were copied and counted, not read by a tool.
- The GDS was read for its top cell and labels only.
- ``make views`` itself was not run, because its prerequisite eco_gds checks
  stamps of the shared flow. The recipe was run by hand with the same
  arguments.
