# ---------------------------------------------------------------
# check_layout.tcl   Spares, decap, utilization and clock arrival
# ---------------------------------------------------------------
# openroad -no_init -exit scripts/check_layout.tcl, from the project
# root. CHECK_DB names the database (build/flow/final.odb by default)
# and SPEF the extracted parasitics of a routed one. A database from
# before spare and decap insertion (global_route.odb) fails the first
# two sections.
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set check_db   [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final.odb"}]
set faults     {}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]

proc fault {key text} {
  lappend ::faults [format "%-18s  %s" $key $text]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

if {![file exists $check_db]} {
  puts [format "%-18s  %s" layout "no database $check_db"]
  exit 1
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell $sram_cells {
  read_liberty $kit/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
}
read_db $check_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
puts "database $check_db"

# ---------------------------------------------------------------
# Cell classes
# ---------------------------------------------------------------
# A spare cell that an ECO has used (an input off its tie cells) counts
# as logic, so that the groups are judged on the cells still free
proc spare_used {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set tied 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 1
    }
  }
  return 0
}

set logic_cells {}
set spares      {}
set macros      {}
set decap_area  0.0
set fill_area   0.0
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_decap_* $name]} {
    set decap_area [expr {$decap_area + $area}]
  } elseif {[string match sg13g2_fill_* $name]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]] && ![spare_used $inst]} {
      lappend spares $inst
    } else {
      lappend logic_cells $inst
    }
  }
}

# ---------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------
# A spare cell is named spare_GROUP_ROLE. A group counts while all its
# gates, its mux and its flops are free, and an instance's distance to
# it is the straight line from the instance's centre to the outline of
# the farthest of those six cells, since an ECO may need any of them.
# Every other standard cell must lie within 200 um of a group, and
# spares must be about 1% of the cells, taken here as 0.5 to 2%.
set spare_reach   200.0
set spare_share   {0.5 2.0}
set spare_roles   {nand nor inverter mux flop_0 flop_1}

set members {}
foreach inst $spares {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group role] && $role in $spare_roles} {
    dict lappend members $group [$inst getBBox]
  }
}
set named {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict set named $group 1
  }
}
set groups {}
dict for {group boxes} $members {
  if {[llength $boxes] == [llength $spare_roles]} {
    lappend groups [lmap box $boxes {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  }
}

set all_cells [expr {[llength $logic_cells] + [llength $spares]}]
set share [expr {$all_cells ? 100.0 * [llength $spares] / $all_cells : 0.0}]
puts [format "spare groups %d named, %d whole, spare cells %d of %d (%.2f%%, %.1f to %.1f%% wanted)" \
  [dict size $named] [llength $groups] [llength $spares] $all_cells $share {*}$spare_share]

if {![llength $spares]} {
  fault spare_groups "no instance named spare_* in the database"
} elseif {![llength $groups]} {
  fault spare_groups "no spare group with all of [join $spare_roles {, }] free"
} else {
  if {$share < [lindex $spare_share 0] || $share > [lindex $spare_share 1]} {
    fault spare_share [format "spare cells are %.2f%% of %d cells, %.1f to %.1f%% wanted" \
      $share $all_cells {*}$spare_share]
  }

  # Group outlines bound the distance from below, so most groups are
  # passed over without a look at their cells
  set outlines {}
  foreach boxes $groups {
    lappend outlines [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
                           [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
                           [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
                           [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
  }
  set farthest   0.0
  set far_cell   ""
  set beyond     0
  set spread_max 0.0
  foreach outline $outlines {
    lassign $outline x1 y1 x2 y2
    set spread_max [expr {max($spread_max, hypot($x2 - $x1, $y2 - $y1))}]
  }
  foreach inst $logic_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e30
    foreach boxes $groups outline $outlines {
      lassign $outline x1 y1 x2 y2
      set dx [expr {max(0.0, max($x1 - $x, $x - $x2))}]
      set dy [expr {max(0.0, max($y1 - $y, $y - $y2))}]
      if {hypot($dx, $dy) >= $nearest} continue
      set to_group 0.0
      foreach member $boxes {
        lassign $member x1 y1 x2 y2
        set dx [expr {max(0.0, max($x1 - $x, $x - $x2))}]
        set dy [expr {max(0.0, max($y1 - $y, $y - $y2))}]
        set to_group [expr {max($to_group, hypot($dx, $dy))}]
      }
      set nearest [expr {min($nearest, $to_group)}]
    }
    set nearest [microns $nearest]
    if {$nearest > $spare_reach} {
      incr beyond
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set far_cell [$inst getName]
    }
  }
  puts [format "widest group %.1f um corner to corner" [microns $spread_max]]
  puts [format "farthest cell from a whole spare group %.1f um (%s), %d cells beyond %.0f um" \
    $farthest $far_cell $beyond $spare_reach]
  if {$beyond} {
    fault spare_distance [format "%d cells lie beyond %.0f um of a whole spare group, farthest %.1f um (%s)" \
      $beyond $spare_reach $farthest $far_cell]
  }
}

# ---------------------------------------------------------------
# Decap coverage of free sites
# ---------------------------------------------------------------
# Free sites are row sites that no cell other than decap or fill holds.
# Decap comes in 4 and 7 sites (sg13g2_decap_4, _8), so a gap of 18
# sites or more can be tiled whole and a shorter one up to its largest
# sum of fours and sevens. At least 99% of the tileable sites must hold
# decap, which leaves room for a few sites that blockages or late
# repairs took.
set decap_wanted 99.0
set site_width   [[[lindex [$block getRows] 0] getSite] getWidth]

proc tileable {sites} {
  if {$sites >= 18} {
    return $sites
  }
  set best 0
  for {set sevens 0} {7 * $sevens <= $sites} {incr sevens} {
    set best [expr {max($best, 7 * $sevens + 4 * (($sites - 7 * $sevens) / 4))}]
  }
  return $best
}

set rows       [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_of     {}
set row_base   [[[lindex $rows 0] getBBox] yMin]
foreach row $rows {
  dict set row_of [[$row getBBox] yMin] {}
  set row_base [expr {min($row_base, [[$row getBBox] yMin])}]
}

# Each cell, macro or hard blockage holds a span of every row it covers
proc hold_rows {box} {
  global row_of row_height row_base
  set first [expr {$row_base + ([$box yMin] - $row_base) / $row_height * $row_height}]
  for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $row_of $y]} {
      dict lappend row_of $y [list [$box xMin] [$box xMax]]
    }
  }
}

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_decap_* $name] || [string match sg13g2_fill_* $name]} continue
  hold_rows [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    hold_rows [$blockage getBBox]
  }
}

set free_sites     0
set tileable_sites 0
foreach row $rows {
  set box  [$row getBBox]
  set edge [$box xMin]
  foreach span [lsort -integer -index 0 [dict get $row_of [$box yMin]]] {
    lassign $span x1 x2
    if {$x2 <= [$box xMin] || $x1 >= [$box xMax]} continue
    set x1 [expr {min($x1, [$box xMax])}]
    if {$x1 > $edge} {
      set gap [expr {($x1 - $edge) / $site_width}]
      incr free_sites $gap
      incr tileable_sites [tileable $gap]
    }
    set edge [expr {max($edge, $x2)}]
  }
  if {[$box xMax] > $edge} {
    set gap [expr {([$box xMax] - $edge) / $site_width}]
    incr free_sites $gap
    incr tileable_sites [tileable $gap]
  }
}

set site_area   [expr {[microns $site_width] * [microns $row_height]}]
set free_area   [expr {$free_sites * $site_area}]
set tile_area   [expr {$tileable_sites * $site_area}]
set decap_free  [expr {$free_area > 0 ? 100.0 * $decap_area / $free_area : 0.0}]
set decap_tile  [expr {$tile_area > 0 ? 100.0 * $decap_area / $tile_area : 0.0}]
puts [format "free row area %.0f um2, tileable %.0f um2, decap %.0f um2, fill %.0f um2" \
  $free_area $tile_area $decap_area $fill_area]
puts [format "decap covers %.1f%% of the free area and %.1f%% of the tileable area (%.0f%% wanted)" \
  $decap_free $decap_tile $decap_wanted]
if {$decap_tile < $decap_wanted} {
  fault decap_coverage [format "decap covers %.1f%% of the tileable free sites (%.1f%% of all free), %.0f%% wanted" \
    $decap_tile $decap_free $decap_wanted]
}

# ---------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------
# Standard cells (spares included, decap and fill not) and macros over
# the core. The floorplan started at 53%, and the final figure has no
# bound of its own.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set wired  0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
  if {!$guided && [llength [$net getGuides]]} {
    set guided 1
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} elseif {!$wired} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} elseif {$guided} {
  estimate_parasitics -global_routing
  set parasitics "global routing estimate"
} else {
  puts [format "%-18s  %s" clock_arrival "routed database without SPEF or routing guides"]
  exit 1
}
puts "parasitics: $parasitics, slow corner, func constraints, propagated clocks"

# ---------------------------------------------------------------
# Register clock arrival
# ---------------------------------------------------------------
# Arrivals come from the SDC's own measure of the tree (the port budgets
# count from the same mean), one value per register clock pin, midway
# between its early and late arrival.
set arrival {}
set means   {}
foreach clock {clk reg_clk} {
  lassign [::clock_arrival::measure $clock] name pins corner_means
  if {![dict size $corner_means]} {
    fault clock_arrival "$clock reaches no register through a propagated tree"
    continue
  }
  set values {}
  set earliest ""
  dict for {pin corners} $pins {
    set time [expr {[lindex [dict values $corners] 0] * 1e9}]
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time [sta::get_full_name $pin]]
    }
    dict set arrival [string map {\\ ""} [sta::get_full_name $pin]] [list $clock $time]
    lappend values $time
  }
  set mean [expr {[lindex [dict values $corner_means] 0] * 1e9}]
  dict set means $clock $mean
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set apart 0
  foreach time $values {
    if {abs($time - $mean) > 0.300} {
      incr apart
    }
  }
  puts [format "%-8s sinks %5d  mean %.3f ns  min %.3f  max %.3f  spread %.3f ns  beyond 300 ps %d" \
    $clock [llength $values] $mean $low $high [expr {$high - $low}] $apart]
  puts "         earliest [lindex $earliest 1]"
}

# ---------------------------------------------------------------
# Registers on port paths
# ---------------------------------------------------------------
# Registers are found by walking the netlist from each budgeted port
# through combinational cells. Each must be clocked within 300 ps of
# its clock's mean arrival.
set port_window 0.300

proc is_register {master} {
  return [regexp {^sg13g2_(s?df|dl[hl])} $master]
}

proc is_stop {master} {
  return [string match sg13g2_*lgcp_* $master]
}

proc registers_after {net} {
  global visited on_port_path
  if {[info exists visited([$net getName])]} return
  set visited([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_stop [$master getName]]} continue
    if {[is_register [$master getName]]} {
      set on_port_path([$inst getName]) 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        registers_after [$output getNet]
      }
    }
  }
}

proc registers_before {net} {
  global visited on_port_path
  if {[info exists visited([$net getName])]} return
  set visited([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_stop [$master getName]]} continue
    if {[is_register [$master getName]]} {
      set on_port_path([$inst getName]) 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        registers_before [$input getNet]
      }
    }
  }
}

array set on_port_path {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(s_axis_|m_axis_|s_axil_|irq)} $name] || [$bterm getNet] eq "NULL"} continue
  array unset visited
  if {[$bterm getIoType] eq "INPUT"} {
    registers_after [$bterm getNet]
  } else {
    registers_before [$bterm getNet]
  }
}

set port_registers 0
set outside        0
set worst_offset   0.0
set worst_register ""
foreach inst_name [array names on_port_path] {
  set pin [string map {\\ ""} "$inst_name/CLK"]
  if {![dict exists $arrival $pin]} {
    fault port_registers "$inst_name on a port path has no measured clock arrival"
    continue
  }
  lassign [dict get $arrival $pin] clock time
  set offset [expr {$time - [dict get $means $clock]}]
  incr port_registers
  if {abs($offset) > $port_window} {
    incr outside
  }
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset   $offset
    set worst_register "$inst_name ($clock)"
  }
}
puts [format "port registers %d, farthest from its mean %+.3f ns (%s), %d beyond %.0f ps" \
  $port_registers $worst_offset $worst_register $outside [expr {$port_window * 1000}]]
if {!$port_registers} {
  fault port_registers "no register found on a port path"
} elseif {$outside} {
  fault port_registers [format "%d port registers beyond %.0f ps of the mean arrival, worst %+.3f ns at %s" \
    $outside [expr {$port_window * 1000}] $worst_offset $worst_register]
}

# ---------------------------------------------------------------
# Macro clock lead
# ---------------------------------------------------------------
# Clocked with the registers, macro inputs would miss hold by up to
# 0.65 ns, so each macro clock pin must lead the clk register mean by
# at least that. Beyond 0.85 ns (the planned 0.7 ns and half the port
# window) the inputs lose more setup than the plan gives up.
set lead_bounds {0.65 0.85}
set leads {}
if {[dict exists $means clk]} {
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![string match *CLK $pin_name] || [$iterm getNet] eq "NULL"} continue
      set pin    [get_pins "[$inst getName]/$pin_name"]
      set vertex [lindex [$pin vertices] 0]
      set times  [::clock_arrival::at_vertex $vertex rise]
      if {![dict exists $times clk]} {
        fault macro_clock_lead "[$inst getName]/$pin_name has no clk arrival"
        continue
      }
      set time [expr {[lindex [dict values [dict get $times clk]] 0] * 1e9}]
      lappend leads [list [expr {[dict get $means clk] - $time}] "[$inst getName]/$pin_name"]
    }
  }
}
if {![llength $leads]} {
  fault macro_clock_lead "no macro clock pin with a clk arrival"
} else {
  set ranked [lsort -real -index 0 $leads]
  lassign [lindex $ranked 0] least least_pin
  lassign [lindex $ranked end] most most_pin
  puts [format "macro clock pins %d, lead %.3f to %.3f ns (%.2f to %.2f ns wanted)" \
    [llength $leads] $least $most {*}$lead_bounds]
  if {$least < [lindex $lead_bounds 0]} {
    fault macro_clock_lead [format "%s leads the register mean by %.3f ns, at least %.2f ns wanted" \
      $least_pin $least [lindex $lead_bounds 0]]
  }
  if {$most > [lindex $lead_bounds 1]} {
    fault macro_clock_lead [format "%s leads the register mean by %.3f ns, at most %.2f ns wanted" \
      $most_pin $most [lindex $lead_bounds 1]]
  }
}

# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------
if {[llength $faults]} {
  foreach line $faults {
    puts $line
  }
  exit 1
}
puts "check_layout: pass"
