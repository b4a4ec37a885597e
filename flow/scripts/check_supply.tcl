# Supply and macro check

# Usage: CHINOOK_DB=<placed.odb> openroad -no_init -no_splash -exit flow/scripts/check_supply.tcl
# Fails when a supply pin of any instance is on no net or on a net of the
# wrong kind, when a supply net's grid is broken, or when a macro lies
# outside the core or overlaps another.

set failures 0
proc miss {message} {
  global failures
  puts "miss: $message"
  incr failures
}

# read the database
if {![info exists ::env(CHINOOK_DB)] || ![file exists $::env(CHINOOK_DB)]} {
  puts "check_supply: cannot run, no database in CHINOOK_DB"
  exit 1
}
read_db $::env(CHINOOK_DB)
set block [ord::get_db_block]
puts "check_supply: $::env(CHINOOK_DB)"

# Apply the database's own connection rules first, since the placer's repair
# buffers get their supplies only at the next global_connect of the flow. A
# pin that no rule reaches stays open.
global_connect

# check every supply pin's net
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type != "POWER" && $type != "GROUND"} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net == "NULL"} {
      miss "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    } elseif {[$net getSigType] != $type} {
      miss "[$inst getName]/[[$iterm getMTerm] getName] ($type) is on [$net getName] ([$net getSigType])"
    }
  }
}
puts "check_supply: $pins supply pins read"

# check the core grid of each supply net
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    miss "no net $name"
    continue
  }
  if {[catch {check_power_grid -net $name} message]} {
    miss "grid of $name: $message"
  } else {
    puts "ok:   grid of $name is in one piece"
  }
}

# check the macros against the core and each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "[$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED"} {
    miss "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      miss "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "check_supply: [llength $macros] macros read"

if {$failures > 0} {
  puts "check_supply: $failures failed"
  exit 1
}
puts "check_supply: supply pins, grids and macros pass"
