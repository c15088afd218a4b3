# CLOCK BRANCH OF A REGISTER
# Free-running branches are named by their clock port and gated ones by their root gate (gate_fill).
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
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
      regsub {^u_} [lindex [split [$inst getName] .] 0] {} gate
      return [list $gate [$iterm getNet]]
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
    lappend units [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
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

# Registers of a unit are split into groups by k-means on their locations, seeded in order
# along the longer side, so each group gets the cluster nearest its centre.
proc group_centres {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    set part [lrange $sorted [expr {$group * [llength $sorted] / $count}] [expr {($group + 1) * [llength $sorted] / $count - 1}]]
    lappend centres [point_mean $part]
  }
  for {set round 0} {$round < 30} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      set nearest 0
      set nearest_distance -1
      set index 0
      foreach centre $centres {
        set distance [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      lset members $nearest [concat [lindex $members $nearest] [list $point]]
    }
    set centres [lmap part $members centre $centres {expr {[llength $part] ? [point_mean $part] : $centre}}]
  }
  return $centres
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

# SPARE CLUSTERS
proc insert_spares {} {
  global spare_gates spare_flop spare_flops_per_branch spare_tie spare_flavor
  set block [ord::get_db_block]
  set db [ord::get_db]

  set prefixes_by_unit {}
  set clusters_by_unit {}
  foreach {unit clusters prefixes} [unit_table] {
    lappend prefixes_by_unit $unit $prefixes
    dict set clusters_by_unit $unit $clusters
  }

  # Registers by unit, with their places and clock branches
  set points [dict create]
  set branches [dict create]
  set branch_nets [dict create]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFFHQN|DFFASRHQN)} $master_name]} {
      continue
    }
    set unit [unit_of [$inst getName] $prefixes_by_unit]
    if {$unit eq ""} {
      error "spares: register [$inst getName] belongs to no unit"
    }
    set box [$inst getBBox]
    dict lappend points $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match DFFASRHQN* $master_name]} {
      continue
    }
    set branch [clock_branch [$inst findITerm CLK]]
    if {$branch eq ""} {
      error "spares: no clock branch found for [$inst getName]"
    }
    lassign $branch name net
    if {![dict exists $branches $unit] || $name ni [dict get $branches $unit]} {
      dict lappend branches $unit $name
    }
    if {![dict exists $branch_nets $name]} {
      dict set branch_nets $name $net
    }
  }

  set rows [spare_rows]
  set created 0
  dict for {unit clusters} $clusters_by_unit {
    if {![dict exists $points $unit]} {
      error "spares: unit $unit has no registers"
    }
    set centres [group_centres [dict get $points $unit] $clusters]
    set cluster 0
    foreach centre $centres {
      set prefix spare_${unit}_${cluster}
      set spares {}
      foreach {kind cell count} $spare_gates {
        for {set index 0} {$index < $count} {incr index} {
          lappend spares [list ${prefix}_${kind}_$index ${cell}$spare_flavor ""]
        }
      }
      foreach branch [lsort [dict get $branches $unit]] {
        for {set index 0} {$index < $spare_flops_per_branch} {incr index} {
          lappend spares [list ${prefix}_flop_${branch}_$index ${spare_flop}$spare_flavor $branch]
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
          set rows [place_group $rows $row_cells [lindex $centre 0] [expr {[lindex $centre 1] + $row_offset}]]
          set row_offset [expr {$row_offset <= 0 ? 270 - $row_offset : -$row_offset}]
          set row_cells {}
          set row_width 0
        }
      }
      if {[llength $row_cells]} {
        set rows [place_group $rows $row_cells [lindex $centre 0] [expr {[lindex $centre 1] + $row_offset}]]
      }
      puts [format "spares: %-22s at (%6.1f, %6.1f), %2d cells, branches %s" $prefix \
        [expr {[lindex $centre 0] / 1000.0}] [expr {[lindex $centre 1] / 1000.0}] [llength $spares] [lsort [dict get $branches $unit]]]
      incr cluster
    }
  }
  puts "spares: $created spare cells"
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
