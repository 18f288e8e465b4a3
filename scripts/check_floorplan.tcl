# ---------------------------------------------------------------
# check_floorplan.tcl   Placed block against floorplan and scan targets
# ---------------------------------------------------------------
set out_dir      $::env(FLOW_DIR)
set target_util  0.53
set util_margin  0.02
set macro_halo   10.0
set top_layer    TopMetal1
set faults       {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ---------------------------------------------------------------
# Utilization at floorplan
# ---------------------------------------------------------------
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $out_dir/floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan getCoreArea]
set util [expr {$used / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
puts [format "utilization at floorplan %.3f (target %.2f)" $util $target_util]
if {abs($util - $target_util) > $util_margin} {
  fault [format "utilization %.3f is not within %.2f of %.2f" $util $util_margin $target_util]
}
set aspect [expr {double([$floorplan_core dx]) / [$floorplan_core dy]}]
puts [format "core aspect %.3f (target 1.5)" $aspect]
if {abs($aspect - 1.5) > 0.01} {
  fault [format "core aspect %.3f is not 3:2" $aspect]
}

# ---------------------------------------------------------------
# Macros: orientation by half, keep-out clear of cells
# ---------------------------------------------------------------
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set halo   [expr {round($macro_halo * $dbu)}]
set macros  {}
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set wanted [expr {$centre > $middle ? "R0" : "MX"}]
  if {[$inst getOrient] ne $wanted} {
    fault "[$inst getName] is [$inst getOrient], its stack wants $wanted"
  }
  lappend columns [list [$box xMin] [$box xMax] [$inst getName]]
  lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                       [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
puts "macros [llength $macros]"
if {[llength $macros] != 15} {
  fault "[llength $macros] macros, 15 expected"
}

proc keep_out_of {box} {
  foreach keep_out $::macros {
    lassign $keep_out x1 y1 x2 y2 name
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return $name
    }
  }
  return ""
}

set inside {}
foreach row [$block getRows] {
  set macro [keep_out_of [$row getBBox]]
  if {$macro ne ""} {
    lappend inside "row [$row getName] in the keep-out of $macro"
  }
}

# Global placement may still overlap the keep-outs, legal placement not
if {![string match *global_place* $::env(CHECK_DB)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set macro [keep_out_of [$inst getBBox]]
    if {$macro ne ""} {
      lappend inside "[$inst getName] in the keep-out of $macro"
    }
  }
}
puts "rows and cells in macro keep-outs [llength $inside]"
if {[llength $inside]} {
  fault "[llength $inside] rows or cells in macro keep-outs, first [lindex $inside 0]"
}

# ---------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match s_axis_* $name]} {
    set wanted west
  } elseif {[string match m_axis_* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  set side [pin_side $bterm]
  if {$side ne $wanted} {
    if {!$misplaced} {
      fault "$name is on the $side edge, $wanted wanted"
    }
    incr misplaced
    continue
  }
  if {$wanted eq "south"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach column $columns {
      lassign $column x1 x2 macro
      if {[$box xMax] > $x1 && [$box xMin] < $x2} {
        fault "$name sits under the column of $macro, not in a channel"
        incr misplaced
        break
      }
    }
  }
}
puts "misplaced signal pins $misplaced"

# ---------------------------------------------------------------
# Supply pads
# ---------------------------------------------------------------
set pad_layer [$tech findLayer TopMetal1]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fault "no $net_name pins"
    continue
  }
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $pad_layer ||
          abs([microns [$box getDX]] - 30) > 0.01 || abs([microns [$box getDY]] - 30) > 0.01} {
        fault "$net_name has a pin that is no 30 um TopMetal1 pad"
      }
    }
    lappend sides [pin_side $bterm]
  }
  set north 0
  set south 0
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] >= [$die yMax]} { incr north }
    if {[$box yMin] <= [$die yMin]} { incr south }
  }
  puts "$net_name pads north $north south $south"
  if {$north != 3 || $south != 2} {
    fault "$net_name has $north north and $south south pads, 3 and 2 wanted"
  }
}

# ---------------------------------------------------------------
# Scan replacement
# ---------------------------------------------------------------
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} continue
  incr flops
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  }
}
puts "scan flops $scan_flops of $flops"
if {!$flops || $scan_flops != $flops} {
  fault "[expr {$flops - $scan_flops}] of $flops flops are not scan flops"
}

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------
# Each chain is traced back from its scan_out port through buffers,
# delay cells and lockup latches to its scan_in port, and must hold
# exactly the flops of its chain in the chain list. A chain may hold
# at most the bound of the Scan section of the plan, which
# SCAN_CHAIN_LIMIT can lower.
set chain_count  8
set chain_limit  [expr {[info exists ::env(SCAN_CHAIN_LIMIT)] ? $::env(SCAN_CHAIN_LIMIT) : 1100}]
set chain_list   [expr {[info exists ::env(CHAIN_LIST)] ? $::env(CHAIN_LIST) : "$out_dir/chains.chains.txt"}]
set pass_through {sg13g2_buf_* sg13g2_dlygate* sg13g2_dllrq_1}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set listed {}
if {![file exists $chain_list]} {
  fault "no chain list $chain_list"
} else {
  set channel [open $chain_list]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || ![llength $line]} continue
    dict lappend listed [lindex $line 0] [lindex $line 2]
  }
  close $channel
}

set chained 0
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [set net [$port getNet]] eq "NULL"} {
    fault "scan_out\[$chain\] is missing or open"
    continue
  }
  set length 0
  set steps 0
  set members {}
  while {1} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} break
    set driver [driver_of $net]
    if {$driver eq "NULL" || [incr steps] > 20000} {
      fault "chain $chain is broken at net [$net getName]"
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      incr length
      lappend members [string map {\\ {}} [$inst getName]]
      set next [$inst findITerm SCD]
    } else {
      set next NULL
      foreach pattern $pass_through {
        if {[string match $pattern $master]} {
          set next [$inst findITerm [expr {$master eq "sg13g2_dllrq_1" ? "D" : "A"}]]
        }
      }
      if {$next eq "NULL"} {
        fault "chain $chain passes through $master [$inst getName]"
        break
      }
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      fault "chain $chain is open at [$inst getName]"
      break
    }
  }
  incr chained $length
  set longest [expr {max($longest, $length)}]
  puts "chain $chain flops $length"
  if {[dict exists $listed $chain]} {
    set expected [lsort [dict get $listed $chain]]
  } else {
    set expected {}
  }
  if {[lsort $members] ne $expected} {
    fault "chain $chain holds [llength $members] flops that differ from the [llength $expected] of $chain_list"
  }
}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr spare_flops
  }
}
puts "flops on chains $chained of [expr {$scan_flops - $spare_flops}], longest $longest"
if {$chained != $scan_flops - $spare_flops} {
  fault "[expr {$scan_flops - $spare_flops - $chained}] scan flops are on no chain"
}
puts "longest chain $longest flops, bound $chain_limit"
if {$longest > $chain_limit} {
  fault "longest chain $longest flops, bound $chain_limit"
  puts [format "%-18s  %s" scan_chain_length "longest chain $longest flops against the bound of $chain_limit"]
}

# ---------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
puts "routing levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], $top_layer is $top_level"
if {[$block getMaxRoutingLayer] != $top_level} {
  fault "signal routing stops at level [$block getMaxRoutingLayer], not at $top_layer"
}

set barred [$tech findLayer TopMetal2]
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $barred} { incr shapes }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $barred} { incr shapes }
    }
  }
}
puts "shapes on TopMetal2 $shapes"
if {$shapes} {
  fault "$shapes shapes on TopMetal2"
}

# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------
if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: pass"
