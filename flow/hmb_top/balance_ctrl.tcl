# ============================================================================
# balance_ctrl.tcl: clk_ctrl held back to clk_core's register latency
# ============================================================================

# clk_ctrl enters on its own port, so the tree builder balances it alone,
# about 1.8 ns ahead of clk_core's registers, whose tree spans the whole
# spine. A chain of buffers after the port brings clk_ctrl's registers to
# clk_core's mean latency at the slow corner.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set step_ns 0.095

proc ::mean_latency_ns {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} {
    utl::error FLW 940 "no slow-corner latency for $clock"
  }
  return [expr {[dict get $means slow] * 1e9}]
}

set core_ns [::mean_latency_ns clk_core]
set ctrl_ns [::mean_latency_ns clk_ctrl]
set count   [expr {int(round(($core_ns - $ctrl_ns) / $step_ns))}]
utl::info FLW 941 [format "mean latency clk_core %.3f ns, clk_ctrl %.3f ns: %d buffers" $core_ns $ctrl_ns $count]

if {$count > 0} {
  set port_net [$block findNet clk_ctrl]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set pin_box [[lindex [[$block findBTerm clk_ctrl] getBPins] 0] getBBox]
  set x [[$block getCoreArea] xMin]
  set x [expr {max($x, [$pin_box xMin] - 40 * $dbu)}]
  set y [expr {[[$block getCoreArea] yMin] + 10 * $dbu}]

  # Chain from the port, folded into rows beside it
  set previous $port_net
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master ctrl_delay_$index]
    set net  [odb::dbNet_create $block ctrl_delay_net_$index]
    $net setSigType CLOCK
    [$inst findITerm A] connect $previous
    [$inst findITerm X] connect $net
    $inst setLocation [expr {$x + ($index % 8) * 10 * $dbu}] [expr {$y + ($index / 8) * 4 * $dbu}]
    $inst setPlacementStatus PLACED
    set previous $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  detailed_placement
  global_connect
}
