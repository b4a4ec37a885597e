# Root gate branches by band, ahead of the tree builder

source $::env(CHINOOK_ROOT)/flow/scripts/group_gates.tcl
source $::env(CHINOOK_ROOT)/flow/scripts/clock_leaves.tcl

set ::band_split_master sg13g2_buf_8
set ::band_repeat_um 350

# list the gaps of an SRAM row, from the core's west edge to its east edge
proc row_gaps {row} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set edges {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == [lindex $row 0]} {
      lappend edges [list [$box xMin] [$box xMax]]
    }
  }
  set gaps {}
  set x [$core xMin]
  foreach edge [lsort -integer -index 0 $edges] {
    if {[lindex $edge 0] > $x} {
      lappend gaps [list $x [lindex $edge 0]]
    }
    set x [lindex $edge 1]
  }
  if {[$core xMax] > $x} {
    lappend gaps [list $x [$core xMax]]
  }
  return $gaps
}

# pick the crossing point of a row for a wire from x0 to x1
# The channel between a row's two SRAMs or either end of the row serves,
# whichever adds the least wire.
proc row_crossing {row x0 x1} {
  set best ""
  set best_cost inf
  foreach gap [row_gaps $row] {
    lassign $gap left right
    set x [expr {($left + $right) / 2}]
    set cost [expr {abs($x0 - $x) + abs($x1 - $x)}]
    if {$cost < $best_cost} {
      set best $x
      set best_cost $cost
    }
  }
  return $best
}

# make a buffer and its output net
# The nets between the gate and its band buffers are marked special, so that
# the tree builder passes over them, as it does over the clock pad's net;
# release_band_nets takes the mark off after the tree is built. Without it the
# builder took the repeaters for sinks and left some of them unconnected.
proc band_buffer {name x y {special 1}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::band_split_master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  if {$special} {
    $net setSpecial
  }
  [$inst findITerm X] connect $net
  return $inst
}

# take the special mark off the nets between the gates and their band buffers
proc release_band_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] && [regexp {^clk(split|cross)_} [$net getName]]} {
      $net clearSpecial
      incr count
    }
  }
  puts "band_split: special mark taken off $count nets"
}

# drive a point from a net through repeaters that follow the given path
# Each corner of the path gets a repeater, and straight runs longer than
# band_repeat_um get more. The last repeater's output net is returned.
proc repeat_along {feed name points} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {$::band_repeat_um * $dbu}]
  set net $feed
  set index 0
  lassign [lindex $points 0] px py
  foreach point [lrange $points 1 end] {
    lassign $point x y
    set length [expr {abs($x - $px) + abs($y - $py)}]
    set pieces [expr {max(1, int(ceil(double($length) / $step)))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
      set rx [expr {$px + ($x - $px) * $piece / $pieces}]
      set ry [expr {$py + ($y - $py) * $piece / $pieces}]
      set buffer [band_buffer ${name}_[incr index] $rx $ry]
      [$buffer findITerm A] connect $net
      set net [[$buffer findITerm X] getNet]
    }
    set px $x
    set py $y
  }
  return $net
}

# split each root gate whose registers lie in several bands
# A root gate's clock pins are sorted by band (full SRAM rows between them).
# The gate drives one split buffer beside it, which feeds one band buffer per
# band: the gate's own band directly, the others through repeaters that
# cross each row in its channel. Every pin moves to its band buffer's net, so
# the tree builder builds each band's tree by itself and no tree net crosses
# an SRAM row. The balance chains later go behind each band buffer.
proc split_root_bands {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::group_sram_rows [sram_rows]
  set split 0
  foreach gate [root_gate_list] {
    set root_net [[$gate findITerm GCLK] getNet]
    if {$root_net eq "NULL"} {
      continue
    }
    set by_band [dict create]
    foreach iterm [$root_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set band [band_of [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict lappend by_band $band $iterm
    }
    if {[dict size $by_band] < 2} {
      continue
    }
    set base [string map {u_core.u_clock_reset. "" .u_cell ""} [$gate getName]]
    lassign [leaf_centre $gate] gx gy
    set gate_band [band_of $gy]

    # split beside the gate
    set splitter [band_buffer clksplit_$base $gx $gy]
    set pins [dict values $by_band]
    [$gate findITerm GCLK] disconnect
    set gate_net [odb::dbNet_create $block clksplit_${base}_in]
    $gate_net setSigType CLOCK
    $gate_net setSpecial
    [$gate findITerm GCLK] connect $gate_net
    [$splitter findITerm A] connect $gate_net
    set split_net [[$splitter findITerm X] getNet]

    dict for {band iterms} $by_band {
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set cx [expr {$sum_x / [llength $iterms]}]
      set cy [expr {$sum_y / [llength $iterms]}]

      # cross the rows between the gate's band and this one
      set points [list [list $gx $gy]]
      set x $gx
      set rows {}
      foreach row $::group_sram_rows {
        set middle [expr {([lindex $row 0] + [lindex $row 1]) / 2}]
        if {($middle > $gy && $middle < $cy) || ($middle < $gy && $middle > $cy)} {
          lappend rows $row
        }
      }
      if {$cy < $gy} {
        set rows [lreverse $rows]
      }
      foreach row $rows {
        set crossing [row_crossing $row $x $cx]
        set below [expr {$cy > $gy ? [lindex $row 0] : [lindex $row 1]}]
        set above [expr {$cy > $gy ? [lindex $row 1] : [lindex $row 0]}]
        set margin [expr {round(20 * $dbu) * ($cy > $gy ? 1 : -1)}]
        lappend points [list $crossing [expr {$below - $margin}]] [list $crossing [expr {$above + $margin}]]
        set x $crossing
      }
      set band_name clkband_${base}_$band
      if {[llength $rows] == 0} {
        set feed $split_net
        set bx $gx
        set by $gy
      } else {
        lassign [lindex $points end] bx by
        set feed [repeat_along $split_net clkcross_${base}_$band [lrange $points 0 end-1]]
      }
      set buffer [band_buffer $band_name $bx $by 0]
      [$buffer findITerm A] connect $feed
      set band_net [[$buffer findITerm X] getNet]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $band_net
      }
      puts [format "band_split: %s band %d, %d pins, centre (%.0f, %.0f) um, %d rows crossed" \
        $base $band [llength $iterms] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [llength $rows]]
    }
    odb::dbNet_destroy $root_net
    incr split
  }
  puts "band_split: $split root gates split by band"
}

# give a group gate one clone in each further band that its registers lie in
# A group's registers can lie on both sides of an SRAM row, and its tree then
# crosses the row: in the release 1.2 candidate the resid_din[0] gate stood
# below the residual SRAM's row with its tree's root 430 um above it, and four
# of its flops came 0.49 ns after every other flop. The gate (sg13g2_slgcp_1
# and its sg13g2_buf_8) moves to the centroid of the band that holds most of
# its registers, and every other band gets a clone of both cells on the same
# clock, enable and scan enable nets, beside that band's registers, which
# move to the clone's buffer. This is one gate per cluster on the group's
# enable (the specification's Register groups). It runs ahead of the root
# gates' band split, so that each clone's clock pin joins its own band's net.
proc clone_group_bands {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::group_sram_rows [sram_rows]
  set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
  set drive_master [[ord::get_db] findMaster sg13g2_buf_8]
  set moved 0
  set clones 0
  foreach gate [group_gate_list] {
    set name [$gate getName]
    if {![regexp {^(.*)\.u_cell$} $name -> prefix]} {
      utl::error FLW 993 "band_split: group gate $name is not named <gate>.u_cell"
    }
    set drive [$block findInst $prefix.u_drive]
    if {$drive eq "NULL"} {
      utl::error FLW 994 "band_split: no $prefix.u_drive beside $name"
    }
    set gclk [[$drive findITerm X] getNet]
    set by_band [dict create]
    foreach iterm [$gclk getITerms] {
      # A lockup latch leaves for its launching flop's leaf after the tree
      # (lockup_latches.tcl), so it does not count.
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_dllrq_1"} {
        continue
      }
      set box [$iterm getBBox]
      dict lappend by_band [band_of [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm
    }
    lassign [leaf_centre $gate] gx gy
    set main ""
    set most -1
    dict for {band iterms} $by_band {
      if {[llength $iterms] > $most} {
        set main $band
        set most [llength $iterms]
      }
    }
    if {$main eq "" || ([dict size $by_band] < 2 && $main == [band_of $gy])} {
      continue
    }
    dict for {band iterms} $by_band {
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set cx [expr {$sum_x / [llength $iterms]}]
      set cy [expr {$sum_y / [llength $iterms]}]
      if {$band == $main} {
        if {[band_of $gy] != $main} {
          foreach inst [list $gate $drive] {
            $inst setLocation $cx $cy
            $inst setPlacementStatus PLACED
          }
          incr moved
        }
        continue
      }
      set clone [odb::dbInst_create $block $gate_master ${prefix}_b$band.u_cell]
      set clone_drive [odb::dbInst_create $block $drive_master ${prefix}_b$band.u_drive]
      foreach inst [list $clone $clone_drive] {
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
      }
      foreach term {CLK GATE SCE} {
        set net [[$gate findITerm $term] getNet]
        if {$net eq "NULL"} {
          utl::error FLW 992 "band_split: $name has no net on $term"
        }
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$clone findITerm $term] connect $net
        $net setDoNotTouch $kept
      }
      set inner [odb::dbNet_create $block ${prefix}_b$band.gated]
      $inner setSigType CLOCK
      [$clone findITerm GCLK] connect $inner
      [$clone_drive findITerm A] connect $inner
      $inner setDoNotTouch 1
      set outer [odb::dbNet_create $block ${prefix}_b$band.gclk]
      $outer setSigType CLOCK
      [$clone_drive findITerm X] connect $outer
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $outer
      }
      puts [format "band_split: %s band %d, %d of %d registers on a clone at (%.0f, %.0f) um" \
        $prefix $band [llength $iterms] [llength [join [dict values $by_band]]] \
        [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
      incr clones
    }
  }
  puts "band_split: $clones group gate clones, $moved group gates moved to their main band"
}
