# ---------------------------------------------------------------
# handoff.tcl   Hand-off views of the routed block
# ---------------------------------------------------------------
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir    $::env(HANDOFF)
set view       $::env(VIEW)
set sram_cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count $::env(HANDOFF_THREADS)

# Library views of one corner
proc read_corner {corner} {
  set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $corner_views $corner] cell_view macro_view
  read_liberty $::kit/sg13g2_stdcell/lib/$cell_view.lib
  foreach cell $::sram_cells {
    read_liberty $::kit/sg13g2_sram/lib/${cell}_$macro_view.lib
  }
}

# Early copy of a written model: the values of each cell_rise and
# cell_fall table under a clock-to-output arc (rising_edge or
# falling_edge) of an output pin move by that pin's shift for the
# table's edge. Every output with such an arc must have both shifts,
# and a table that is not one line of values is an error.
proc write_early_model {late early library shifts listing} {
  set channel [open $late]
  set lines [split [read $channel] "\n"]
  close $channel
  set out {}
  set pin ""
  set clocked 0
  set table ""
  set moved 0
  set listed {}
  foreach line $lines {
    if {[regexp {^library \((\S+)\) \{$} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clocked 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clocked 0
      set table ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(rising_edge|falling_edge)\s*;} $line]} {
      set clocked 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> kind]} {
      set table [expr {$clocked ? [string range $kind 5 end] : ""}]
    } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head values tail]} {
      if {![dict exists $shifts $pin $table]} {
        error "early model: no $table arrival at output $pin"
      }
      set shift [dict get $shifts $pin $table]
      set line "$head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]$tail"
      lappend listed [format "%-24s %-5s %8.4f" $pin $table $shift]
      incr moved
      set table ""
    } elseif {$table ne "" && [regexp {^\s*values\(} $line]} {
      error "early model: a $table table of $pin that is not one line of values"
    }
    lappend out $line
  }
  if {!$moved} {
    error "early model: no clock-to-output table in $late"
  }
  set channel [open $early w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  set channel [open $listing w]
  puts $channel "clock-to-output tables moved from the late model (ns), output and edge"
  puts $channel [join $listed "\n"]
  close $channel
  puts "early model: $moved tables moved, written to $early"
}

if {$view ni {lef netlist spef liberty}} {
  error "unknown view $view"
}

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------
# Every layer that the block uses is one obstruction over its whole
# area. The TopMetal2 obstruction and the antenna data are added by
# flow/handoff_abstract.py.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/magpie_pdr.abstract.lef
}

# ---------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------
# The logical netlist leaves out fill, decap, tap and antenna cells.
# The physical one keeps every placed cell, and the one for LVS adds
# the supply pins.
if {$view eq "netlist"} {
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  puts "physical-only masters: $physical_only"
  write_verilog -remove_cells $physical_only $out_dir/magpie_pdr.v
  write_verilog $out_dir/magpie_pdr_physical.v
  write_verilog -include_pwr_gnd $out_dir/magpie_pdr_lvs.v
}

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------
# One extraction with the platform's rules and the kit's cut
# resistances. The slow and fast files scale its capacitance by 1.12
# and 0.88 in the SPEF header, as the sign-off parasitics do, and
# keep the same resistance.
if {$view eq "spef"} {
  # OpenSTA reads the node NAME:N of a net as pin N of an instance
  # called NAME where there is one, and drops it with STA-1652
  set shared {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend shared [$net getName]
    }
  }
  if {[llength $shared]} {
    error "[llength $shared] nets share their name with an instance, which breaks the SPEF\
      when it is read: [lrange $shared 0 4]"
  }

  set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 typ
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set spef $out_dir/magpie_pdr_typ.spef
  file delete $spef
  write_spef $spef

  # Extraction only warns on a database without wires
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  set written 0
  if {[file exists $spef]} {
    set written [exec grep -c {^\*D_NET } $spef]
  }
  puts "routed signal nets $routed, nets in the SPEF $written"
  if {$routed == 0 || $written < $routed} {
    file delete $spef
    error "the SPEF holds $written of $routed routed signal nets"
  }

  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $out_dir/magpie_pdr_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
    if {[exec grep -c "^\\*C_UNIT $scale PF\$" $scaled] != 1} {
      error "no capacitance unit to scale in $spef"
    }
  }
}

# ---------------------------------------------------------------
# Timing model and chip constraints of one corner and mode
# ---------------------------------------------------------------
# Only this corner's libraries and parasitics are loaded, because with
# several corners in one session every view takes the slow clock to
# output. The constraints come from a copy without set_driving_cell,
# since the clock port's driver would otherwise be counted into every
# arc.
if {$view eq "liberty"} {
  set corner $::env(CORNER)
  set mode   $::env(MODE)
  read_corner $corner
  read_spef $out_dir/magpie_pdr_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_CONSTRAINTS)/$mode.sdc
  set_propagated_clock [all_clocks]

  # Remove the source latency, which the chip constraints set again at the
  # top; the early model and the budgets would otherwise hold reg_clk's
  # 0.1 ns lead and trail of shift twice.
  unset_clock_latency -source [all_clocks]

  set applied $out_dir/logs/liberty_${mode}_$corner.sdc
  write_sdc -no_timestamp $applied
  set channel [open $applied]
  set drivers [regexp -all -line {^\s*set_driving_cell} [read $channel]]
  close $channel
  if {$drivers} {
    error "$drivers set_driving_cell commands reached the $corner session, see $applied"
  }

  report_checks -path_delay max -group_path_count 1 -format end > $out_dir/logs/liberty_${mode}_$corner.rpt
  report_checks -path_delay min -group_path_count 1 -format end >> $out_dir/logs/liberty_${mode}_$corner.rpt
  write_timing_model -library_name magpie_pdr_${mode}_$corner -cell_name magpie_pdr \
    $out_dir/magpie_pdr_${mode}_$corner.lib

  # Chip constraints. The block's budgets count from the arrival at the
  # register nearest the mean, which OpenSTA takes late on max paths and
  # early on min paths. Each delay here is taken against the clock at the
  # block's pin, with that arrival added.
  set arrival [dict create]
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    set pin $::clock_arrival::chosen($key)
    dict set arrival $clock [list $label [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  foreach clock {clk reg_clk} {
    if {![dict exists $arrival $clock]} {
      error "the $mode constraints set no budget against a register of $clock"
    }
  }
  source flow/handoff_sdc.tcl
  write_chip_sdc $mode $corner $arrival $out_dir/magpie_pdr_${mode}_$corner.sdc

  # Early model. OpenSTA's model writer gives each output one
  # clock-to-output table, from the latest path, so a hold check at the
  # top reads the late delay: on signoff-06's database s_axis_tready was
  # 2.08 ns more optimistic in hold at slow than the block alone. The
  # early model is the same library with each output's clock-to-output
  # tables moved by the earliest arrival at the output less the latest,
  # rise and fall apart. The arrivals are taken as the writer takes its
  # own: without derates, port loads or input delays. The top reads the
  # early model for min analysis (read_liberty -min) beside the late one.
  unset_timing_derate
  set_load 0 [all_outputs]
  unset_input_delay [all_inputs -no_clocks]
  set shifts [dict create]
  foreach port [get_ports -filter "direction == output"] {
    set pin [sta::get_port_pin $port]
    foreach rf {rise fall} {
      set late  [get_property $pin arrival_max_$rf]
      set early [get_property $pin arrival_min_$rf]
      if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} continue
      dict set shifts [get_name $port] $rf [expr {$early - $late}]
    }
  }
  file mkdir $out_dir/early
  write_early_model $out_dir/magpie_pdr_${mode}_$corner.lib $out_dir/early/magpie_pdr_${mode}_$corner.lib \
    magpie_pdr_${mode}_${corner}_early $shifts $out_dir/logs/liberty_${mode}_${corner}_early.txt
}
