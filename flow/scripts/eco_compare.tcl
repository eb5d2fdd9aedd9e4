# ============================================================================
# eco_compare.tcl            Endpoint functions before and after the change
# ============================================================================

# The cones hold no state elements, so only the logic libraries are read
foreach library $::env(ECO_LIBERTY) {
  if {[string match *SEQ* $library] || [string match fake* [file tail $library]]} continue
  yosys read_liberty -ignore_miss_func $library
}
yosys read_verilog $::env(ECO_GOLD)
yosys read_verilog $::env(ECO_GATE)
yosys flatten gold gate

# Only ports are matched by name
yosys rename -hide gold/w:* gold/i:* gold/o:* %u %d
yosys rename -hide gate/w:* gate/i:* gate/o:* %u %d
yosys rename -hide gold/c:* gate/c:*

yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys tee -o $::env(ECO_UNPROVEN).status equiv_status

# Endpoint k is output ek of both modules
set stream [open $::env(ECO_UNPROVEN).status]
set status [read $stream]
close $stream
set indices {}
foreach {line index} [regexp -all -inline -line {^\s*Unproven .*\\e([0-9]+)_gold} $status] {
  lappend indices $index
}
set stream [open $::env(ECO_UNPROVEN) w]
puts $stream [lsort -integer -unique $indices]
close $stream
