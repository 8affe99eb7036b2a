# Two routed layouts compared item by item

# Inputs
# COMPARE_A and COMPARE_B name the layouts, each a database (.odb) or a DEF
# (.def) that is read with the kit's LEFs (TECH_LEF, CELL_LEFS, MACRO_LEFS).
# COMPARE_REPORT may name a file for the summary. The router holds one
# layout at a time, so A is recorded and cleared before B is read.
foreach input {COMPARE_A COMPARE_B} {
  if {![info exists ::env($input)] || $::env($input) eq ""} {
    puts "FAIL compare layouts: $input names no layout"
    exit 1
  }
}

proc read_layout {path} {
  if {[file extension $path] eq ".def"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc pin_text {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Layout record
# One dict per category, from an item's name to its text. Coordinates stay
# in database units. Wires are decoded entry by entry, with the layer, via,
# pin and port ids of the database replaced by their names, so that two
# databases that number their objects differently still compare.
set categories {
  outline  "die, core and units"
  rows     "rows"
  tracks   "routing tracks"
  ports    "ports and their pins"
  cells    "cells"
  fill     "fill, decap and taps"
  nets     "nets and their pins"
  wires    "routed wires"
  special  "special wires (shapes)"
}

proc layout_record {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set record [dict create]
  foreach {category label} $::categories {
    dict set record $category [dict create]
  }

  # Outline, rows and tracks
  dict set record outline design [$block getName]
  dict set record outline units [$block getDbUnitsPerMicron]
  dict set record outline die [box_text [$block getDieArea]]
  dict set record outline core [box_text [$block getCoreArea]]
  foreach row [$block getRows] {
    dict set record rows [$row getName] "[[$row getSite] getName] [$row getOrigin] [$row getOrient]\
      [$row getDirection] [$row getSiteCount] [$row getSpacing]"
  }
  foreach grid [$block getTrackGrids] {
    set patterns {}
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend patterns "x [$grid getGridPatternX $i]"
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend patterns "y [$grid getGridPatternY $i]"
    }
    dict set record tracks [[$grid getTechLayer] getName] [join $patterns ", "]
  }

  # Ports
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set text "[$bterm getIoType] [$bterm getSigType] net [expr {$net eq "NULL" ? "none" : [$net getName]}]"
    foreach bpin [$bterm getBPins] {
      append text ", [$bpin getPlacementStatus]"
      foreach box [$bpin getBoxes] {
        append text " [[$box getTechLayer] getName] ([box_text $box])"
      }
    }
    dict set record ports [$bterm getName] $text
  }

  # Cells
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set category [expr {[regexp {^(FILLER|DECAP|TAPCELL)} $master_name] ? "fill" : "cells"}]
    dict set record $category [$inst getName] "$master_name [$inst getLocation] [$inst getOrient]\
      [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? " dont_touch" : ""}]"
  }

  # Names of the ids in wires
  set layers [dict create]
  foreach layer [$tech getLayers] {
    dict set layers [$layer getId] [$layer getName]
  }
  set tech_vias [dict create]
  foreach via [$tech getVias] {
    dict set tech_vias [$via getId] [$via getName]
  }
  set block_vias [dict create]
  foreach via [$block getVias] {
    dict set block_vias [$via getId] [$via getName]
  }

  # Nets, routed wires and special wires
  set special [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [pin_text $iterm]
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port [$bterm getName]"
    }
    dict set record nets $name "[$net getSigType][expr {[$net isDoNotTouch] ? " dont_touch" : ""}]:\
      [join [lsort $pins] {, }]"

    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set entries {}
      for {set i 0} {$i < [$wire count]} {incr i} {
        set opcode [$wire getOpcode $i]
        set data [$wire getData $i]
        switch -- [expr {$opcode & 0x1f}] {
          0      { set data [dict get $layers $data] }
          7      { set data [dict get $block_vias $data] }
          8      { set data [dict get $tech_vias $data] }
          9      { set data [pin_text [odb::dbITerm_getITerm $block $data]] }
          10     { set data "port [[odb::dbBTerm_getBTerm $block $data] getName]" }
        }
        lappend entries "$opcode:$data"
      }
      dict set record wires $name [join $entries " "]
    }

    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set shape "via [$via getName]"
        } else {
          set shape [[$sbox getTechLayer] getName]
        }
        dict incr special "$name [$swire getWireType] $shape ([box_text $sbox]) [$sbox getWireShapeType]"
      }
    }
  }
  dict set record special $special
  return $record
}

# Both layouts
set records {}
foreach input {COMPARE_A COMPARE_B} {
  set path $::env($input)
  set start [clock milliseconds]
  if {[catch {read_layout $path} message] || [ord::get_db_block] eq "NULL"} {
    puts "FAIL compare layouts: cannot read $path: $message"
    exit 1
  }
  set read_time [expr {([clock milliseconds] - $start) / 1000.0}]
  set start [clock milliseconds]
  if {[catch {layout_record} record]} {
    puts "FAIL compare layouts: cannot record $path: $record"
    exit 1
  }
  lappend records $record
  puts [format "%s: %s, read in %.1f s, recorded in %.1f s" [string index $input end] $path $read_time \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
  ord::clear
}
lassign $records record_a record_b

# Comparison
# A difference is an item found in one layout alone, or with other text in
# each. Long texts (wires above all) are listed from a few words ahead of
# their first difference, and cut short.
proc shorten {text} {
  return [expr {[string length $text] > 120 ? "[string range $text 0 116]..." : $text}]
}

proc from_difference {text other} {
  set words [split $text " "]
  set other_words [split $other " "]
  set index 0
  while {$index < [llength $words] && [lindex $words $index] eq [lindex $other_words $index]} {
    incr index
  }
  set start [expr {max(0, $index - 3)}]
  set shown [join [lrange $words $start end] " "]
  return [shorten [expr {$start ? "... $shown" : $shown}]]
}

set lines [list "A: $::env(COMPARE_A)" "B: $::env(COMPARE_B)" ""]
lappend lines [format "%-26s %10s %10s" Category Same Differing]
set total 0
set differing_categories {}
set listings {}
foreach {category label} $categories {
  set items_a [dict get $record_a $category]
  set items_b [dict get $record_b $category]
  set same 0
  set count 0
  set differences {}
  dict for {name text} $items_a {
    if {![dict exists $items_b $name]} {
      if {[incr count] <= 10} {
        lappend differences "$name: in A alone ([shorten $text])"
      }
    } elseif {[dict get $items_b $name] ne $text} {
      if {[incr count] <= 10} {
        set other [dict get $items_b $name]
        lappend differences "$name: A [from_difference $text $other]" \
          "[string repeat " " [string length $name]]  B [from_difference $other $text]"
      }
    } else {
      incr same
    }
  }
  dict for {name text} $items_b {
    if {![dict exists $items_a $name] && [incr count] <= 10} {
      lappend differences "$name: in B alone ([shorten $text])"
    }
  }
  lappend lines [format "%-26s %10d %10d" $label $same $count]
  if {$count} {
    incr total $count
    lappend differing_categories "$category $count"
    lappend listings "" "$label, first [expr {min($count, 10)}] of $count:"
    foreach difference $differences {
      lappend listings "  $difference"
    }
  }
}
lappend lines {*}$listings ""
if {$total} {
  lappend lines "DIFFERENT layouts: $total [expr {$total == 1 ? "difference" : "differences"}]\
    ([join $differing_categories {, }])"
} else {
  set items 0
  foreach {category label} $categories {
    incr items [dict size [dict get $record_a $category]]
  }
  lappend lines "SAME layouts: every one of $items items in [expr {[llength $categories] / 2}] categories matches"
}

set text [join $lines \n]
puts $text
if {[info exists ::env(COMPARE_REPORT)] && $::env(COMPARE_REPORT) ne ""} {
  file mkdir [file dirname $::env(COMPARE_REPORT)]
  set channel [open $::env(COMPARE_REPORT) w]
  puts $channel $text
  close $channel
}
exit [expr {$total ? 1 : 0}]
