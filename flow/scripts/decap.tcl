# Decap cells in the row gaps

# Sourced as PRE_DETAIL_ROUTE_TCL, so the router sees the decaps and the
# filler step later closes what is left. DECAP_MAX_GAP (um) overrides 5 um.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set max_gap 5.0
if {[info exists ::env(DECAP_MAX_GAP)]} {
  set max_gap $::env(DECAP_MAX_GAP)
}
set decap [$db findMaster sg13g2_decap_8]
if {$decap eq "NULL"} {
  utl::error FLW 940 "decap: no master sg13g2_decap_8"
}

# index the rows by their lower edge
set rows_at [dict create]
set row_top [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] $row
  dict set row_top [$box yMin] [$box yMax]
}
set row_edges [lsort -integer [dict keys $rows_at]]

# drop the placement blockages
# The channel and pin-edge blockages only steer the placers. The legalizer and
# the filler step treat any blockage that is not soft as hard, so left in place
# they would keep their rows empty of decap and filler. The halos have no rows.
set blockages [llength [$block getBlockages]]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
if {$blockages > 0} {
  puts "decap: removed $blockages placement blockages"
}

# collect what each row already holds
# Every placed instance counts, macros and earlier fill included.
set boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    lappend boxes [$inst getBBox]
  }
}
set taken [dict create]
foreach box $boxes {
  set index [expr {max(0, [lsearch -sorted -integer -bisect $row_edges [$box yMin]])}]
  foreach edge [lrange $row_edges $index end] {
    if {$edge >= [$box yMax]} {
      break
    }
    if {[dict get $row_top $edge] > [$box yMin]} {
      dict lappend taken $edge [list [$box xMin] [$box xMax]]
    }
  }
}

# fill the gaps
# A gap wider than the limit gets as few decap_8 cells as keep every free run
# at or under the limit, spread evenly. The free runs stay for antenna diodes,
# ECO cells and the filler cells.
set added 0
set gaps 0
set serial 0
foreach edge $row_edges {
  set intervals {}
  if {[dict exists $taken $edge]} {
    set intervals [lsort -integer -index 0 [dict get $taken $edge]]
  }
  foreach row [dict get $rows_at $edge] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set run_sites [expr {int(floor($max_gap * $dbu / $site_width + 1e-6))}]
    set decap_sites [expr {[$decap getWidth] / $site_width}]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y

    # walk the row from its west end and find each free stretch
    set position [$box xMin]
    foreach interval [concat $intervals [list [list [$box xMax] [$box xMax]]]] {
      lassign $interval x0 x1
      set gap_end [expr {min($x0, [$box xMax])}]
      if {$gap_end > $position} {
        # snap to whole sites of this row
        set first [expr {int(ceil(double($position - $row_x) / $site_width))}]
        set last [expr {int(floor(double($gap_end - $row_x) / $site_width))}]
        set sites [expr {$last - $first}]

        # A gap that ends off the site grid, as at a macro, keeps a sliver
        # that no cell fills, so its runs must be a site shorter.
        set limit $run_sites
        if {$row_x + $first * $site_width > $position || $row_x + $last * $site_width < $gap_end} {
          incr limit -1
        }
        if {$sites > $limit} {
          incr gaps
          set count [expr {int(ceil(double($sites - $limit) / ($limit + $decap_sites)))}]
          set free [expr {$sites - $count * $decap_sites}]
          set site $first
          for {set index 0} {$index < $count} {incr index} {
            # free run before this decap, the earlier runs taking the remainder
            set run [expr {$free / ($count + 1) + ($index < $free % ($count + 1) ? 1 : 0)}]
            incr site $run
            set inst [odb::dbInst_create $block $decap decap_fill_$serial]
            while {$inst eq "NULL"} {
              incr serial
              set inst [odb::dbInst_create $block $decap decap_fill_$serial]
            }
            incr serial
            $inst setOrient $orient
            $inst setLocation [expr {$row_x + $site * $site_width}] $row_y
            $inst setPlacementStatus PLACED
            incr site $decap_sites
            incr added
          }
        }
      }
      set position [expr {max($position, $x1)}]
      if {$position >= [$box xMax]} {
        break
      }
    }
  }
}

# Spare gates are dont_touch and already connected, and global_connect warns
# once for each of them, so that message is held back here.
suppress_message ODB 383
global_connect
unsuppress_message ODB 383
puts "decap: $added sg13g2_decap_8 cells in $gaps gaps over [llength $row_edges] row heights"
