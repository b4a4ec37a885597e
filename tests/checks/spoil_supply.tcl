# Spoiled placement for the supply check

# Usage: CHINOOK_DB=<placed.odb> CHINOOK_OUT=<bad.odb> openroad -no_init -no_splash -exit tests/checks/spoil_supply.tcl
# Drops the connection rules, opens one SRAM supply pin and moves one SRAM
# onto its neighbour, so that flow/scripts/check_supply.tcl must fail.
read_db $::env(CHINOOK_DB)
set block [ord::get_db_block]

# drop the rules and open the pin
clear_global_connect
set macro [$block findInst u_core.u_map_ram0.u_macro]
[$macro findITerm VDD!] disconnect
puts "spoil_supply: opened u_core.u_map_ram0.u_macro/VDD!"

# move a macro onto its neighbour
set other [$block findInst u_core.u_map_ram1.u_macro]
set box [$other getBBox]
$macro setPlacementStatus PLACED
$macro setLocation [expr {[$box xMin] - 1000}] [$box yMin]
$macro setPlacementStatus FIRM
puts "spoil_supply: moved u_core.u_map_ram0.u_macro onto u_core.u_map_ram1.u_macro"
write_db $::env(CHINOOK_OUT)
