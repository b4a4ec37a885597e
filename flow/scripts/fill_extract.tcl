# Extraction with the GDS fill

read_db $::env(CHINOOK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# add the fill rectangles to a grounded special net
# OpenRCX passes over dbFill objects, so the rectangles go on a special net
# of their own, which it counts as ground. Grounded fill is the conservative
# view, because floating fill in series couples a wire less.
set shapes_file [expr {[info exists ::env(CHINOOK_FILL)] ? $::env(CHINOOK_FILL) : ""}]
set fill_kind [expr {[info exists ::env(CHINOOK_FILL_AS)] ? $::env(CHINOOK_FILL_AS) : "net"}]
if {$fill_kind ni {net fill}} {
  puts "fill_extract: error: CHINOOK_FILL_AS is $fill_kind, expected net or fill"
  exit 1
}
if {$shapes_file ne ""} {
  if {![file isfile $shapes_file]} {
    puts "fill_extract: error: no file $shapes_file"
    exit 1
  }
  if {$fill_kind eq "net"} {
    set fill_net [odb::dbNet_create $block FILL_GROUND]
    $fill_net setSpecial
    $fill_net setSigType GROUND
    set fill_wire [odb::dbSWire_create $fill_net ROUTED]
  }
  set input [open $shapes_file]
  set number 0
  set counts [dict create]
  set ended 0
  while {[gets $input line] >= 0} {
    incr number
    if {$number == 1} {
      if {![regexp {^DBU (\S+)$} $line -> stream_unit]} {
        puts "fill_extract: error: line 1 of $shapes_file is not a DBU line: $line"
        exit 1
      }
      set scale [expr {$stream_unit * [$block getDbUnitsPerMicron]}]
      continue
    }
    if {$line eq "END"} {
      set ended 1
      break
    }
    if {![regexp {^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name x1 y1 x2 y2]} {
      puts "fill_extract: error: unparsed line $number of $shapes_file: $line"
      exit 1
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      puts "fill_extract: error: line $number of $shapes_file names $name, which is no routing layer"
      exit 1
    }
    lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $scale)} }] x1 y1 x2 y2
    if {$fill_kind eq "net"} {
      odb::dbSBox_create $fill_wire $layer $x1 $y1 $x2 $y2 FILLWIRE
    } else {
      odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
    }
    dict incr counts $name
  }
  close $input
  if {!$ended} {
    puts "fill_extract: error: $shapes_file ends without its END line"
    exit 1
  }
  if {[dict size $counts] == 0} {
    puts "fill_extract: error: no fill rectangles in $shapes_file"
    exit 1
  }
  puts "fill_extract: fill added as $fill_kind: $counts"
} else {
  puts "fill_extract: no fill added"
}

# extract as the sign-off run does
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(CHINOOK_SPEF)
puts "fill_extract: wrote $::env(CHINOOK_SPEF)"
