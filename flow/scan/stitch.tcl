# Scan chain stitching

namespace eval scan {}

# Clock port that reaches a register through buffers, inverters and clock gates
proc scan::clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL"} {
        set input $found
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A register behind a clock gate, which the timer leaves unclocked in shift while the gate's test enable is held
proc scan::is_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return 1
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Instance that drives a net, looking back through buffers and inverters
proc scan::source_of {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# A synchronizer's first stage samples another clock or an asynchronous port
proc scan::is_first_stage {inst domain asynchronous_ports} {
  lassign [scan::source_of [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    return [expr {[lsearch -exact $asynchronous_ports $source] >= 0}]
  }
  if {$kind eq "inst" && [scan::is_flop [[$source getMaster] getName]]} {
    return [expr {[scan::clock_root [$source findITerm CLK]] ne $domain}]
  }
  return 0
}

proc scan::flops_of_domain {domain} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]
        && [scan::clock_root [$inst findITerm CLK]] eq $domain} {
      lappend found $inst
    }
  }
  return $found
}

# Index of the last flop that passes a test, searched from the end
proc scan::last_match {flops test args} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {[{*}$test [lindex $flops $index] {*}$args]} {
      return $index
    }
  }
  return -1
}

# A flop that can end a chain: free-running, and no synchronizer's first stage
proc scan::can_end {inst domain asynchronous_ports} {
  expr {![scan::is_gated $inst] && ![scan::is_first_stage $inst $domain $asynchronous_ports]}
}

# Give every band a flop that can end its chain
# A band can hold only gated registers (the output queue), so it borrows the last suitable flop of the nearest
# band that keeps another one of its own.
proc scan::lend_tails {parts domain asynchronous_ports} {
  set count [llength $parts]
  for {set index 0} {$index < $count} {incr index} {
    if {[scan::last_match [lindex $parts $index] scan::can_end $domain $asynchronous_ports] >= 0} {
      continue
    }
    set lent 0
    for {set step 1} {$step < $count && !$lent} {incr step} {
      foreach other [list [expr {$index - $step}] [expr {$index + $step}]] {
        if {$other < 0 || $other >= $count || $lent} {
          continue
        }
        set donor [lindex $parts $other]
        set found {}
        for {set position [expr {[llength $donor] - 1}]} {$position >= 0} {incr position -1} {
          if {[scan::can_end [lindex $donor $position] $domain $asynchronous_ports]} {
            lappend found $position
          }
        }
        if {[llength $found] < 2} {
          continue
        }
        set position [lindex $found 1]
        set flop [lindex $donor $position]
        lset parts $other [lreplace $donor $position $position]
        lset parts $index [concat [lindex $parts $index] [list $flop]]
        puts "scan: band $index borrows [$flop getName] from band $other to end its chain"
        set lent 1
      }
    }
    if {!$lent} {
      error "scan: no flop can end chain $index of $domain"
    }
  }
  return $parts
}

# Split the flops into one band a chain and run each chain out and back in a U, so it starts and ends at the port edge
proc scan::order_chains {insts count port_side} {
  set across [expr {$port_side eq "west" ? 1 : 0}]
  set along [expr {1 - $across}]
  set keyed {}
  foreach inst $insts {
    set location [$inst getLocation]
    lappend keyed [list [lindex $location $across] [lindex $location $along] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set size [expr {int(ceil([llength $keyed] / double($count)))}]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set band [lrange $keyed [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    if {$port_side ne "west"} {
      set outward [lreverse $outward]
      set back [lreverse $back]
    }
    set chain {}
    foreach item [concat $outward $back] {
      lappend chain [lindex $item 2]
    }
    lappend chains $chain
  }
  return $chains
}

# Whether a net has no load left, nor a port
proc scan::is_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
  }
  return 1
}

# Remove a cell that drove a tied port, with the buffers and tie cells behind it that load nothing else
# Synthesis ties each scan output through a buffer, and stitching then gives the port another driver.
proc scan::remove_unloaded {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB|TIE)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![scan::is_unloaded $net]} {
      return 0
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set removed 1
  foreach net $inputs {
    if {![scan::is_unloaded $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      incr removed [scan::remove_unloaded [$iterm getInst]]
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "scan: removed $name ($master), which drove a tied scan output"
  return $removed
}

# Drive a port's net from the output of a new cell only
proc scan::free_port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      scan::remove_unloaded $inst
    }
  }
  return $net
}

# Stitch one chain, heads from scan_in and tails gated by scan_en
proc scan::stitch_chain {chain flops scan_enable_port and_master} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set index 0
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
      [$inst findITerm QN] connect $previous
    }
    incr index
  }

  # Hold scan_out at 0 outside shift so the port never toggles in the function
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $and_master] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm $scan_enable_port] getNet]
  [$gate findITerm Y] connect [scan::free_port_net "scan_out\[$chain\]"]
  lassign [[lindex $flops end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

proc scan::stitch {domains scan_enable_port asynchronous_ports and_master port_side} {
  set total 0
  dict for {domain chains} $domains {
    set parts [scan::order_chains [scan::flops_of_domain $domain] [llength $chains] $port_side]
    set parts [scan::lend_tails $parts $domain $asynchronous_ports]
    foreach chain $chains part $parts {
      if {$part eq ""} {
        error "scan: chain $chain of $domain has no flop"
      }

      # End each chain on a free-running register that is no synchronizer's first stage, so scan_out is timed in shift
      set tail [scan::last_match $part scan::can_end $domain $asynchronous_ports]
      set part [concat [lreplace $part $tail $tail] [list [lindex $part $tail]]]

      scan::stitch_chain $chain $part $scan_enable_port $and_master
      puts "scan: chain $chain in $domain holds [llength $part] flop(s)"
      incr total [llength $part]
    }
  }
  puts "scan: stitched $total flop(s)"
}
