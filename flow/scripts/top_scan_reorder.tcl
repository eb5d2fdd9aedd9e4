# ============================================================================
# top_scan_reorder.tcl       Top scan legs reordered by clock-tree leaf
# ============================================================================

# The top's chains are stitched by location ahead of the tree
# (top_scan_stitch.tcl). On run t12, 7,530 of the 8,173 hold cells that the
# hold sessions placed sat on scan-input paths, between flops of different
# clock leaves, as in the partition before its reorder (run s6). Each leg
# is reordered here by leaf after the tree, as the partition's segments
# are (scan_reorder.tcl):
#   chainI_out   outbound leg, from scan_in[I] to the lockup latch ahead
#                of u_stripe0's w_scan_in[I]
#   chainI_back  return leg, from u_stripe0's w_scan_out[I] to scan_out[I]
#   chain16      the ring_clk flops, from scan_in[16] to scan_out[16]

if {[[ord::get_db_block] findInst u_stripe0] eq "NULL"} {
  utl::error FLW 1019 "no instance u_stripe0"
}

# The leg's head is the net into its first flop's scan input, found from
# the net where the leg enters (through port buffers and repair buffers)
# The last flop stays last, and its lockup latch keeps the leaf that the
# tree gave it: the top's clock gates are split by region, so the latch
# and its flop can hang from two gates of one enable.
proc top_scan_spec {name entry start latch port} {
  set loads [scan_loads $entry]
  if {[llength $loads] != 1} {
    utl::error FLW 1020 "leg $name: [$entry getName] feeds [llength $loads] scan inputs"
  }
  set first [lindex $loads 0]
  dict set ::scan_specs $name [dict create head [$first getNet] start $start latch $latch latch_leaf 0 port $port]
}

proc top_port_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Called by scan_reorder.tcl once its procedures exist
proc scan_level_specs {} {
  set block [ord::get_db_block]
  set stripe [$block findInst u_stripe0]
  set ::scan_specs {}
  for {set i 0} {$i < 16} {incr i} {
    set latch [$block findInst "scan_chain${i}_lockup"]
    if {$latch eq "NULL"} {
      utl::error FLW 1021 "no lockup latch scan_chain${i}_lockup"
    }
    top_scan_spec "chain${i}_out" [[$block findBTerm "scan_in\[$i\]"] getNet] \
      [top_port_point "scan_in\[$i\]"] $latch ""
    set west_out [$stripe findITerm "w_scan_out\[$i\]"]
    set box [$west_out getBBox]
    top_scan_spec "chain${i}_back" [$west_out getNet] [list [$box xMin] [$box yMin]] NULL "scan_out\[$i\]"
  }
  set in_buffer [$block findInst scan_chain16_in_buffer]
  if {$in_buffer eq "NULL"} {
    utl::error FLW 1022 "no scan_chain16_in_buffer"
  }
  top_scan_spec chain16 [[$in_buffer findITerm Y] getNet] [$in_buffer getLocation] NULL "scan_out\[16\]"
}

source [file join [file dirname [info script]] scan_reorder.tcl]

# The tree step repairs the design next, which needs parasitics of the
# rewired scan nets (EST-0104 on run t13's first pass)
estimate_parasitics -placement
