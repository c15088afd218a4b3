# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold; both have only QN, so chains invert at every stage.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavor]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped"
}

# CLOCK OF A REGISTER
# Walks from a clock pin back through buffers, inverters and clock gates to the clock port.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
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
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# SYNCHRONIZER PAIRS
# A first stage is followed in its chain by the stage that it feeds, so its output never drives anything else.
# Behind a synchronizer's first stage, whose D comes from another clock, the next stage may sit behind
# one gate with no other load, such as the AND of a synchronous reset.
proc single_load {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return ""
  }
  return [lindex $loads 0]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# True when a scan register of another clock drives D directly or through up to two gates.
proc from_other_clock {inst} {
  set clock [clock_port_of [$inst findITerm CLK]]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set source [$driver getInst]
      if {[string match SDFH* [[$source getMaster] getName]]} {
        set source_clock [clock_port_of [$source findITerm CLK]]
        if {$source_clock ne "" && $source_clock ne $clock} {
          return 1
        }
        continue
      }
      if {[regexp {^(DFF|ICG)} [[$source getMaster] getName]]} {
        continue
      }
      foreach term [$source getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend next [$term getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc synchronizer_next {inst} {
  set net [[$inst findITerm QN] getNet]
  set depth_limit [expr {[from_other_clock $inst] ? 2 : 1}]
  for {set depth 0} {$depth < $depth_limit && $net ne "NULL"} {incr depth} {
    set load [single_load $net]
    if {$load eq ""} {
      return ""
    }
    set next [$load getInst]
    set master [[$next getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$load getMTerm] getName] eq "D"} {
        return $next
      }
      return ""
    }
    set outputs {}
    foreach term [$next getITerms] {
      if {[$term isOutputSignal]} {
        lappend outputs $term
      }
    }
    if {[llength $outputs] != 1 || [string match DFF* $master] || [string match ICG* $master]} {
      return ""
    }
    set net [[lindex $outputs 0] getNet]
  }
  return ""
}

# ROOT BRANCH OF A REGISTER
# The clock port, or the root gate named in root_gates, above a clock pin. Local gates and
# tree cells are passed through.
proc root_branch_of {iterm} {
  global root_gates
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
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
      set gate [lindex [split [$inst getName] .] 0]
      if {$gate in $root_gates} {
        regsub {^u_} $gate {} gate
        return $gate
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

# CHAIN STITCHING
# Registers of each clock are cut into vertical stripes of equal count, one chain per stripe.
# Within a stripe the chain takes one root branch after the other, running north on the
# branch's west half and back south on its east half, so both ends sit near the south pins.
# A stitch between two branches crosses the whole uncommon tree, whose derate alone can
# exceed the flop's clock-to-output at FF, so such stitches are kept to a few per chain.
proc stitch_scan_chains {chain_clocks} {
  set block [ord::get_db_block]
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_port_of [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    set box [$inst getBBox]
    dict lappend by_clock $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # A stage that itself feeds a single flop still follows its first stage, so pairs chain up
  # (first stage, second stage, the register behind). A loop of such flops is cut once.
  set clock_of [dict create]
  dict for {clock entries} $by_clock {
    foreach entry $entries {
      dict set clock_of [lindex $entry 0] $clock
    }
  }
  set followers [dict create]
  set followed [dict create]
  foreach clock [dict keys $by_clock] {
    foreach entry [dict get $by_clock $clock] {
      set inst [lindex $entry 0]
      set next [synchronizer_next $inst]
      if {$next eq "" || [dict exists $followed $next] || [dict get $clock_of $next] ne $clock} {
        continue
      }
      set walk $next
      while {[dict exists $followers $walk] && $walk ne $inst} {
        set walk [dict get $followers $walk]
      }
      if {$walk eq $inst} {
        continue
      }
      dict set followers $inst $next
      dict set followed $next 1
    }
  }

  set first_chain 0
  foreach {clock chain_count} $chain_clocks {
    set flops {}
    foreach entry [lsort -real -index 1 [dict get $by_clock $clock]] {
      if {![dict exists $followed [lindex $entry 0]]} {
        lappend flops $entry
      }
    }

    # Stripes are cut by register count with each first stage's followers counted, so the
    # chains of a clock differ by at most one register.
    set total 0
    set weights {}
    foreach entry $flops {
      set weight 1
      set inst [lindex $entry 0]
      while {[dict exists $followers $inst]} {
        set inst [dict get $followers $inst]
        incr weight
      }
      lappend weights $weight
      incr total $weight
    }
    set stripes {}
    set stripe {}
    set counted 0
    foreach entry $flops weight $weights {
      lappend stripe $entry
      incr counted $weight
      if {[llength $stripes] < $chain_count - 1 && $counted >= round(([llength $stripes] + 1) * $total / double($chain_count))} {
        lappend stripes $stripe
        set stripe {}
      }
    }
    lappend stripes $stripe
    if {[llength $stripes] != $chain_count} {
      error "scan: $clock gives [llength $stripes] stripes for $chain_count chains"
    }

    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set by_branch [dict create]
      foreach entry [lindex $stripes $chain] {
        set branch [root_branch_of [[lindex $entry 0] findITerm CLK]]
        if {$branch eq ""} {
          error "scan: no root branch found for [[lindex $entry 0] getName]"
        }
        dict lappend by_branch $branch $entry
      }
      set order {}
      foreach branch [lsort [dict keys $by_branch]] {
        set group [dict get $by_branch $branch]
        set half [expr {[llength $group] / 2}]
        set north [lsort -real -index 2 [lrange $group 0 [expr {$half - 1}]]]
        set south [lsort -real -decreasing -index 2 [lrange $group $half end]]
        foreach entry [concat $north $south] {
          set inst [lindex $entry 0]
          lappend order $inst
          while {[dict exists $followers $inst]} {
            set inst [dict get $followers $inst]
            lappend order $inst
          }
        }
      }
      connect_chain [expr {$first_chain + $chain}] $order
      puts "scan: chain [expr {$first_chain + $chain}] branches [lsort [dict keys $by_branch]]"
    }
    incr first_chain $chain_count
  }
}

proc connect_chain {index order} {
  set block [ord::get_db_block]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    $in_port connect $in_net
  }

  set previous $in_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties each scan output low; the tie cell gives way to the last register of the chain.
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    foreach term [$old_net getITerms] {
      set driver [$term getInst]
      if {[$term isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
        if {[llength [$old_net getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $previous
  puts "scan: chain $index has [llength $order] registers"
}
