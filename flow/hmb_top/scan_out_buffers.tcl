# ============================================================================
# scan_out_buffers.tcl: a buffer at each partition scan output
# ============================================================================

# A partition's scan_out pin is the Q of its chain's last flop, which drove
# the whole top net to the port: in run route08 u_part0/scan_out[1] carried
# 291 fF with a 1.82 ns slew and missed the port's setup by 0.093 ns at the
# slow corner, where the flow's estimate had left 0.01 ns. Each such pin now
# drives one sg13g2_buf_4 placed SCAN_OUT_BUFFER_UM (10 um by default) off
# the partition's edge in front of the pin, and the buffer drives the rest;
# the flow's repair after global routing sizes it.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set offset [expr {int(([info exists ::env(SCAN_OUT_BUFFER_UM)] ? $::env(SCAN_OUT_BUFFER_UM) : 10.0) * $dbu)}]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hmb_part"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match "scan_out*" $name]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # The nearest edge of the partition faces the pin
    set edges [list \
      [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $offset}] $py] \
      [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $offset}] $py] \
      [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $offset}]] \
      [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $offset}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    set buffer_name "scan_out_buf_[$inst getName]_[string map {[ _ ] {}} $name]"
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr placed
  }
}
if {$placed == 0} {
  utl::error FLW 982 "no partition scan_out pin found to buffer"
}
detailed_placement
check_placement -verbose
utl::info FLW 982 "$placed partition scan outputs buffered"
