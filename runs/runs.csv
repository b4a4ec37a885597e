run,record,variant,rtl,die_um,core_um,stage,cells,std_cell_area_um2,utilization_pct,setup_wns_ns,setup_tns_ns,hold_wns_ns,route_overflow,result
stub_gpl_crash,tx_clock_placement.rst,stub,stub core,2450,1750,global place,,,51,,,,,timing-driven placement aborted in the resizer until the divider nets were dont_touch
first_size,floorplan_size.rst,base,6bc23bd,2450,1750,global place,,875917,61,,,,,core too small for 52%
lanes6,lanes.rst,lanes6,6bc23bd LANES=6,,,synthesis,50649,728463,,,,,,38714 cells without buffers
lanes7,lanes.rst,lanes7,6bc23bd LANES=7,,,synthesis,94237,1159696,,,,,,45460 cells without buffers
lanes8,lanes.rst,lanes8,6bc23bd LANES=8,,,synthesis,50314,742084,,,,,,38772 cells without buffers
base_117mhz,placement_117mhz.rst,base,6bc23bd,2600,1900,global place,47799,824823,51.9,0.236,0.000,-0.81,0,setup met at the slow corner with ideal sys_clk
check_fails,check_floorplan.rst,base,6bc23bd,2600,1900,detailed place,,,51.9,,,,,check exits 1 on a spoiled database
trial6,placement_lanes6.rst,trial,d4a7221 LANES=6,2600,1900,global place,47506,801488,51.3,1.157,0.000,-0.66,,setup met at the slow corner with ideal sys_clk; strobes on tx_clk edges
scan_l6,scan_chains.rst,base,d4a7221,2600,1900,scan,,,,,,,,"8 chains of 905 or 906 flops, 5 lockup latches, enable tree of 1,037 buffers, 60 spare groups"
cts_l6,fire_port_hold.rst,base,d4a7221,2600,1900,clock tree,52803,935737,54.99,0.888,0.000,0.041,,"single-corner slack; fire port hold -0.90 ns mended with 127 delay cells"
grt_l6,first_pass.rst,base,d4a7221,2600,1900,global route,,,,,,0.040,0,"flow's repair with both corners; 0 antenna nets at a 30% margin"
route_l6,first_pass.rst,base,d4a7221,2600,1900,final,53189,939010,55.08,-1.189,-132.06,-0.060,0,"0 DRC markers; detours around the SRAM rows; sign-off FAIL in electrical, slack, clocks, gatesim, routing"
eco_l6,first_pass.rst,eco,d4a7221,2600,1900,final after repair,53241,939562,55.10,0.376,0.000,0.055,0,"repair on extracted wires, 0 DRC markers; sign-off started"
pass2_place,idle_power.rst,pass2,clock gates on enabled flops + SRAM read enable,2600,1900,global place,39639,740613,49.6,1.157,0.000,-0.68,,setup met; idle/print 9.5% in a synthesized-netlist preview
cts_cg,second_pass.rst,base,215a34d clock gates,2600,1900,clock tree,,,,0.15,,0.05,,"flow's two-corner view after repair; register clock arrivals 2.2 to 5.5 ns at slow; 99 of 218 lockup latches taken out; 1,867 hold buffers"
grt_cg,second_pass.rst,base,215a34d,2600,1900,global route,,,,,,,0,"usage 17.7%, Metal2 28.9%"
route_cg,second_pass.rst,base,215a34d,2600,1900,final,,,,-0.987,,0.000,0,"sign-off subset on the routed base: hold met in every mode; setup 22 endpoints; port skew 1.12 ns; 245 slew misses on the shift enable"
eco_try_spares,second_pass.rst,eco,215a34d,2600,1900,final ECO,,,,,,,,"spare flops moved to own leaves and chains ended on fire registers: detailed route 600 to 845 markers, stopped"
eco_try_tails,second_pass.rst,eco,215a34d,2600,1900,final ECO,,,,,,,,"chains ended on fire registers: detailed route 260 markers, stopped"
eco_first,second_pass.rst,eco,215a34d,2600,1900,final ECO + sign-off,,940450,55.12,-1.313,,0.025,0,"whole sign-off FAIL: setup 3 endpoints (a221oi_1 into 427 fF), 2 antenna nets, clocks; DRC, LVS, gatesim, crossings passed; idle 19.6% of print"
eco2,second_pass.rst,eco2,215a34d,2600,1900,final ECO + sign-off,,940760,55.13,-0.698,,0.004,0,"whole sign-off FAIL: setup 3 endpoints, 1 slew and 3 capacitance pins, port skew 1.12 ns, clock slew 127 pins, routing top_layer (limit); DRC, LVS, antenna, gatesim, hold passed; idle 19.6% of print"
p4_grt_065,third_pass.rst,p4,2fa98b6 before the overflow and LAST fixes,2600,1900,global route,,,53,,,,3036,"reroute after the repair overflowed by one track in 3,036 tiles at Metal2/Metal3 adjustments 0.65/0.5"
p4_grt_055,third_pass.rst,p4,2fa98b6 before the overflow and LAST fixes,2600,1900,global route,,,53,,,,0,"adjustments 0.55/0.45: no overflow; 696 long-wire buffers"
p4_routed,third_pass.rst,p4,2fa98b6 before the overflow and LAST fixes,2600,1900,route + ECO,,,,1.19,,0.03,0,"flops' clock arrivals 3.00 to 3.89 ns at slow (0.88 ns), fire subtree 0.5 ns late: rebalancing on the extraction added"
p4eco_routed,third_pass.rst,p4eco,2fa98b6 before the overflow and LAST fixes,2600,1900,final ECO,,,,,,,0,"after rebalancing on the extraction: flops 2.91 to 3.43 ns at slow (0.52 ns), 0 DRC markers"
base_cts,third_pass.rst,base,2fa98b6,2600,1900,clock tree + repair,,,53,1.15,,0.02,,"root gates' means 2.22 to 3.80 ns as built, 3.74 to 3.82 after 83 balance buffers; 146 hold buffers"
eco_signoff,third_pass.rst,eco,1b034db,2600,1900,final ECO + sign-off,40875,992243,56.56,1.158,,0.045,0,"SIGNOFF FAIL: clock slew 31 pins (438 ps at typical) and stale pending rows; DRC, LVS clean; idle 8.66%; clock spread 0.641 ns"
eco3_signoff,third_pass.rst,eco3,f628e4c,2600,1900,final ECO + sign-off --record,40875,,56.61,,,-0.055,0,"SIGNOFF FAIL: hold -0.055 ns at fast on 2 endpoints; clock slew met; idle 8.91%; clock spread 0.733 ns; figures recorded in runs/signoff.csv"
release_1_0,third_pass.rst,eco3fix,900b189,2600,1900,last ECO round + sign-off --release,40875,,56.61,1.134,,0.038,0,"SIGNOFF PASS (release); own checks: clock spread 0.731 ns against 0.5 fails, the rest pass"
tree_t1,clock_tree_1_1.rst,t1,adf8c3f,2600,1900,clock tree trial,,,,1.10,,,,"leaves buf_4, branches buf_8, root buf_16, no dummy loads: clock 21.0 mW, spread 0.612 ns, 28 register clock pins over 150 ps"
tree_t7,clock_tree_1_1.rst,t7,adf8c3f,2600,1900,clock tree trial,,,,0.55,,,,"branches buf_4, root buf_8, cluster 100 um, far registers and branch-net registers given leaves, pads to the median: clock 17.2 mW, spread 0.587 ns"
tree_t9,clock_tree_1_1.rst,t9,adf8c3f,2600,1900,clock tree trial,,,,0.55,,,,"pads to each gate's 85th percentile, gates balanced by range middle: clock 18.2 mW, spread 0.369 ns"
tree_t12,clock_tree_1_1.rst,t12,adf8c3f,2600,1900,clock tree trial,,,,1.17,,,,"SRAM drivers, branch-net registers grouped by place, buf_1 pads to the 80th percentile: clock 18.7 mW, spread 0.389 ns, no register clock pin over 150 ps; taken into the flow"
base_1_1,clock_tree_1_1.rst,base,a848669,2600,1900,routed (judge_tree.tcl on the extraction),,,,0.97,,,0,"register clock spread 1.192 ns on the routed wires (0.389 at the tree stage): sg13g2_buf_4 branch buffers slowed by routes around the SRAM rows"
eco_1_1,clock_tree_1_1.rst,eco,a848669,2600,1900,final ECO,,,,0.65,,,0,"54 clock drivers sized up on the extraction, align gate buffered: spread 0.691 ns (nominal capacitance), clock 19.7 mW"
eco2_trial,clock_tree_1_1.rst,eco2,0a01fa1,2600,1900,final ECO trial,,,,0.44,,,0,"sizing repeated and 240 leaf pads on the extraction: spread 0.530 ns (1.12 scaling), standard cells about 59.6 mW; not released"
record_1_1,clock_tree_1_1.rst,ecofix,47319ca,2600,1900,last ECO round + sign-off --record,40875,930339,54.84,0.521,,0.057,0,"SIGNOFF PASS; standard cells 58.39 mW, clock 19.27 mW, idle 9.03%; own check clock_arrivals 0.772 ns fails; fill_timing setup +0.350 hold +0.052"
release_1_1,clock_tree_1_1.rst,ecofix,47319ca,2600,1900,last ECO round + sign-off --release,40875,930339,54.84,0.521,,0.057,0,"SIGNOFF PASS (release), record 24 of 24; figures equal the record run's"
bandtest_cts,clock_tree_1_2.rst,bandtest,47319ca,2600,1900,clock tree (band split alone),,,,0.76,,0.03,,"release 1.1 netlist, root gates split by band: spread 0.563 ns (placement); 192 balance, 251 hold cells"
bandtest_grt,clock_tree_1_2.rst,bandtest,47319ca,2600,1900,global route,,,,0.25,,,0,"spread 0.671 ns with capacitance x1.12; the lane region's band-A part 0.4 ns early"
group_g1,clock_tree_1_2.rst,base,ed250b4,2600,1900,clock tree,,,,,,,,"group gates lifted within 400 um only: 69 of 146 left late, spread 3.05 ns, 799 hold cells; stopped"
group_g2,clock_tree_1_2.rst,base,ed250b4,2600,1900,clock tree,,,,0.85,,-0.16,,"trunk nets and the gate's own output allowed: root gate output slew 1.17 ns, spread 0.63 ns, 1464 balance, 903 hold; stopped"
group_g4,clock_tree_1_2.rst,base,ed250b4,2600,1900,clock tree,,,,0.92,,-0.08,,"own tree only, leaves raised to late gates: align tree raised 1.5 ns, 1599 balance buffers; stopped"
group_g5,clock_tree_1_2.rst,base,ed250b4,2600,1900,clock tree,,,,1.04,,-0.01,,"0.15 ns late allowed, trunks for small trees, receiver gates apart: spread 0.49 ns without the receiver, 697 balance, 460 hold"
group_g6_cts,clock_tree_1_2.rst,base,ec37152,2600,1900,clock tree,,,,1.04,,-0.04,,"far leaves of group gates fed from u_drive: spread 0.536 ns, gate output slew at most 0.246 ns, 717 balance, 408 hold"
group_g6_grt,clock_tree_1_2.rst,base,ec37152,2600,1900,global route,,,,0.05,0,,0,"spread 1.171 ns with capacitance x1.12 (4.530 to 5.701); grt repair to +0.051 ns; 916 hold cells"
route_1_2,clock_tree_1_2.rst,base,a34aba8,2600,1900,detailed route,,,,,,,0,"0 DRC markers; spread 0.908 ns on the base ECO's extraction"
record_1_2,clock_tree_1_2.rst,ecofix,a34aba8,2600,1900,last ECO round + sign-off --record,43807,903232,54.09,0.938,,0.049,0,"SIGNOFF FAIL: electrical (3 clock nets over fanout 8, one SRAM input 4 ps over its slew limit); goals 10 of 10 (standard cells 40.87 mW, clock 15.26 mW); DRC and LVS clean; clock_arrivals 2.492 ns"
repairs_cts,repairs_1_2.rst,base,8701659,2600,1900,clock tree,,,,0.67,,-0.09,,"repaired RTL laid out from synthesis; judge_tree slow on placement parasitics: spread 0.527 ns over 7,052 gated registers, 16 register clock pins over 0.15 ns"
repairs_grt,repairs_1_2.rst,base,8701659,2600,1900,global route,,,,0.31,,,0,"judge_tree slow with capacitance x1.12: spread 0.652 ns (4.390 to 5.042); 43 hold buffers and 677 repair buffers in the global-route repair"
repairs_route,repairs_1_2.rst,base,8701659,2600,1900,detailed route,,,,,,,0,"0 DRC markers; 46,686 decap cells before the route, 17 placement blockages removed; decap_gaps 4.80 um on base/6_final.odb"
repairs_slack,repairs_1_2.rst,ecofix,8701659,2600,1900,last ECO round + sign-off --only slack,,,,0.542,,0.067,0,"third start of the last round finished; one endpoint under 0.95 ns: scan_lockup_8 to resid_din[37] SCD, eight wire buffers 2,940 um for 1,929 um; goal 0.85 ns missed"
repairs_record,repairs_1_2.rst,ecofix,0044fcd,2600,1900,last ECO round + sign-off --record,41097,869419,53.16,0.870,,0.066,0,"SIGNOFF PASS, 29 passed, goals 10 of 10 (standard cells 39.17 mW, clock 14.57 mW); four scan crossings straightened; own checks: spare_distance FAIL 209.6 um (channel rows), hold cells 843 (target under 688), clock_arrivals 0.418 ns"
repairs_spares,repairs_1_2.rst,ecofix,96b9374,2600,1900,last ECO round,,,,,,,0,"spare groups g29, g25, g26, g32 moved; first run stopped on fillers over 38 new decap, mended by check_placement before filling; spare_distance 195.4 um, decap_gaps 4.80 um; 0 route markers"
phase_cap_synth,phase_cap_1_2.rst,trial,06ce921,2600,1900,synthesis,50927,811953,,,,,,"phase cap by the line's totals: 8,899 flops, 220 group gates (3da6e38: 41,038 cells, 654,358 um2, 7,311 flops)"
phase_cap_place,phase_cap_1_2.rst,trial,06ce921,2600,1900,detailed placement,50956,,54.8,0.00,,,,"band A 43.3%, lane band 47.7%, band B 29.9% (3da6e38: 39.4%, 36.7%, 28.2%); check_floorplan 12 passed"
phase_cap_grt,phase_cap_1_2.rst,base,eed623f,2600,1900,global route,,928046,54.8,0.124,,,0,"18.6% of routing used; hold buffers 523 (tree), 276 (shift), 262 (global route), 1,123 hold cells, 254 of them at align_ctrl's fire buffer write queue"
phase_cap_route,phase_cap_1_2.rst,base,eed623f,2600,1900,detailed route + first ECO extraction,,,,0.039,,-0.47,0,"0 route violations; worst setup on the serializer decider's gate enables (0.039 to 0.270 ns) and the lanes' (0.505 ns); stopped for ec4087a"
phase_cap_grt2,phase_cap_1_2.rst,base,ec4087a,2600,1900,global route,,,54.9,0.053,,,0,"18.5% of routing used; hold buffers 309 (tree), 294 (shift), 53 (global route), 656 hold cells; worst on the placement estimate rd_bin to in_word 0.356 ns"
phase_cap_route2,phase_cap_1_2.rst,base,ec4087a,2600,1900,detailed route + first ECO extraction,,,,0.256,,-0.04,0,"0 route violations; worst setup rd_bin to in_word (receive FIFO read), deciders 0.872 ns and above; 48 hold buffers in the first ECO"
phase_cap_grt3,phase_cap_1_2.rst,base,821c4dd,2600,1900,global route,52434,946133,55.0,0.192,,,0,"flow 8624471; 19.3% of routing used; hold buffers 347 (tree), 56 + 127 (shift, parser inputs first), 133 (global route), 663 hold cells; rd_bin to in_word 1.69 ns on the placement estimate"
phase_cap_route3,phase_cap_1_2.rst,base,821c4dd,2600,1900,detailed route + first ECO,,,,-0.227,,-0.10,0,"0 route violations; before the first ECO's repair worst setup frame_pending to the serializer decider's gate enables, lw_valid to in_word 0.411 ns; 26 hold buffers in the first ECO"
phase_cap_record3,phase_cap_1_2.rst,ecofix,821c4dd,2600,1900,sign-off record run (record16),61257,1079846,58.98,0.904,,0.019,0,"SIGNOFF FAIL on clocks: shift port skew at sys_clk 1.802 ns (limit 1.5); own checks failed: utilization 58.98% (47 to 57), spare_distance 209.1 um (200), clock_arrivals 0.601 ns (0.5); 764 hold cells; DRC clean, LVS clean, 10 of 10 goals met"
