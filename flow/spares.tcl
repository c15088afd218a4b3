# CLOCK BRANCH OF A REGISTER
# The branch is the root above the register: its clock port, or one of the root gates, which
# settings name. Other clock gates are local and traced through from their CLK pin like buffers.
# Returns the branch name (clk, gate_fill) and the net right below the root.
proc clock_branch {iterm} {
  global root_gates
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach port [$net getBTerms] {
      return [list [$port getName] $net]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set inst_name [string map {\\ {}} [$inst getName]]
      foreach gate $root_gates {
        if {$inst_name eq "$gate.u_icg"} {
          return [list [regsub {^u_} $gate {}] $net]
        }
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# FREE SITES
# Rows are kept as lists of occupied spans from fixed cells and blockages, so cells that are
# fixed here land on legal sites that no fixed object covers.
proc spare_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth] {}]
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set result {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1 orient site spans
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$ox1 > $x0 && $ox0 < $x1 && $oy1 > $y0 && $oy0 < $y1} {
        lappend spans [list $ox0 $ox1]
      }
    }
    lappend result [list $x0 $y0 $x1 $y1 $orient $site $spans]
  }
  return $result
}

# Places a group of cells side by side in the free row span nearest to (x, y), locks them,
# and marks the span as taken. Returns the updated rows.
proc place_group {rows cells x y} {
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set best ""
  set best_cost 0
  set index 0
  foreach row $rows {
    lassign $row x0 y0 x1 y1 orient site spans
    set row_y [expr {($y0 + $y1) / 2}]
    if {abs($row_y - $y) > 20000 || $x1 - $x0 < $width} {
      incr index
      continue
    }
    set start [expr {$x - $width / 2}]
    set start [expr {max($x0, min($start, $x1 - $width))}]
    set start [expr {$x0 + (($start - $x0) / $site) * $site}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16 24 -24 32 -32 48 -48 64 -64 96 -96 128 -128 192 -192 256 -256} {
      set left [expr {$start + $step * $site * 4}]
      set right [expr {$left + $width}]
      if {$left < $x0 || $right > $x1} {
        continue
      }
      set free 1
      foreach span $spans {
        if {[lindex $span 1] > $left && [lindex $span 0] < $right} {
          set free 0
          break
        }
      }
      if {$free} {
        set cost [expr {abs($row_y - $y) + abs(($left + $right) / 2 - $x)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $index $left]
          set best_cost $cost
        }
        break
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "spares: no free row span near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  lassign $best index left
  lassign [lindex $rows $index] x0 y0 x1 y1 orient site spans
  set position $left
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $position $y0
    $inst setPlacementStatus LOCKED
    incr position [[$inst getMaster] getWidth]
  }
  lappend spans [list $left $position]
  return [lreplace $rows $index $index [list $x0 $y0 $x1 $y1 $orient $site $spans]]
}

# UNIT REGISTERS
proc unit_table {} {
  global spare_unit_table
  set table [open $spare_unit_table]
  set units {}
  while {[gets $table line] >= 0} {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    if {[llength $line] < 2} {
      error "spares: unit line '$line' in $spare_unit_table has no register prefix"
    }
    lappend units [lindex $line 0] [lrange $line 1 end]
  }
  close $table
  return $units
}

proc unit_of {name prefixes_by_unit} {
  set name [string map {\\ {}} $name]
  foreach {unit prefixes} $prefixes_by_unit {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        return $unit
      }
    }
  }
  return ""
}

proc point_mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# GREEDY COVER
# Candidates are the register places snapped to a 2 um grid, so every centre lies on rows that
# hold cells. Each round takes the candidate that reaches the most uncovered registers, weighted
# by the inverse of the unit's size, and a unit's weight drops a hundredfold once it reaches the
# aim. Gains only fall from round to round, so a candidate whose last gain is below the best so
# far is not counted again. Returns the centres, each with the registers within reach.
proc cover_centres {points reach minimum aim} {
  set step 2000
  set count 0
  foreach point $points {
    lassign $point x y unit
    lappend xs $x
    lappend ys $y
    lappend units $unit
    incr total($unit)
    lappend bucket([expr {$x / $reach}],[expr {$y / $reach}]) $count
    set places([expr {round(double($x) / $step)}],[expr {round(double($y) / $step)}]) 1
    incr count
  }
  set covered [lrepeat $count 0]
  foreach unit [array names total] {
    set got($unit) 0
    set weight($unit) [expr {1.0 / $total($unit)}]
  }

  # Registers within reach of each candidate
  set reach_squared [expr {double($reach) * $reach}]
  set order {}
  foreach place [array names places] {
    lassign [split $place ,] column row
    set cx [expr {$column * $step}]
    set cy [expr {$row * $step}]
    set members {}
    set gain 0.0
    for {set i [expr {$cx / $reach - 1}]} {$i <= $cx / $reach + 1} {incr i} {
      for {set j [expr {$cy / $reach - 1}]} {$j <= $cy / $reach + 1} {incr j} {
        if {![info exists bucket($i,$j)]} {
          continue
        }
        foreach member $bucket($i,$j) {
          set dx [expr {[lindex $xs $member] - $cx}]
          set dy [expr {[lindex $ys $member] - $cy}]
          if {$dx * $dx + $dy * $dy <= $reach_squared} {
            lappend members $member
            set gain [expr {$gain + $weight([lindex $units $member])}]
          }
        }
      }
    }
    set reached($cx,$cy) $members
    lappend order [list $cx $cy $gain]
  }
  set order [lsort -real -decreasing -index 2 $order]

  # Rounds
  set under [array size total]
  set centres {}
  while {$under > 0 || [llength $centres] < $minimum} {
    set best ""
    set best_gain 0.0
    set position 0
    foreach candidate $order {
      lassign $candidate cx cy stale
      if {$stale <= $best_gain} {
        break
      }
      set gain 0.0
      foreach member $reached($cx,$cy) {
        if {![lindex $covered $member]} {
          set gain [expr {$gain + $weight([lindex $units $member])}]
        }
      }
      lset order $position 2 $gain
      if {$gain > $best_gain} {
        set best_gain $gain
        set best [list $cx $cy]
      }
      incr position
    }
    if {$best eq ""} {
      break
    }
    lassign $best cx cy
    foreach member $reached($cx,$cy) {
      if {[lindex $covered $member]} {
        continue
      }
      lset covered $member 1
      set unit [lindex $units $member]
      incr got($unit)
      if {![info exists reached_aim($unit)] && $got($unit) >= $aim * $total($unit)} {
        set reached_aim($unit) 1
        set weight($unit) [expr {0.01 / $total($unit)}]
        incr under -1
      }
    }
    lappend centres [list $cx $cy $reached($cx,$cy)]
    set order [lsort -real -decreasing -index 2 $order]
  }
  return $centres
}

# SPARE CLUSTERS
# LEAST CLUSTER COUNT
# The strips between the SRAM keep-outs, measured on the floorplan: the channels inside each
# column, the centre column, and the band under the columns.
proc spare_cluster_minimum {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set spans {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  if {[llength $spans] != 4} {
    error "spares: expected a keep-out on each of four column halves, found [llength $spans]"
  }
  set spans [lsort -integer -index 0 $spans]
  set gaps {}
  for {set index 0} {$index < 3} {incr index} {
    lappend gaps [expr {([lindex $spans [expr {$index + 1}] 0] - [lindex $spans $index 1]) / $dbu}]
  }
  set channel_width [expr {max([lindex $gaps 0], [lindex $gaps 2])}]
  set centre_width [lindex $gaps 1]
  set column_length [expr {([lindex $spans 0 3] - [lindex $spans 0 2]) / $dbu}]
  set band_height [expr {([lindex $spans 0 2] - [$core yMin]) / $dbu}]
  set count [spare_cluster_count $channel_width $column_length $centre_width [expr {[$core dx] / $dbu}] $band_height]
  puts [format "spares: channels %.2f um, centre %.2f um, columns %.2f um, band %.2f um: at least %d clusters" \
    $channel_width $centre_width $column_length $band_height $count]
  return $count
}

proc insert_spares {} {
  global spare_gates spare_flop spare_flops_per_branch spare_tie spare_flavor
  global spare_distance spare_coverage spare_branch_margin
  set block [ord::get_db_block]
  set db [ord::get_db]
  set reach [expr {round($spare_distance * [$block getDbUnitsPerMicron])}]
  set branch_reach [expr {($spare_distance + $spare_branch_margin) * [$block getDbUnitsPerMicron]}]

  set prefixes_by_unit [unit_table]

  # Registers with their units, places and clock branches
  set points {}
  set branch_of {}
  set branch_nets [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN|DFFASRHQN)} [[$inst getMaster] getName]]} {
      continue
    }
    set unit [unit_of [$inst getName] $prefixes_by_unit]
    if {$unit eq ""} {
      error "spares: register [$inst getName] belongs to no unit"
    }
    set branch [clock_branch [$inst findITerm CLK]]
    if {$branch eq ""} {
      error "spares: no clock branch found for [$inst getName]"
    }
    lassign $branch name net
    if {![dict exists $branch_nets $name]} {
      dict set branch_nets $name $net
    } elseif {[dict get $branch_nets $name] ne $net} {
      error "spares: branch $name drives both [[dict get $branch_nets $name] getName] and [$net getName]"
    }
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $unit]
    lappend branch_of $name
  }
  foreach {unit prefixes} $prefixes_by_unit {
    if {[lsearch -exact -index 2 $points $unit] < 0} {
      error "spares: unit $unit has no registers"
    }
  }

  # Centres, south to north
  set centres [cover_centres $points $reach [spare_cluster_minimum] $spare_coverage]
  set centres [lsort -integer -index 0 $centres]
  set centres [lsort -integer -index 1 $centres]

  set rows [spare_rows]
  set created 0
  set index 0
  foreach centre $centres {
    lassign $centre x y members
    set prefix spare_c$index
    foreach member $members {
      set covered($member) 1
    }
    set branches {}
    foreach point $points branch $branch_of {
      if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $branch_reach} {
        lappend branches $branch
      }
    }
    set branches [lsort -unique $branches]
    set spares {}
    foreach {kind cell count} $spare_gates {
      for {set number 0} {$number < $count} {incr number} {
        lappend spares [list ${prefix}_${kind}_$number ${cell}$spare_flavor ""]
      }
    }
    foreach branch $branches {
      for {set number 0} {$number < $spare_flops_per_branch} {incr number} {
        lappend spares [list ${prefix}_flop_${branch}_$number ${spare_flop}$spare_flavor $branch]
      }
    }

    # Each spare sits beside its own tie cell, which holds every input of it low.
    set group {}
    foreach spare $spares {
      lassign $spare name cell branch
      set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
      set tie [odb::dbInst_create $block [$db findMaster ${spare_tie}$spare_flavor] ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_low]
      [$tie findITerm L] connect $tie_net
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$branch ne "" && [$mterm getName] eq "CLK"} {
          $term connect [dict get $branch_nets $branch]
        } else {
          $term connect $tie_net
        }
      }
      if {$branch eq ""} {
        $inst setDoNotTouch 1
      }
      $tie setDoNotTouch 1
      $tie_net setDoNotTouch 1
      lappend group $inst $tie
      incr created
    }

    # Cells go into rows of about six microns around the centre
    set row_cells {}
    set row_width 0
    set row_offset 0
    foreach inst $group {
      lappend row_cells $inst
      incr row_width [[$inst getMaster] getWidth]
      if {$row_width >= 6000} {
        set rows [place_group $rows $row_cells $x [expr {$y + $row_offset}]]
        set row_offset [expr {$row_offset <= 0 ? 270 - $row_offset : -$row_offset}]
        set row_cells {}
        set row_width 0
      }
    }
    if {[llength $row_cells]} {
      set rows [place_group $rows $row_cells $x [expr {$y + $row_offset}]]
    }
    puts [format "spares: %-9s at (%6.1f, %6.1f), %2d cells, %4d registers within reach, branches %s" $prefix \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $spares] [llength $members] $branches]
    incr index
  }

  # Planned cover by unit
  set member 0
  foreach point $points {
    set unit [lindex $point 2]
    incr total($unit)
    incr within($unit) [info exists covered($member)]
    incr member
  }
  foreach {unit prefixes} $prefixes_by_unit {
    puts [format "spares: unit %-10s %5d registers, %5.1f%% within %g um of a cluster" \
      $unit $total($unit) [expr {100.0 * $within($unit) / $total($unit)}] $spare_distance]
  }
  puts "spares: $created spare cells in [llength $centres] clusters"
  return $rows
}

# REVISION CELLS
# Each bit's tie-high and tie-low cells sit side by side where the bit's loads are, so a metal
# change moves the bit's net from one to the other over a few microns.
proc place_revision_cells {rows} {
  set block [ord::get_db_block]
  for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst "u_revision.g_bit\\\[$bit\\\].u_high"]
    set low [$block findInst "u_revision.g_bit\\\[$bit\\\].u_low"]
    if {$high eq "NULL" || $low eq "NULL"} {
      error "spares: revision bit $bit lacks its pair of tie cells"
    }
    set loads {}
    foreach inst [list $high $low] {
      set net [[lindex [$inst getITerms] 0] getNet]
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set net [$term getNet]
        }
      }
      if {$net eq "NULL"} {
        continue
      }
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          set box [[$term getInst] getBBox]
          lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    if {![llength $loads]} {
      error "spares: revision bit $bit drives nothing"
    }
    set centre [point_mean $loads]
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    set rows [place_group $rows [list $high $low] [lindex $centre 0] [lindex $centre 1]]
  }
  return $rows
}
