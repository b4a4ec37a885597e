# Netlist edits of the last repair round

# rename the final ECO's drive buffers
# eco_drivers.tcl numbers its buffers eco_drive_N from 0 in every round, so a
# round that buffers a wire after the final ECO did would take a name that is
# already in use, and dbInst_create returns NULL.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^eco_drive_([0-9]+)$} [$inst getName] -> number]} {
    if {![$inst rename eco_final_drive_$number]} {
      utl::error FLW 995 "eco_fix_edits: cannot rename [$inst getName]"
    }
    incr renamed
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^eco_drive_([0-9]+)_out$} [$net getName] -> number]} {
    if {![$net rename eco_final_drive_${number}_out]} {
      utl::error FLW 994 "eco_fix_edits: cannot rename [$net getName]"
    }
  }
}
puts "eco_fix_edits: $renamed drive buffers of the final ECO renamed"
