# ---------------------------------------------------------------
# readback_spef.tcl   Hand-off SPEF of one corner read by OpenSTA
# ---------------------------------------------------------------
# Runs as: sta -no_init -exit scripts/readback_spef.tcl, with CORNER,
# SPEF, NETLIST (the netlist with physical cells, since the diodes
# are on the extracted nets) and REPORT in the environment.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $::env(CORNER)] cell_view macro_view
read_liberty $kit/sg13g2_stdcell/lib/$cell_view.lib
foreach cell {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${cell}_$macro_view.lib
}
read_verilog $::env(NETLIST)
link_design magpie_pdr

read_spef $::env(SPEF)

# Every net with a driver and a load must carry parasitics. Drivers
# with no load, such as unread ports and the spare cells' outputs, are
# counted apart.
report_parasitic_annotation -report_unannotated > $::env(REPORT).annotation
set channel [open $::env(REPORT).annotation]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no annotation count in the OpenSTA report"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no partial annotation count in the OpenSTA report"
}

set loaded_misses {}
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads} {
    lappend loaded_misses $name
  } else {
    incr unloaded
  }
}
if {$unloaded + [llength $loaded_misses] != $unannotated + $partial} {
  error "[expr {$unloaded + [llength $loaded_misses]}] drivers listed, $unannotated + $partial counted"
}

# Capacitance unit of the header, which sets the corner's scale
set channel [open $::env(SPEF)]
set header [read $channel 2000]
close $channel
if {![regexp -line {^\*C_UNIT (\S+) PF$} $header -> unit]} {
  error "no capacitance unit in the header of $::env(SPEF)"
}

set channel [open $::env(REPORT) w]
puts $channel [format "spef %s: C_UNIT %s PF, %d nets, %d drivers without parasitics on loaded nets, %d without a load" \
  [file tail $::env(SPEF)] $unit [llength [get_nets *]] [llength $loaded_misses] $unloaded]
close $channel
puts [exec cat $::env(REPORT)]
if {[llength $loaded_misses]} {
  error "[llength $loaded_misses] drivers of loaded nets have no parasitics in $::env(SPEF), first [lindex $loaded_misses 0]"
}
