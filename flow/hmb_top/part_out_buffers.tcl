# ============================================================================
# part_out_buffers.tcl: a buffer at each partition output pin
# ============================================================================

# Every output pin of a partition drives one sg13g2_buf_4 placed
# PART_OUT_BUFFER_UM (10 um by default) off the partition's edge in front of
# the pin, and the buffer drives the rest of the top's net; the flow's repair
# after global routing sizes it. Two reasons:
# - Scan outputs: a partition's scan_out pin is the Q of its chain's last
#   flop, which drove the whole top net to the port. In run route08
#   u_part0/scan_out[1] carried 291 fF with a 1.82 ns slew and missed the
#   port's setup by 0.093 ns at the slow corner, where the flow's estimate
#   had left 0.01 ns.
# - The other outputs leave the partition through its own port buffers
#   (sg13g2_buf_2), and up to 0.348 pF of the top's wire hung on them in run
#   route13. The partition's timing views give each output arc against a
#   lumped load; with the RC wire the top's sign-off read partition-output
#   setup 43 ps better than flat timing at the slow corner and 23 ps at the
#   fast one, against the 20 ps that the interface comparison allows. With a
#   buffer at the pin each output sees a few femtofarads, inside the range
#   over which the views were characterised, and the long wire hangs on a
#   top cell that both analyses time alike.
# This runs before antenna_diodes.tcl, so that each buffer, a gate that a
# partition drives, gets its diode.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set offset [expr {int(([info exists ::env(PART_OUT_BUFFER_UM)] ? $::env(PART_OUT_BUFFER_UM) : 10.0) * $dbu)}]
set placed 0
set scan   0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hmb_part"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    # A net without a load outside the partition is left as it is: drn_last
    # and drn_data[31:29], which the top does not read (the packer counts
    # beats itself, and result bits 31:29 are constant)
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      utl::warn FLW 984 "[$inst getName]/$name drives nothing at the top; not buffered"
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
    set prefix [expr {[string match "scan_out*" $name] ? "scan_out_buf" : "part_out_buf"}]
    set buffer_name "${prefix}_[$inst getName]_[string map {[ _ ] {}} $name]"
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr placed
    if {$prefix eq "scan_out_buf"} {
      incr scan
    }
  }
}
if {$scan == 0 || $placed == $scan} {
  utl::error FLW 982 "partition outputs buffered: $placed, of which $scan scan outputs; expected both kinds"
}
detailed_placement
check_placement -verbose
utl::info FLW 982 "$placed partition outputs buffered, $scan of them scan outputs"
