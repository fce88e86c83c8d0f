# BLOCKS

# place_block INSTANCE X Y ORIENT: a tile or SRAM fixed at X Y um
proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# blocks_of MASTER: instances of the master, by name
proc blocks_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# snap VALUE GRID: VALUE um rounded down to a multiple of GRID um
proc snap {value grid} {
  set step [ord::microns_to_dbu $grid]
  return [ord::dbu_to_microns [expr {([ord::microns_to_dbu $value] / $step) * $step}]]
}

# guide_cells NAME X0 Y0 X1 Y1 PATTERN: the cells whose names match PATTERN, and the logic that
# feeds them alone, kept in the box (um); returns the count and area of the cells
proc guide_cells {name x0 y0 x1 y1 pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]

  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      dict set members [$inst getName] $inst
    }
  }

  # Synthesis names only the registers, so the unnamed gates whose every load is already a
  # member are taken in too, cone by cone back from the registers' inputs.
  set frontier [dict values $members]
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[dict exists $members [$source getName]] || [$master isBlock] || [$source getGroup] ne "NULL"
            || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
          continue
        }
        set owned 1
        foreach output [$source getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          set load_net [$output getNet]
          if {[llength [$load_net getBTerms]] > 0} {
            set owned 0
          }
          foreach load [$load_net getITerms] {
            if {$load ne $output && ![dict exists $members [[$load getInst] getName]]} {
              set owned 0
            }
          }
        }
        if {$owned} {
          dict set members [$source getName] $source
          lappend next $source
        }
      }
    }
    set frontier $next
  }

  set area 0.0
  dict for {inst_name inst} $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list [dict size $members] [format %.1f $area]]
}

# PINS

# south_pin PORT X USED: the port on the free south-edge track nearest X um that USED (a dict of tracks) lacks
proc south_pin {port x used} {
  upvar $used taken
  set target [ord::microns_to_dbu $x]
  set best {}
  foreach track [free_tracks $::pin_layer] {
    if {[dict exists $taken $track]} {
      continue
    }
    if {$best eq "" || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  # Neighbouring tracks stay free, so that pins keep two tracks apart.
  foreach step {-1 0 1} {
    dict set taken [expr {$best + $step * [ord::microns_to_dbu 0.048]}] 1
  }
  edge_pin south $::pin_layer $port $best
}

# SCAN

# REPORTS

# report_top DIR NAME: the stage report with the top's own cells, without fillers, decaps and taps, beside the blocks
proc report_top {dir name} {
  report_stage $dir $name top_counts
}

# top_counts BLOCK CORE: summary lines of blocks, own cells, flops, taps, area and utilization of the core beside the blocks
proc top_counts {block core} {
  set free_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cells 0
  set area 0.0
  set flops 0
  set taps 0
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr blocks [$master getName]
      set free_area [expr {$free_area - $size}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      incr taps
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      incr flops
    }
  }

  set lines {}
  dict for {master count} $blocks {
    lappend lines [format "blocks       %d %s" $count $master]
  }
  lappend lines "cells        $cells" "flops        $flops" "taps         $taps" [format "area_um2     %.1f" $area] \
    [format "free_um2     %.1f" $free_area] \
    [format "utilization  %.1f%% of the core beside the blocks" [expr {100.0 * $area / $free_area}]]
  return $lines
}
