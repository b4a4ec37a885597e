run,record,variant,rtl,die_um,core_um,stage,cells,std_cell_area_um2,utilization_pct,setup_wns_ns,setup_tns_ns,hold_wns_ns,route_overflow,result
stub_gpl_crash,tx_clock_placement.rst,stub,stub core,2450,1750,global place,,,51,,,,,timing-driven placement aborted in the resizer until the divider nets were dont_touch
first_size,floorplan_size.rst,base,6bc23bd,2450,1750,global place,,875917,61,,,,,core too small for 52%
lanes6,lanes.rst,lanes6,6bc23bd LANES=6,,,synthesis,50649,728463,,,,,,38714 cells without buffers
lanes7,lanes.rst,lanes7,6bc23bd LANES=7,,,synthesis,94237,1159696,,,,,,45460 cells without buffers
lanes8,lanes.rst,lanes8,6bc23bd LANES=8,,,synthesis,50314,742084,,,,,,38772 cells without buffers
base_117mhz,placement_117mhz.rst,base,6bc23bd,2600,1900,global place,47799,824823,51.9,0.236,0.000,-0.81,0,setup met at the slow corner with ideal sys_clk
check_fails,check_floorplan.rst,base,6bc23bd,2600,1900,detailed place,,,51.9,,,,,check exits 1 on a spoiled database
trial6,placement_lanes6.rst,trial,d4a7221 LANES=6,2600,1900,global place,47506,801488,51.3,1.157,0.000,-0.66,,setup met at the slow corner with ideal sys_clk; strobes on tx_clk edges
