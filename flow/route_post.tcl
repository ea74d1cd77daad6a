# In the portrait outline the two macros of a pair stand 30 um apart in their
# column, and a net that they share, such as a read enable, can be left by the
# hold repair on global routes with a delay cell driving it; the repair after
# detailed routing then finds its slew over the limit and, once started, pads
# every endpoint that meets hold narrowly (R19, 453 buffers). Where the outline
# asks for it (flow/outline_settings.tcl, grt_repair_design), slew,
# capacitance and fanout are repaired on the global routes after the hold
# repair, and the detailed placer legalizes what that adds.
source [file join [file dirname [info script]] outline_settings.tcl]
if { $::outline(grt_repair_design) } {
  estimate_parasitics -global_routing
  repair_design
  detailed_placement
}

# Every output port has a driver of its own. A scan chain's last flop drives
# both its scan_out port and logic, and the repairs usually split the two;
# where a port still shares its net with logic inputs after them (two chains
# of the portrait derivative's first full layout, R19), it gets a buffer, so
# that no port meets logic directly (sign-off's port_buffers item).
set shared_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 } {
    continue
  }
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "port_out_buffer_$shared_ports"]
  set port_net [odb::dbNet_create $block "port_out_buffer_${shared_ports}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm disconnect
  $bterm connect $port_net
  if { $driver ne "" } {
    $buffer setLocation {*}[$driver getLocation]
  }
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  utl::info FLW 937 "[$bterm getName] buffered: its net [$net getName] also drives $loads logic inputs"
  incr shared_ports
}
if { $shared_ports > 0 } {
  global_connect
  detailed_placement
}

# The incremental routes after timing repair can leave an edge over capacity
# that a full route clears, so all nets are routed once more before the
# detailed router takes the guides.
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
