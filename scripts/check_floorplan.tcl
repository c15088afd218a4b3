set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)
source flow/settings.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed routed}} {
  puts "CHECK_STAGE must be floorplan, placed or routed, not '$stage'"
  puts "CHECK FAIL"
  exit 1
}

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok: $message"
}

# OUTLINE
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set aspect [expr {$height / $width}]
if {abs($aspect - 1.25) > 0.005} {
  fail "aspect [format %.4f $aspect], specification 1.25"
} else {
  pass "outline [format %.3f $width] x [format %.3f $height] um, aspect [format %.4f $aspect]"
}

# STARTING UTILIZATION
# Cells, taps and macros over the core, with placement repairs not yet counted.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts "utilization [format %.1f $utilization] % (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.0f $core_area] um2)"
if {$stage eq "floorplan"} {
  if {abs($utilization - $start_utilization) > 1.5} {
    fail "starting utilization [format %.1f $utilization] %, specification $start_utilization %"
  }
}

# SRAM COLUMNS
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x64"} {
    continue
  }
  incr srams
  set name [$inst getName]
  if {![regexp {bank[^0-9]*([0-9]+).*tile([01])} $name -> bank tile]} {
    fail "SRAM $name has no bank and tile in its name"
    continue
  }
  set orient [$inst getOrient]
  set expected [expr {$tile == 0 ? "MY" : "R0"}]
  if {$orient ne $expected} {
    fail "$name is $orient, tile $tile stands $expected"
  }
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set west [expr {$centre_x < $width / 2.0}]
  if {$west != ($bank < 4)} {
    fail "$name stands in the wrong column"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fail "$name is not fixed"
  }
}
if {$srams != 16} {
  fail "$srams SRAMs, specification 16"
} else {
  pass "16 SRAMs in their columns and orientations"
}

# KEEP-OUTS
set keepouts [llength [$block getBlockages]]
if {$keepouts < 4} {
  fail "$keepouts placement keep-outs, the floorplan puts one on each SRAM column half"
} else {
  pass "$keepouts placement keep-outs"
}

# PLACEMENT DENSITY
# Padded cells over the free rows. CHECK_PLACE_DENSITY stands in for the setting, to try the check.
if {[info exists ::env(CHECK_PLACE_DENSITY)] && $::env(CHECK_PLACE_DENSITY) ne ""} {
  set place_density $::env(CHECK_PLACE_DENSITY)
  puts "place_density $place_density from CHECK_PLACE_DENSITY"
}

proc free_length {x0 x1 y0 y1 obstacles} {
  set spans {}
  foreach box $obstacles {
    lassign $box left bottom right top
    if {$bottom < $y1 && $top > $y0 && $left < $x1 && $right > $x0} {
      lappend spans [list [expr {max($left, $x0)}] [expr {min($right, $x1)}]]
    }
  }
  set covered 0
  set reach $x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$right > $reach} {
      incr covered [expr {$right - max($left, $reach)}]
      set reach $right
    }
  }
  return [expr {$x1 - $x0 - $covered}]
}

if {$stage eq "placed"} {
  set keepout_boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set obstacles $keepout_boxes
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set row_area 0.0
  set site_width 0
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set length [free_length [$box xMin] [$box xMax] [$box yMin] [$box yMax] $obstacles]
    set row_area [expr {$row_area + $length * double([$box dy]) / $dbu / $dbu}]
  }

  set movable 0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
      set fixed_area [expr {$fixed_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    } else {
      incr movable
    }
  }
  set padding_area [expr {$movable * 2 * $place_padding * $site_width * $row_height / $dbu / $dbu}]
  set padded [expr {($cell_area + $padding_area) / $row_area}]
  puts "padded utilization [format %.3f $padded] (cells [format %.0f $cell_area] um2 with [format %.0f $fixed_area] fixed, padding [format %.0f $padding_area] um2 on $movable movable cells, rows [format %.0f $row_area] um2), place_density $place_density"
  if {$place_density < $padded} {
    fail "place_density $place_density below the padded utilization [format %.3f $padded]"
  } else {
    pass "place_density $place_density covers the padded utilization [format %.3f $padded]"
  }

  # The last global placement in the log is the one after the chains are stitched.
  if {[info exists ::env(CHECK_PLACE_LOG)] && $::env(CHECK_PLACE_LOG) ne ""} {
    set log_name $::env(CHECK_PLACE_LOG)
    if {[catch {open $log_name} log]} {
      fail "placement log: $log"
    } else {
      set text [read $log]
      close $log
      set found [dict create]
      foreach {key pattern} {
        target {Placement target density:\s+([0-9.]+)}
        feasible {Minimum Feasible Density\s+([0-9.]+)}
        utilization {GPL-[0-9]+\] Utilization:\s+([0-9.]+)}
        overflow {Final overflow:\s+([0-9.]+)}
      } {
        set values [regexp -all -inline -- $pattern $text]
        if {[llength $values] > 0} {
          dict set found $key [lindex $values end]
        }
      }
      foreach key {target feasible} {
        if {![dict exists $found $key]} {
          fail "$log_name reports no global placement $key density"
        }
      }
      if {[dict exists $found target] && [dict exists $found feasible]} {
        set target [dict get $found target]
        set feasible [dict get $found feasible]
        set utilization_text [expr {[dict exists $found utilization] ? "[dict get $found utilization] %" : "not given"}]
        set overflow_text [expr {[dict exists $found overflow] ? [dict get $found overflow] : "not given"}]
        puts "global placement: target density $target, minimum feasible density $feasible, utilization $utilization_text, final overflow $overflow_text"
        if {abs($target - $place_density) > 0.0005} {
          fail "global placement ran at target density $target, place_density is $place_density"
        }
        if {$feasible > $target} {
          fail "global placement needs density $feasible, above its target $target"
        }
      }
    }
  }
} elseif {[info exists ::env(CHECK_PLACE_LOG)] && $::env(CHECK_PLACE_LOG) ne ""} {
  puts "CHECK_PLACE_LOG is read at the placed stage only"
}

# BAND
# The rows under the SRAM columns, from the core's south edge to the lowest keep-out.
if {$stage eq "placed"} {
  set band_top [$core yMax]
  foreach box $keepout_boxes {
    set band_top [expr {min($band_top, [lindex $box 1])}]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set band_top [expr {min($band_top, [[$inst getBBox] yMin] - round($macro_halo * $dbu))}]
    }
  }
  set band_rows [dict create]
  set band_row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$core yMin] && [$box yMax] <= $band_top} {
      dict set band_rows [$box yMin] 1
      set band_row_area [expr {$band_row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
    }
  }

  set band_cells 0
  set band_cell_area 0.0
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] >= [$core yMin] && [$box yMax] <= $band_top} {
      incr band_cells
      set band_cell_area [expr {$band_cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    foreach keepout $keepout_boxes {
      lassign $keepout left bottom right top
      if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
        if {$intruders < 10} {
          fail "[$inst getName] overlaps a keep-out"
        }
        incr intruders
      }
    }
  }
  if {$intruders > 10} {
    fail "$intruders cells overlap the keep-outs in all"
  }
  set band_height [expr {($band_top - [$core yMin]) / $dbu}]
  if {$band_row_area == 0} {
    fail "no rows under the SRAM columns"
  } else {
    set band_density [expr {$band_cell_area / $band_row_area}]
    puts "band: [dict size $band_rows] rows, [format %.3f $band_height] um up to the keep-outs, $band_cells cells, [format %.0f $band_cell_area] of [format %.0f $band_row_area] um2, density [format %.3f $band_density]"
    if {$band_density > 1.0} {
      fail "band density [format %.3f $band_density] above 1"
    } else {
      pass "band density [format %.3f $band_density]"
    }
  }
}

# RAIL OVERHANG
# A rail reaches the M5 straps through a V2 to V4 stack, an M1 rail also through its V1 cuts to M2.
proc rail_ends {net_name} {
  global block dbu rail_overhang_max
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    return 0
  }
  set rails {}
  set bridges [dict create]
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom eq "M1"} {
          dict lappend bridges $y [list [$shape xMin] [$shape xMax]]
        } elseif {$bottom in {M2 M3 M4}} {
          dict lappend stacks "$x $y" $bottom
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer in {M1 M2} && [$shape getDX] > [$shape getDY]} {
          lappend rails [list $layer [$shape xMin] [$shape xMax] $y]
        }
      }
    }
  }
  if {[llength $rails] == 0} {
    return 0
  }

  set landings [dict create]
  dict for {place layers} $stacks {
    if {[llength [lsort -unique $layers]] == 3} {
      lassign $place x y
      dict lappend landings $y $x
    }
  }

  set worst -1
  set worst_place {}
  set long [dict create]
  set bare 0
  set bare_place {}
  foreach rail $rails {
    lassign $rail layer left right y
    set xs {}
    if {[dict exists $landings $y]} {
      foreach x [dict get $landings $y] {
        if {$x < $left || $x > $right} {
          continue
        }
        if {$layer eq "M1"} {
          set bridged 0
          if {[dict exists $bridges $y]} {
            foreach span [dict get $bridges $y] {
              if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                set bridged 1
                break
              }
            }
          }
          if {!$bridged} {
            continue
          }
        }
        lappend xs $x
      }
    }
    if {[llength $xs] == 0} {
      incr bare
      if {$bare_place eq ""} {
        set bare_place "$layer ([format %.3f [expr {$left / $dbu}]] to [format %.3f [expr {$right / $dbu}]], [format %.3f [expr {$y / $dbu}]])"
      }
      continue
    }
    set xs [lsort -integer $xs]
    foreach {end overhang} [list $left [expr {[lindex $xs 0] - $left}] $right [expr {$right - [lindex $xs end]}]] {
      set overhang [expr {$overhang / $dbu}]
      if {$overhang > $rail_overhang_max + 1e-6} {
        dict incr long [format %.3f [expr {$end / $dbu}]]
      }
      if {$overhang > $worst} {
        set worst $overhang
        set worst_place "$layer ([format %.3f [expr {$end / $dbu}]], [format %.3f [expr {$y / $dbu}]])"
      }
    }
  }
  if {$worst >= 0} {
    puts "$net_name: [llength $rails] rails, worst end [format %.3f $worst] um past its last via at $worst_place"
  }
  if {$bare > 0} {
    fail "$bare $net_name rails have no via to the M5 straps, the first $bare_place"
  }
  if {[dict size $long] > 0} {
    set counts {}
    set total 0
    foreach {x count} [lsort -stride 2 -integer -index 1 -decreasing $long] {
      lappend counts "$count at x $x"
      incr total $count
    }
    fail "$total $net_name rail ends run more than $rail_overhang_max um past their last via: [join [lrange $counts 0 5] {, }]"
  } else {
    pass "$net_name rail ends within $rail_overhang_max um of a via"
  }
  return [llength $rails]
}

set rails 0
foreach net_name {VDD VSS} {
  set count [rail_ends $net_name]
  if {$count == 0 && $stage ne "floorplan"} {
    fail "no $net_name rails on M1 or M2 in the $stage layout"
  }
  incr rails $count
}
if {$rails == 0 && $stage eq "floorplan"} {
  puts "no power grid in the floorplan, rail ends not checked"
}

# PIN SIDES
proc pin_side {port} {
  global block dbu
  set die [$block getDieArea]
  set bpins [$port getBPins]
  if {[llength $bpins] == 0} {
    return none
  }
  set box [[lindex $bpins 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

proc pin_y_layer {port} {
  set bpin [lindex [$port getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
}

set misplaced 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(desc_in_|desc_credit_out)} $name]} {
    set expected west
  } elseif {[regexp {^(desc_out_|desc_credit_in)} $name]} {
    set expected east
  } elseif {[regexp {^out_} $name]} {
    set expected north
  } else {
    set expected south
  }
  set side [pin_side $port]
  if {$side ne $expected} {
    fail "port $name on $side, expected $expected"
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "every signal port on its edge"
}

# MIRRORED DESCRIPTOR PINS
set unmatched 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[regsub {^desc_in_} $name desc_out_ twin] == 0} {
    if {$name ne "desc_credit_out"} {
      continue
    }
    set twin desc_credit_in
  }
  set twin_port [$block findBTerm $twin]
  if {$twin_port eq "NULL"} {
    fail "$name has no twin $twin"
    incr unmatched
    continue
  }
  if {[pin_y_layer $port] ne [pin_y_layer $twin_port]} {
    fail "$name at [pin_y_layer $port], $twin at [pin_y_layer $twin_port]"
    incr unmatched
  }
}
if {$unmatched == 0} {
  pass "west and east descriptor pins at equal offsets and layers"
}

# SCAN CHAINS
# Each chain is followed from its scan input through buffers and inverters to the next SI pin.
proc next_in_chain {net out_name} {
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[$port getName] eq $out_name} {
        return [list port $port]
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* $master_name]} {
        return [list flop $inst]
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master_name [[$inst getMaster] getName]
      if {[$term isInputSignal] && [regexp {^(BUF|HB|INV)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return [list none {}]
}

# A metal-only change list may stitch spare flops into the chains (CHECK_CHANGES).
set stitched {}
if {[info exists ::env(CHECK_CHANGES)] && $::env(CHECK_CHANGES) ne ""} {
  if {[catch {exec python3 scripts/scan_changes.py $::env(CHECK_CHANGES)} listed]} {
    fail "change list: $listed"
  } else {
    set stitched [regexp -all -inline {\S+} $listed]
    puts "change list $::env(CHECK_CHANGES) stitches [llength $stitched] spare flops: $stitched"
  }
}

if {$stage ne "floorplan"} {
  set chained [dict create]
  set lengths {}
  for {set chain 0} {$chain < 17} {incr chain} {
    set out_name "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set reached 0
    while {$net ne "NULL"} {
      lassign [next_in_chain $net $out_name] kind object
      if {$kind eq "port"} {
        set reached 1
        break
      }
      if {$kind ne "flop"} {
        break
      }
      if {[dict exists $chained [$object getName]]} {
        fail "chain $chain meets [$object getName] twice"
        break
      }
      dict set chained [$object getName] $chain
      incr length
      set net [[$object findITerm QN] getNet]
    }
    if {!$reached} {
      fail "chain $chain does not reach $out_name"
    }
    lappend lengths $length
  }
  # Spare flops stay off the chains, except those that the change list stitches.
  set unchained 0
  set spares 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    set spare [string match spare_* $name]
    if {[string match SDFH* $master_name] && $spare} {
      if {$name in $stitched} {
        if {![dict exists $chained $name]} {
          fail "the change list stitches $name, which is on no chain"
        }
      } elseif {[dict exists $chained $name]} {
        fail "spare flop $name is on chain [dict get $chained $name], and no change list stitches it"
      } else {
        incr spares
      }
    } elseif {[string match SDFH* $master_name] && ![dict exists $chained [$inst getName]]} {
      incr unchained
    }
    if {[regexp {^DFF(HQN|HQ|LQN|LQ)x} $master_name]} {
      fail "[$inst getName] is a register without scan"
    }
  }
  if {$unchained > 0} {
    fail "$unchained scan registers on no chain"
  }
  foreach name $stitched {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      fail "the change list stitches $name, which is no spare flop of the layout"
    } elseif {[dict exists $chained $name]} {
      puts "spare flop $name stitched on chain [dict get $chained $name]"
    }
  }
  puts "chain lengths: $lengths"
  puts "spare flops off the chains: $spares"
  set longest [tcl::mathfunc::max {*}[lrange $lengths 0 15]]
  set shortest [tcl::mathfunc::min {*}[lrange $lengths 0 15]]
  if {$longest - $shortest > 0.05 * $longest + 2} {
    fail "clk chains range from $shortest to $longest registers"
  }
}

# ROUTING LAYERS
set top_layer [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getRoutingLevel] > $top_layer} {
      incr high
      break
    }
  }
}
if {$high > 0} {
  fail "$high signal nets above M7"
} else {
  pass "no signal wire above M7"
}

if {$failures > 0} {
  puts "CHECK FAIL: $failures failures"
  exit 1
}
puts "CHECK PASS"
