# Hand-off views

# write the corner-free views, or the timing view of one corner
# Each corner's Liberty comes from a session of its own, because a second
# corner in the session gives the fast view the slow clock-to-output.
set views $::env(CHINOOK_VIEW_DIR)
set corner $::env(CHINOOK_CORNER)
file mkdir $views

if {$corner eq "none"} {
  read_db $::env(CHINOOK_DB)
  write_abstract_lef -bloat_occupied_layers $views/chinook.lef
  puts "write_views: $views/chinook.lef"
  # leave the fill and decap cells out of the netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/chinook.v
  puts "write_views: $views/chinook.v"
  exit 0
}

source $::env(CHINOOK_ROOT)/flow/scripts/report_corner.tcl
write_timing_model -library_name chinook_$corner $views/chinook_$corner.lib
puts "write_views: $views/chinook_$corner.lib"

# write the func constraints flat once
if {$corner eq "typ"} {
  write_sdc $views/chinook_func.sdc
  puts "write_views: $views/chinook_func.sdc"
}
