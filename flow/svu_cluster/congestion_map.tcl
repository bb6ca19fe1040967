# Congestion map from route guides

# Count the guides of each routing cell against its tracks and draw the fuller direction of each cell.
# OpenROAD fills its own congestion heat map only in the graphical interface, so this batch flow draws one.
proc write_congestion_map {image report adjustments} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set columns [expr {[llength $xs] - 1}]
  set rows [expr {[llength $ys] - 1}]
  set cell [expr {[lindex $xs 1] - [lindex $xs 0]}]

  # Tracks a cell offers on each layer, before obstructions
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
    set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
    set adjustment [dict get $adjustments [$layer getName]]
    dict set layers [$layer getName] [list $direction [expr {(1.0 - $adjustment) * $cell / [$layer getPitch]}] [$layer getRoutingLevel]]
  }

  # Obstructed cells, drawn grey where nothing crosses them: macros on the layers they use, and obstructions
  set blocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set top 0
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { set top [expr {max($top, [$layer getRoutingLevel])}] }
    }
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $top]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getRoutingLevel]]
  }

  # Capacity of each cell and direction
  array set capacity {}
  array set covered {}
  # A cell counts as obstructed only when it lies wholly under the obstruction.
  for {set column 0} {$column < $columns} {incr column} {
    set x_low [lindex $xs $column]
    set x_high [lindex $xs [expr {$column + 1}]]
    for {set row 0} {$row < $rows} {incr row} {
      set y_low [lindex $ys $row]
      set y_high [lindex $ys [expr {$row + 1}]]
      set level_blocked 0
      foreach box $blocked {
        if {$x_low >= [lindex $box 0] && $x_high <= [lindex $box 2] && $y_low >= [lindex $box 1] && $y_high <= [lindex $box 3]} {
          set level_blocked [expr {max($level_blocked, [lindex $box 4])}]
        }
      }
      set covered($column,$row) $level_blocked
      set capacity($column,$row,h) 0.0
      set capacity($column,$row,v) 0.0
      dict for {name entry} $layers {
        lassign $entry direction tracks level
        if {$level > $level_blocked} {
          set capacity($column,$row,$direction) [expr {$capacity($column,$row,$direction) + $tracks}]
        }
      }
    }
  }

  # Usage from the guides
  array set usage {}
  set x0 [lindex $xs 0]
  set y0 [lindex $ys 0]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set name [[$guide getLayer] getName]
      if {![dict exists $layers $name]} continue
      set direction [lindex [dict get $layers $name] 0]
      set box [$guide getBox]
      set first_column [expr {([$box xMin] - $x0) / $cell}]
      set last_column [expr {min($columns - 1, ([$box xMax] - $x0 - 1) / $cell)}]
      set first_row [expr {([$box yMin] - $y0) / $cell}]
      set last_row [expr {min($rows - 1, ([$box yMax] - $y0 - 1) / $cell)}]
      for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
          if {[info exists usage($column,$row,$direction)]} {
            incr usage($column,$row,$direction)
          } else {
            set usage($column,$row,$direction) 1
          }
        }
      }
    }
  }

  # Ratio of each cell, its color and the counts for the report
  set bins {0 0 0 0}
  set worst 0.0
  set pixels {}
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [binary format c 0]
    for {set column 0} {$column < $columns} {incr column} {
      set ratio 0.0
      set open 0
      foreach direction {h v} {
        set used [expr {[info exists usage($column,$row,$direction)] ? $usage($column,$row,$direction) : 0}]
        set tracks $capacity($column,$row,$direction)
        if {$tracks > 0} {
          set open 1
          set ratio [expr {max($ratio, $used / $tracks)}]
        } elseif {$used > 0} {
          set ratio [expr {max($ratio, 2.0)}]
        }
      }
      set worst [expr {max($worst, $ratio)}]
      if {$ratio == 0.0 && $covered($column,$row) > 0} {
        set color {60 60 60}
      } else {
        set bin [expr {$ratio < 0.5 ? 0 : $ratio < 0.8 ? 1 : $ratio <= 1.0 ? 2 : 3}]
        lset bins $bin [expr {[lindex $bins $bin] + 1}]
        set level [expr {min(1.0, $ratio)}]
        if {$ratio > 1.0} {
          set color {255 0 255}
        } elseif {$level < 0.5} {
          set color [list 0 [expr {int(400 * $level)}] [expr {int(255 - 300 * $level)}]]
        } else {
          set color [list [expr {int(510 * ($level - 0.5))}] [expr {int(255 - 510 * ($level - 0.5))}] 0]
        }
      }
      append line [binary format ccc {*}$color]
    }
    append pixels $line
  }

  # Write the picture as a PNG
  set file [open $image wb]
  puts -nonewline $file [binary format H* 89504e470d0a1a0a]
  foreach {type data} [list IHDR [binary format IIccccc $columns $rows 8 2 0 0 0] IDAT [zlib compress $pixels] IEND ""] {
    puts -nonewline $file [binary format I [string length $data]]
    puts -nonewline $file $type$data
    puts -nonewline $file [binary format I [zlib crc32 $type$data]]
  }
  close $file

  set file [open $report w]
  puts $file "routing cells [expr {$columns * $rows}] of [format %.2f [expr {$cell / 1000.0}]] um, track adjustments $adjustments"
  puts $file "open cells by guide usage: under 50% [lindex $bins 0], 50 to 80% [lindex $bins 1], 80 to 100% [lindex $bins 2], over 100% [lindex $bins 3]"
  puts $file "fullest cell [format %.0f [expr {100 * $worst}]]%"
  close $file
  puts "congestion map: over 100% in [lindex $bins 3] cells, fullest [format %.0f [expr {100 * $worst}]]%"
}
