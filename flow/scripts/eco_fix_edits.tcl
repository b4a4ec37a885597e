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

# continue the clock cell numbers of the earlier stages
# The fanout split and the leaf buffers count their names from 1 in each
# session, and the tree stage has already used the first numbers.
foreach {prefix counter} {clkfan ::fanout_split_count clkleaf ::leaf_count clkram ::leaf_count clkrep ::leaf_repeat_count} {
  if {![info exists $counter]} {
    set $counter 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}_(\[0-9\]+)\$" [$inst getName] -> number]} {
      set $counter [expr {max([set $counter], $number)}]
    }
  }
}
puts "eco_fix_edits: clock cells numbered from clkfan_[expr {$::fanout_split_count + 1}],\
  clkleaf_[expr {$::leaf_count + 1}] and clkrep_[expr {$::leaf_repeat_count + 1}]"
