# Lockup latch settling after the tree

proc lockup_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# find the clock pin of the register that launches into a latch
proc lockup_launch_clock {latch} {
  set net [[$latch findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![lockup_is_buffer $inst]} {
      foreach name {CLK GATE_N} {
        set clock [$inst findITerm $name]
        if {$clock ne "NULL"} {
          return $clock
        }
      }
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# find the clock pin of the flop that the latch feeds
proc lockup_capture_clock {latch} {
  set net [[$latch findITerm Q] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[lockup_is_buffer $inst]} {
        set next [[$inst findITerm X] getNet]
      } else {
        return [$inst findITerm CLK]
      }
    }
    set net $next
  }
  return "NULL"
}

proc lockup_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc settle_lockup_latches {table_in table_out} {
  set block [ord::get_db_block]
  set removed {}
  set kept 0
  set moved 0
  foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]] || [[$latch getMaster] getName] ne "sg13g2_dllrq_1"} {
      continue
    }
    set launch [lockup_launch_clock $latch]
    set capture [lockup_capture_clock $latch]
    if {$launch eq "NULL" || $capture eq "NULL"} {
      utl::error FLW 991 "lockup_latches: cannot trace [$latch getName]"
    }
    set launch_arrival [lockup_arrival $launch]
    set capture_arrival [lockup_arrival $capture]

    # take out a latch whose next flop is clocked no later
    if {$capture_arrival <= $launch_arrival} {
      set d_net [[$latch findITerm D] getNet]
      set q_net [[$latch findITerm Q] getNet]
      foreach iterm [$q_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $d_net
        }
      }
      set name [$latch getName]
      regsub {^scan_lockup_} $name {} index
      set tie [$block findInst scan_lockup_tie_$index]
      set tie_net [[$latch findITerm RESET_B] getNet]
      odb::dbInst_destroy $latch
      if {$tie ne "NULL"} {
        odb::dbInst_destroy $tie
      }
      foreach net [list $q_net $tie_net] {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      lappend removed $name
      continue
    }

    # clock a kept latch from its launching flop's own leaf
    # Before the tree the latch hangs on the launching branch's root net,
    # and on a band's trunk that net gets no leaves, so the latch was
    # clocked up to 1.5 ns ahead of every flop (release 1.2 candidate). On
    # the launching flop's leaf it closes with that flop's edge, which is
    # all that the lockup needs, and it moves beside that flop, with its
    # tie cell, for a short leaf wire.
    set gate [$latch findITerm GATE_N]
    set leaf [$launch getNet]
    if {[$gate getNet] ne $leaf} {
      set kept_mark [$leaf isDoNotTouch]
      $leaf setDoNotTouch 0
      $gate disconnect
      $gate connect $leaf
      $leaf setDoNotTouch $kept_mark
      set box [[$launch getInst] getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      regsub {^scan_lockup_} [$latch getName] {} index
      set tie [$block findInst scan_lockup_tie_$index]
      if {$tie ne "NULL"} {
        $tie setLocation [$box xMin] [$box yMin]
        $tie setPlacementStatus PLACED
      }
      incr moved
    }
    incr kept
  }
  puts "lockup_latches: [llength $removed] taken out, $kept kept, $moved moved onto their launching flops' leaves"

  # write the chain table without the removed latches
  set input [open $table_in]
  set output [open $table_out w]
  while {[gets $input line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 2] eq "lockup" && [lindex $fields 3] in $removed} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
}

# place each lockup latch beside its launching flop ahead of the tree
# The scan stage puts a latch beside the flop that it feeds, often in
# another band than the flop whose clock it shares. The tree builder then
# stretched that flop's tree across an SRAM row to reach the latch: in the
# release 1.2 candidate the resid_din[0] group's tree had its root 430 um
# above its gate, and four of its flops came 0.49 ns after every other flop.
proc place_lockup_latches {} {
  set block [ord::get_db_block]
  set placed 0
  foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]] || [[$latch getMaster] getName] ne "sg13g2_dllrq_1"} {
      continue
    }
    set launch [lockup_launch_clock $latch]
    if {$launch eq "NULL"} {
      utl::error FLW 990 "lockup_latches: cannot trace [$latch getName]"
    }
    set box [[$launch getInst] getBBox]
    regsub {^scan_lockup_} [$latch getName] {} index
    foreach inst [list $latch [$block findInst scan_lockup_tie_$index]] {
      if {$inst ne "NULL"} {
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
      }
    }
    incr placed
  }
  puts "lockup_latches: $placed latches placed beside their launching flops"
}
