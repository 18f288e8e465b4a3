# ---------------------------------------------------------------
# clock_report.tcl   Clock figures by tree segment and cell class
# ---------------------------------------------------------------
# openroad -no_init -exit scripts/clock_report.tcl, from the project
# root, with CORNER (slow, typ or fast), CHECK_DB, SPEF, REPORT, THREADS
# and SECTIONS. SECTIONS=timing gives the clk segments and macro leads
# of the corner, SECTIONS=full adds the clock cells, the clock power
# from POWER_LOG (the workload log of scripts/check_power) and the
# guide detours. Arrivals are those of the SDC's own measure, midway
# between early and late.
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set mismatch_limit 0.001

proc fail {message} {
  puts "clock_report: $message"
  exit 1
}

foreach name {CORNER CHECK_DB SPEF REPORT THREADS SECTIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner   $::env(CORNER)
set sections $::env(SECTIONS)
if {![dict exists $views $corner]} {
  fail "unknown corner $corner"
}
if {$sections ni {timing full}} {
  fail "SECTIONS is timing or full, not $sections"
}
set inputs [list $::env(CHECK_DB) $::env(SPEF)]
if {$sections eq "full"} {
  if {![info exists ::env(POWER_LOG)] || $::env(POWER_LOG) eq ""} {
    fail "POWER_LOG is not set"
  }
  lappend inputs $::env(POWER_LOG)
}
foreach path $inputs {
  if {![file exists $path]} {
    fail "no file $path"
  }
}
if {$sections eq "full" && [file mtime $::env(POWER_LOG)] < [file mtime $::env(CHECK_DB)]} {
  fail "$::env(POWER_LOG) is older than $::env(CHECK_DB), so it reports an earlier layout"
}

set_thread_count $::env(THREADS)
lassign [dict get $views $corner] cell_view macro_view
read_liberty $kit/sg13g2_stdcell/lib/$cell_view.lib
foreach cell $sram_cells {
  read_liberty $kit/sg13g2_sram/lib/${cell}_$macro_view.lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(SPEF)

# Every clock net must be annotated, so that a SPEF of another layout
# fails here
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}
set bare_clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $unannotated $driver]} {
      lappend bare_clock_nets [$net getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[dict exists $unannotated [$bterm getName]]} {
      lappend bare_clock_nets [$net getName]
    }
  }
}
if {[llength $bare_clock_nets]} {
  fail "[llength $bare_clock_nets] clock nets without parasitics in $::env(SPEF), first [lrange $bare_clock_nets 0 2]"
}

set lines {}
proc out {{text ""}} {
  lappend ::lines $text
}

# The report is written only once every section is complete
proc write_report {} {
  set channel [open $::env(REPORT) w]
  puts $channel [join $::lines \n]
  close $channel
  puts [join $::lines \n]
  exit 0
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# ---------------------------------------------------------------
# Cell kinds
# ---------------------------------------------------------------
proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  switch -glob -- $master {
    sg13g2_buf_*            { return buffer }
    sg13g2_inv_*            { return inverter }
    sg13g2_antenna*         { return diode }
    sg13g2_dlygate*         { return delay }
    sg13g2_slgcp_*          -
    sg13g2_lgcp_*           { return gate }
    sg13g2_*df*             { return flop }
    sg13g2_dllrq_1          { return [expr {[string match scan_lockup* [$inst getName]] ? "lockup" : "other"}] }
  }
  return other
}

proc clock_input {inst} {
  switch [kind $inst] {
    buffer - delay - inverter { return A }
    gate - flop               { return CLK }
    lockup                    { return GATE_N }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc root_label {gate} {
  return [string map {. _} [lindex [split [$gate getName] .] 0]]
}

# ---------------------------------------------------------------
# Clock paths
# ---------------------------------------------------------------
# A path is the list of cells from the port down to the pin, each as
# {inst input output}. Only buffers, delay cells and clock gates may
# stand on it.
proc clock_path {iterm port} {
  set path {}
  set net [$iterm getNet]
  set start "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  while {1} {
    if {$net eq "NULL"} {
      error "$start: open clock net above [[lindex $path 0 0] getName]"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set name [[lindex $bterms 0] getName]
      if {$name ne $port} {
        error "$start: path reaches port $name, not $port"
      }
      return $path
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      error "$start: net [$net getName] has no driver"
    }
    set inst  [$driver getInst]
    set input [clock_input $inst]
    if {[kind $inst] ni {buffer delay gate}} {
      error "$start: [$inst getName] ([[$inst getMaster] getName]) on the clock path"
    }
    set path [linsert $path 0 [list $inst $input [[$driver getMTerm] getName]]]
    if {[llength $path] > 200} {
      error "$start: clock path does not end"
    }
    set net [[$inst findITerm $input] getNet]
  }
}

# Arrival in ns at one pin for one clock edge, cached
proc pin_arrival {pin edge} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
  if {![dict exists $times clk]} {
    error "no clk arrival at [sta::get_full_name $pin]"
  }
  return [expr {[lindex [dict values [dict get $times clk]] 0] * 1e9}]
}

proc arrival {pin_name edge} {
  global arrival_cache
  set key "$pin_name $edge"
  if {![info exists arrival_cache($key)]} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "no pin $pin_name in the timing graph"
    }
    set arrival_cache($key) [pin_arrival $pin $edge]
  }
  return $arrival_cache($key)
}

# ---------------------------------------------------------------
# Register arrivals
# ---------------------------------------------------------------
lassign [::clock_arrival::measure clk] name register_pins means
if {![dict size $register_pins]} {
  fail "clk reaches no register through a propagated tree"
}
set register_mean [expr {[lindex [dict values $means] 0] * 1e9}]

set root_gates {}
foreach inst [$block getInsts] {
  if {[kind $inst] eq "gate" && [string match *.u_gate.u_cell [$inst getName]]} {
    lappend root_gates $inst
  }
}
if {![llength $root_gates]} {
  fail "no root clock gate (*.u_gate.u_cell) in [file tail $::env(CHECK_DB)]"
}

# ---------------------------------------------------------------
# Segments
# ---------------------------------------------------------------
# Delay cells (clk_delay_*), feed buffers and inner gates count in
# their own segments wherever they stand. Wires count in the segment
# of the place they are in: up to the first gate's CLK pin the trunk,
# from there to the head buffer the root gate, below it the leaves.
# A free-running register therefore has no root gate and no leaves,
# and one behind an inner gate on the free-running tap none of the
# first.
set segments {trunk root_gate balance inner_feed leaf}
set segment_title {
  trunk      "trunk, port to first gate"
  root_gate  "root gate and head"
  balance    "branch balance cells"
  inner_feed "inner gates and feeds"
  leaf       "leaf tree"
  total      "total"
}

set figures  {}
set group_of {}
set worst_mismatch -1.0
set worst_pin ""
set no_trunk {}
dict for {pin corners} $register_pins {
  set pin_name [sta::get_full_name $pin]
  set total [expr {[lindex [dict values $corners] 0] * 1e9}]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm in {"" NULL}} {
    fail "register pin $pin_name not found in the database"
  }
  set inst [$iterm getInst]
  set edge [expr {[kind $inst] eq "lockup" ? "fall" : "rise"}]
  if {[catch {clock_path $iterm clk} path]} {
    fail "path of $pin_name can't be walked: $path"
  }
  set names {}
  foreach step $path {
    lappend names [[lindex $step 0] getName]
  }
  if {"clk_root" ni $names} {
    lappend no_trunk $pin_name
    continue
  }

  set sums       [dict create trunk 0.0 root_gate 0.0 balance 0.0 inner_feed 0.0 leaf 0.0]
  set place      trunk
  set gate       ""
  set previous   0.0
  set head       ""
  set head_found 0
  if {[catch {
    foreach step $path {
      lassign $step cell input output
      set cell_name [$cell getName]
      set in  [arrival $cell_name/$input $edge]
      set out [arrival $cell_name/$output $edge]
      if {$place eq "root_gate" && ![string match ${head}* $cell_name]} {
        set place leaf
      }
      dict set sums $place [expr {[dict get $sums $place] + $in - $previous}]

      if {[string match clk_delay_* $cell_name]} {
        set part balance
      } elseif {[string match clk_feed_* $cell_name]} {
        set part inner_feed
      } elseif {[kind $cell] eq "gate" && $gate eq "" && $cell in $root_gates} {
        set gate $cell
        set part root_gate
        set head "[root_label $cell]_head"
        set place root_gate
      } elseif {[kind $cell] eq "gate" && $gate eq ""} {
        set gate $cell
        set part inner_feed
        set place leaf
      } elseif {[kind $cell] eq "gate"} {
        set part inner_feed
      } elseif {$place eq "root_gate"} {
        set part root_gate
        set place leaf
        set head_found 1
      } else {
        set part $place
      }
      dict set sums $part [expr {[dict get $sums $part] + $out - $in}]
      set previous $out
    }
    set end [pin_arrival $pin $edge]
  } problem]} {
    fail "path of $pin_name: $problem"
  }
  if {$gate ne "" && $gate in $root_gates && !$head_found} {
    fail "$pin_name: no head buffer ${head}* right after [$gate getName]"
  }
  if {$place eq "root_gate"} {
    set place leaf
  }
  dict set sums $place [expr {[dict get $sums $place] + $end - $previous}]

  set mismatch [expr {abs([tcl::mathop::+ {*}[dict values $sums]] - $total)}]
  if {$mismatch > $worst_mismatch} {
    set worst_mismatch $mismatch
    set worst_pin $pin_name
  }
  dict set sums total $total
  if {$gate eq ""} {
    set group "free-running, no gate"
  } elseif {$gate in $root_gates} {
    set group [$gate getName]
  } elseif {"clk_tap_free" in $names} {
    set group "free-running tap, inner gates"
  } else {
    fail "$pin_name: first gate [$gate getName] is neither a root gate nor on the free-running tap"
  }
  dict set figures $pin_name $sums
  dict lappend group_of $group $pin_name
}
if {[llength $no_trunk]} {
  fail "[llength $no_trunk] registers have no clk_root on their path (no clock tree built?), first [lindex $no_trunk 0]"
}

proc segment_rows {title pins} {
  global figures segments segment_title
  out [format "%s, registers %d" $title [llength $pins]]
  out [format "  %-28s %8s %8s %8s" segment min mean max]
  foreach segment [concat $segments total] {
    set values [lmap pin $pins {dict get $figures $pin $segment}]
    out [format "  %-28s %8.3f %8.3f %8.3f" [dict get $segment_title $segment] \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }
}

set lockups [llength [lsearch -all -glob [dict keys $figures] scan_lockup*]]
out "clk insertion delay by segment (ns), $corner corner"
out "  database   $::env(CHECK_DB)"
out "  parasitics $::env(SPEF)"
out "  register clock pins: flops by CLK, $lockups scan lockup latches by GATE_N (falling edge)"
out "  the trunk ends at the first gate's CLK pin, or at the register behind no gate; balance cells,"
out "  feeds and inner gates count in their own rows wherever they stand"
out [format "  largest mismatch of the segment sum against the total %.6f ns (%s)" $worst_mismatch $worst_pin]
out ""
segment_rows "all clk registers" [dict keys $figures]
foreach gate $root_gates {
  set key [$gate getName]
  if {![dict exists $group_of $key]} {
    fail "root gate $key clocks no register"
  }
  out ""
  segment_rows $key [dict get $group_of $key]
}
foreach key {"free-running tap, inner gates" "free-running, no gate"} {
  if {[dict exists $group_of $key]} {
    out ""
    segment_rows $key [dict get $group_of $key]
  }
}
if {$worst_mismatch > $mismatch_limit} {
  fail [format "segments of %s add up to %.4f ns off its total" $worst_pin $worst_mismatch]
}

# ---------------------------------------------------------------
# Macro clock branches
# ---------------------------------------------------------------
set macro_rows {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  foreach iterm [$inst getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[catch {clock_path $iterm clk} path]} {
      fail "macro clock path can't be walked: $path"
    }
    set delay 0.0
    set cells 0
    set gate -
    if {[catch {
      foreach step $path {
        lassign $step cell input output
        if {[kind $cell] eq "gate" && $gate eq "-"} {
          set gate [root_label $cell]
        }
        if {![string match *_delay_* [$cell getName]]} continue
        set delay [expr {$delay + [arrival [$cell getName]/$output rise] - [arrival [$cell getName]/$input rise]}]
        incr cells
      }
      set at [arrival $pin_name rise]
    } problem]} {
      fail "macro clock pin $pin_name: $problem"
    }
    lappend macro_rows [list [string map {\\ ""} $pin_name] $gate $at [expr {$register_mean - $at}] $cells $delay]
  }
}
if {![llength $macro_rows]} {
  fail "no macro clock pin on a net"
}

out ""
out [format "macro clock pins (ns), %d pins on %d macros, lead against the clk register mean %.3f" \
  [llength $macro_rows] $macro_count $register_mean]
if {$sections eq "full"} {
  out [format "  %-52s %-15s %8s %7s %6s %7s" pin "root gate" arrival lead delays delay]
  foreach row [lsort -real -index 3 $macro_rows] {
    out [format "  %-52s %-15s %8.3f %7.3f %6d %7.3f" {*}$row]
  }
}
set leads [lmap row $macro_rows {lindex $row 3}]
out [format "  lead min %.3f  mean %.3f  max %.3f" [tcl::mathfunc::min {*}$leads] [mean $leads] [tcl::mathfunc::max {*}$leads]]

if {$sections eq "timing"} {
  write_report
}

# ---------------------------------------------------------------
# Clock nets and cells
# ---------------------------------------------------------------
# The tree is walked from both clock ports through buffers, delay cells
# and clock gates. Nets with sig type CLOCK are compared against it.
set walked {}
set walk_cells {}
set walk_ends {}
set strange {}
foreach port {clk reg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on port $port"
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $walked [$net getName]]} continue
    dict set walked [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set kind [kind $inst]
      if {$kind in {buffer delay gate} && $pin eq [clock_input $inst]} {
        dict set walk_cells [$inst getName] $inst
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {$kind eq "lockup" && $pin eq "GATE_N"} {
        dict set walk_cells [$inst getName] $inst
      } elseif {$kind eq "inverter" && [output_net $inst] eq "NULL"} {
        dict set walk_cells [$inst getName] $inst
      } elseif {$kind eq "diode"} {
        dict incr walk_ends diode
      } elseif {($kind eq "flop" && $pin eq "CLK") || $kind eq "macro"} {
        dict incr walk_ends $kind
      } else {
        lappend strange "[$inst getName]/$pin"
      }
    }
  }
}
if {[llength $strange]} {
  fail "[llength $strange] clock loads that are no buffer, gate or register, first [lrange $strange 0 2]"
}

set typed {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set typed [$net getName] $net
  }
}
set untyped [lmap name [dict keys $walked] {expr {[dict exists $typed $name] ? [continue] : $name}}]
set off_tree [lmap name [dict keys $typed] {expr {[dict exists $walked $name] ? [continue] : $name}}]

# Origin by instance name, tried in this order
set origins {
  trim        "clock trim (clk_trim_*)"          {clk_trim_*}
  balance     "branch balance (clk_delay_*)"     {clk_delay_*}
  macro_delay "macro branch delays (*_delay_*)"  {*_delay_*}
  trunk       "flow trunk and taps"              {clk_channel_* clk_root clk_trunk_* clk_tap_*}
  feed        "flow feed buffers (clk_feed_*)"   {clk_feed_*}
  head        "flow head buffers"                {u_*_gate_head*}
  macro       "flow macro branches"              {*_macro_branch *_macro_route_* *_macro_stack_* *_macro_clock}
  reach       "flow reach and split buffers"     {clk_reach_* clk_split_*}
  close       "closing stage (clk_close_*)"      {clk_close_*}
  builder     "tree builder"                     {clkbuf_* delaybuf_*}
  dummy       "tree builder dummy loads"         {clkload*}
  root_gate   "root gates"                       {*.u_gate.u_cell}
  lockup      "scan lockup latches"              {scan_lockup*}
}
proc cell_count {key} {
  return [expr {[dict exists $::table $key] ? [dict get $::table $key] : 0}]
}

set table {}
set unknown {}
dict for {name inst} $walk_cells {
  set origin other
  foreach {key title patterns} $origins {
    if {[lsearch -exact [lmap pattern $patterns {string match $pattern $name}] 1] >= 0} {
      set origin $key
      break
    }
  }
  set kind [kind $inst]
  if {$origin eq "other" && $kind eq "gate"} {
    set origin inner_gate
  }
  if {$origin eq "other"} {
    lappend unknown $name
  }
  foreach key [list "$origin $kind" "$origin count" "all $kind" "all count"] {
    dict incr table $key
  }
  foreach key [list "$origin area" "all area" "$kind area"] {
    dict set table $key [expr {[cell_count $key] + [area $inst]}]
  }
}

out ""
out "clock cells on the nets walked from clk and reg_clk through buffers, delay cells and gates"
out [format "  nets walked %d, nets of sig type CLOCK %d, walked but not CLOCK %d, CLOCK but not walked %d" \
  [dict size $walked] [dict size $typed] [llength $untyped] [llength $off_tree]]
foreach name [lrange $untyped 0 4] {
  out "    walked, not CLOCK: $name"
}
foreach name [lrange $off_tree 0 4] {
  out "    CLOCK, not walked: $name"
}
set walk_flops  [expr {[dict exists $walk_ends flop] ? [dict get $walk_ends flop] : 0}]
set walk_macros [expr {[dict exists $walk_ends macro] ? [dict get $walk_ends macro] : 0}]
set walk_diodes [expr {[dict exists $walk_ends diode] ? [dict get $walk_ends diode] : 0}]
out [format "  loads at the ends: flop clock pins %d, macro clock pins %d, antenna diodes %d" $walk_flops $walk_macros $walk_diodes]
out ""
set row "  %-34s %6s %8s %7s %7s %6s %7s %10s"
out [format $row class cells buffers inverters delays gates latches "area um2"]
foreach {key title patterns} [concat $origins {inner_gate "inner clock gates" {} other "other names" {}}] {
  if {$key eq "other" && ![cell_count "$key count"]} continue
  out [format $row $title [cell_count "$key count"] [cell_count "$key buffer"] [cell_count "$key inverter"] \
    [cell_count "$key delay"] [cell_count "$key gate"] [cell_count "$key lockup"] [format %.1f [cell_count "$key area"]]]
}
out [format $row "all clock cells" [cell_count "all count"] [cell_count "all buffer"] [cell_count "all inverter"] \
  [cell_count "all delay"] [cell_count "all gate"] [cell_count "all lockup"] [format %.1f [dict get $table "all area"]]]
out ""
out [format "  %-34s %6s %10s" "by master class" cells "area um2"]
foreach {kind title} {buffer "buffers (sg13g2_buf_*)" inverter "dummy-load inverters (sg13g2_inv_*)" delay "delay cells (sg13g2_dlygate*)"
                      gate "clock gates (sg13g2_*lgcp_*)" lockup "lockup latches (sg13g2_dllrq_1)"} {
  if {[dict exists $table "$kind area"]} {
    out [format "  %-34s %6d %10.1f" $title [cell_count "all $kind"] [dict get $table "$kind area"]]
  }
}
foreach name [lrange $unknown 0 4] {
  out "    other name: $name"
}

# ---------------------------------------------------------------
# Clock power
# ---------------------------------------------------------------
# Read from the workload run of scripts/check_power, typical corner
set channel [open $::env(POWER_LOG)]
set power_text [read $channel]
close $channel
if {![regexp -line {^PARASITICS (.*)$} $power_text -> power_parasitics]} {
  fail "no PARASITICS line in $::env(POWER_LOG)"
}
if {![regexp -line {^unannotated\s+(\d+)$} $power_text -> unannotated]} {
  fail "no annotation report in $::env(POWER_LOG)"
}
set power {}
foreach group {Sequential Combinational Clock Macro Total} {
  set pattern "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)"
  if {![regexp -line $pattern $power_text -> internal switching leakage total]} {
    fail "no $group row in the power report of $::env(POWER_LOG)"
  }
  if {![string is double -strict $total]} {
    fail "$group row of $::env(POWER_LOG) unreadable"
  }
  dict set power $group [list $internal $switching $leakage $total]
}
set total_power [lindex [dict get $power Total] 3]
if {$total_power <= 0} {
  fail "total power $total_power W in $::env(POWER_LOG)"
}

out ""
out "power on the sustained workload (mW), typical corner"
out "  report     $::env(POWER_LOG)"
out "  parasitics $power_parasitics, unannotated pins $unannotated"
out [format "  %-14s %9s %9s %9s %9s %6s" group internal switching leakage total share]
foreach group {Clock Sequential Combinational Macro Total} {
  lassign [dict get $power $group] internal switching leakage total
  out [format "  %-14s %9.3f %9.3f %9.3f %9.3f %5.1f%%" $group [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
    [expr {$leakage * 1e3}] [expr {$total * 1e3}] [expr {100.0 * $total / $total_power}]]
}

# ---------------------------------------------------------------
# Guides
# ---------------------------------------------------------------
# Guide detours, as the global-route stage measures them
source flow/clock_detours.tcl
set detours [clock_detours [dict values $typed]]
set guided [llength $detours]
set far 0
foreach entry $detours {
  if {[lindex $entry 0] > $detour_limit} {
    incr far
  }
}
lassign [lindex $detours 0] widest widest_net
out ""
if {$guided} {
  out [format "clock nets whose guides reach beyond their pins' box by more than %.0f um: %d of %d guided (widest %.1f um, %s)" \
    $detour_limit $far $guided $widest $widest_net]
} else {
  out "clock nets beyond their pins' box: the database holds no routing guides"
}

write_report
