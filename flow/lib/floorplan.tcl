# Floorplan procedures

proc flow::std_cell_area {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set total [expr {$total + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
    }
  }
  return $total
}

proc flow::master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
}

proc flow::macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc flow::count_master {name} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      incr count
    }
  }
  return $count
}

proc flow::remove_master {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      odb::dbInst_destroy $inst
    }
  }
}

# Ports whose names start with one of the prefixes, in name order
proc flow::ports_with_prefix {prefixes} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match ${prefix}* $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Soft placement blockage, in microns
proc flow::soft_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [flow::dbu]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                  [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
  return $blockage
}

proc flow::add_tracks {} {
  variable platform
  source $platform/openRoad/make_tracks.tcl
}

# Macro of one buffer and bank, found by master and then by name
proc flow::bank_macro {master_name pattern buffer bank} {
  set found {}
  foreach inst [flow::macros_of $master_name] {
    if {[regexp $pattern [$inst getName] -> inst_buffer inst_bank]
        && $inst_buffer == $buffer && $inst_bank == $bank} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] $master_name macro(s) for buffer $buffer bank $bank"
  }
  return [lindex $found 0]
}

# Split the rows that cross a keep-out, in database units
proc flow::cut_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set left_sites [expr {($x1 - $origin_x) / $site_width}]
    set right_start [expr {$origin_x + int(ceil(double($x2 - $origin_x) / $site_width)) * $site_width}]
    set right_sites [expr {([$box xMax] - $right_start) / $site_width}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $site_width
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $origin_y $orient HORIZONTAL $right_sites $site_width
    }
    incr cut
  }
  puts "floorplan: cut $cut row(s) at the keep-out"
}

# Keep only the parts of the rows between two x positions, in database units
proc flow::trim_rows {x1 x2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2} {
      continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set start [expr {$origin_x + max(0, int(ceil(double($x1 - $origin_x) / $site_width))) * $site_width}]
    set sites [expr {(min($x2, [$box xMax]) - $start) / $site_width}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $start $origin_y $orient HORIZONTAL $sites $site_width
    }
  }
}

# Remove the supply vias whose bottom layer is the pin layer and that stand within a clearance of a macro's signal
# pin column
proc flow::clear_macro_pin_vias {masters pin_layer clearance} {
  set block [ord::get_db_block]
  set gap [expr {round($clearance * [flow::dbu])}]
  set removed 0
  foreach master $masters {
    foreach inst [flow::macros_of $master] {
      set column {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
          set box [$iterm getBBox]
          lappend column [$box xMin] [$box xMax]
        }
      }
      set column_left [tcl::mathfunc::min {*}$column]
      set column_right [tcl::mathfunc::max {*}$column]
      set outline [$inst getBBox]
      foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia] || [$box yMin] < [$outline yMin] || [$box yMax] > [$outline yMax]} {
              continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne $pin_layer} {
              continue
            }
            if {max($column_left - [$box xMax], [$box xMin] - $column_right) < $gap} {
              odb::dbSBox_destroy $box
              incr removed
            }
          }
        }
      }
    }
  }
  puts "pdn: $removed supply via(s) beside the signal pins of [join $masters {, }] taken out"
  return $removed
}
