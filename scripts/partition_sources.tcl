read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set partition $::env(SOURCES_PARTITION)
set master [[ord::get_db] findMaster $partition]
if {$master eq "NULL"} {
  error "no master $partition in $::env(SOURCES_DB)"
}

# common part of two boxes, empty where they do not overlap
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set box [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
  lassign $box x1 y1 x2 y2
  if {$x1 < $x2 && $y1 < $y2} {
    return $box
  }
  return {}
}

# a box of the top into the partition's own coordinates, by the instance's orientation
proc into_partition {inst box} {
  lassign $box x1 y1 x2 y2
  set placed [$inst getBBox]
  set left [$placed xMin]
  set bottom [$placed yMin]
  set right [$placed xMax]
  set top [$placed yMax]
  switch [$inst getOrient] {
    R0 { list [expr {$x1 - $left}] [expr {$y1 - $bottom}] [expr {$x2 - $left}] [expr {$y2 - $bottom}] }
    MX { list [expr {$x1 - $left}] [expr {$top - $y2}] [expr {$x2 - $left}] [expr {$top - $y1}] }
    MY { list [expr {$right - $x2}] [expr {$y1 - $bottom}] [expr {$right - $x1}] [expr {$y2 - $bottom}] }
    R180 { list [expr {$right - $x2}] [expr {$top - $y2}] [expr {$right - $x1}] [expr {$top - $y1}] }
    default { error "[$inst getName]: orientation [$inst getOrient] is not handled" }
  }
}

set instances {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lappend instances $inst
  }
}
set instances [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $instances]
if {![llength $instances]} {
  error "no instance of $partition"
}

# The top's grid reaches the partition's TopMetal1 pins only through the vias under its TopMetal2 straps,
# so each via's overlap with a pin is a feed point of that instance.
set lines {}
foreach pin_name {VDD VSS} {
  set mterm [$master findMTerm $pin_name]
  set pin_boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set fed {}
  foreach inst $instances {
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin_name is on no net"
    }
    set crossings {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} {
          continue
        }
        set inside [into_partition $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        foreach pin $pin_boxes {
          set crossing [overlap $inside $pin]
          if {[llength $crossing]} {
            lappend crossings $crossing
          }
        }
      }
    }
    puts "[$inst getName] [$inst getOrient] $pin_name: [llength $crossings] feed points"
    if {![llength $crossings]} {
      error "[$inst getName]/$pin_name: no via of the top's grid on its TopMetal1 pins"
    }
    dict set fed [$inst getName] $crossings
  }

  # the points that lie under a via in every instance
  set common [dict get $fed [lindex [dict keys $fed] 0]]
  dict for {name crossings} $fed {
    set kept {}
    foreach a $common {
      foreach b $crossings {
        set both [overlap $a $b]
        if {[llength $both]} {
          lappend kept $both
        }
      }
    }
    set common $kept
  }
  set origin "every instance"
  if {![llength $common]} {
    set fewest [lindex [lsort -integer -index 1 [lmap {name crossings} $fed {list $name [llength $crossings]}]] 0 0]
    set common [dict get $fed $fewest]
    set origin "$fewest, the instance with the fewest,"
  }
  puts "$pin_name: [llength $common] feed points that $origin has"
  dict set origins $pin_name $origin

  set points {}
  foreach box [lsort -unique $common] {
    lassign $box x1 y1 x2 y2
    lappend points [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  }
  set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]
  lappend lines "sources.$pin_name = \["
  foreach point $points {
    lassign $point x y
    lappend lines [format {  ["TopMetal1", %.3f, %.3f],} [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  }
  lappend lines "\]"
}

# the [power] table, with its comment, replaced at the end of the configuration
set config $::env(SOURCES_CONFIG)
set channel [open $config]
set kept [split [string trimright [read $channel]] \n]
close $channel
set start [lsearch -exact $kept {[power]}]
if {$start >= 0} {
  if {[llength [lsearch -all -regexp [lrange $kept $start end] {^\[}]] > 1} {
    error "$config: the \[power\] table must stand last"
  }
  while {$start > 0 && [string match "#*" [lindex $kept [expr {$start - 1}]]]} {
    incr start -1
  }
  set kept [lrange $kept 0 [expr {$start - 1}]]
}
if {[llength [lsort -unique [dict values $origins]]] == 1} {
  set fed_by "that [lindex [dict values $origins] 0] has"
} else {
  set fed_by [join [lmap {net origin} $origins {string cat "of $origin for $net"}] " and "]
}
set header [list \
  "# Feed points of the partition's supply pins, in its own coordinates. The top's grid reaches each" \
  "# instance's pins only through the vias where its TopMetal2 straps cross them, and these are the" \
  "# crossings $fed_by. Written by '$::env(SOURCES_COMMAND)' from the top's final database." \
  {[power]}]
set channel [open $config w]
puts $channel "[string trimright [join $kept \n]]\n\n[join [concat $header $lines] \n]"
close $channel
puts "written to $config"
