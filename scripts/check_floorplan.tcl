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
  if {abs($utilization - 63.0) > 1.5} {
    fail "starting utilization [format %.1f $utilization] %, specification 63 %"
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
