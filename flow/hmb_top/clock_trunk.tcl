# ============================================================================
# clock_trunk.tcl: trunk from clk_core to the partition root gates
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set pitch  [expr {250 * $dbu}]

# Path from the port across the spine, then to the gates' centre
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set sum_x 0
set sum_y 0
foreach quadrant {0 1 2 3} {
  lassign [[$block findInst u_cg_part$quadrant.u_icg] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set end_x [expr {$sum_x / 4}]
set end_y [expr {$sum_y / 4}]

set across [expr {abs($end_x - $port_x)}]
set length [expr {$across + abs($end_y - $port_y)}]
set count  [expr {max(1, int(ceil(double($length) / $pitch)))}]

# Trunk buffers
set previous [$block findNet clk_core]
for {set index 0} {$index < $count} {incr index} {
  set travel [expr {20 * $dbu + $index * double($length - 20 * $dbu) / $count}]
  if {$travel <= $across} {
    set x [expr {$port_x + ($end_x > $port_x ? 1 : -1) * $travel}]
    set y $port_y
  } else {
    set x $end_x
    set y [expr {$port_y + ($end_y > $port_y ? 1 : -1) * ($travel - $across)}]
  }
  set inst [odb::dbInst_create $block $master clk_trunk_$index]
  set net  [odb::dbNet_create $block clk_trunk_net_$index]
  $net setSigType CLOCK
  [$inst findITerm A] connect $previous
  [$inst findITerm X] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set previous $net
}
utl::info FLW 951 [format "clock trunk of %d buffers over %.0f um" $count [expr {double($length) / $dbu}]]

# Gates on the trunk, each with a buffer to its partition's clock pin,
# because sg13g2_slgcp_1 alone took 1.27 ns into that wire (run route03)
foreach quadrant {0 1 2 3} {
  set gate [$block findInst u_cg_part$quadrant.u_icg]
  [$gate findITerm CLK] connect $previous

  set pin  [[$block findInst u_part$quadrant] findITerm clk_core]
  set gated [$pin getNet]
  set inst [odb::dbInst_create $block $master part_clk_buffer_$quadrant]
  set net  [odb::dbNet_create $block part_clk_root_$quadrant]
  $net setSigType CLOCK
  $pin disconnect
  [$inst findITerm A] connect $gated
  [$inst findITerm X] connect $net
  $pin connect $net
  lassign [$gate getLocation] x y
  $inst setLocation [expr {$x + 10 * $dbu}] $y
  $inst setPlacementStatus PLACED
}

detailed_placement
global_connect
