# ============================================================================
# dog_top.sdc                Top-level constraints, ps and fF
# ============================================================================

# The flow reads this file with the test ports free. Sign-off sets
# SIGNOFF_MODE to func or shift, which holds them by case analysis.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# ============================================================================
# Clocks
# ============================================================================

# Fabric clock 1.0667 GHz, ring clock 200 MHz; both shift at 100 MHz
if {$mode eq "shift"} {
  set clk_period      10000.0
  set ring_clk_period 10000.0
} else {
  set clk_period       937.5
  set ring_clk_period 5000.0
}

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

# Each partition passes the clock east on its spine, as its own SDC states
# with clk_fwd. The model times e_clk from w_clk as a clock output, so the
# next copy is clocked only through these generated clocks.
create_generated_clock -name clk_fwd0 -source [get_ports clk]          -divide_by 1 [get_pins u_stripe0/e_clk]
create_generated_clock -name clk_fwd1 -source [get_pins u_stripe0/e_clk] -divide_by 1 [get_pins u_stripe1/e_clk]
create_generated_clock -name clk_fwd2 -source [get_pins u_stripe1/e_clk] -divide_by 1 [get_pins u_stripe2/e_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The measurement grid SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ============================================================================
# Modes
# ============================================================================

# scan_en and test_mode are static in each mode. The partitions pass them
# east through buffers that their timing models hold as arcs without a
# function, so the constant is set again at each partition's west pins.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_case_analysis 0 [get_pins {u_stripe*/w_scan_en u_stripe*/w_test_mode}]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  set_case_analysis 1 [get_pins {u_stripe*/w_scan_en u_stripe*/w_test_mode}]
}

# Bit 63 of an emigrant is its newborn flag, which PREDICT always clears,
# so each partition ties that exchange output low and reads nothing from
# the input. The pins are held at that value, since no path launches there.
if {$mode ne "flow"} {
  set_case_analysis 0 [get_pins {u_stripe*/w_x_in_data[63] u_stripe*/e_x_in_data[63]}]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# The DMA and the ring neighbours drive through a port buffer each; the
# load is the receiver's port buffer and a short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# ============================================================================
# Tile streams, clk
# ============================================================================

source /opt/signoff/sdc.tcl

set fabric [at_mean_arrival clk]

set stream_inputs [get_ports {
  s_axis_tile_tdata[*] s_axis_tile_tvalid s_axis_tile_tlast
  m_axis_tile_tready
}]
set stream_outputs [get_ports {
  m_axis_tile_tdata[*] m_axis_tile_tvalid m_axis_tile_tlast
  s_axis_tile_tready
}]

set_input_delay  {*}$fabric -max 375.0 $stream_inputs
set_input_delay  {*}$fabric -min 0.0   $stream_inputs
set_output_delay {*}$fabric -max 420.0 $stream_outputs
set_output_delay {*}$fabric -min 0.0   $stream_outputs

# ============================================================================
# Register ring, ring_clk
# ============================================================================

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 2500.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay  {*}$ring -min 0.0    [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 2500.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0.0    [get_ports {ring_out_data[*] ring_out_valid}]

# ============================================================================
# Scan
# ============================================================================

# Chains 0 to 15 shift on clk and chain 16 on ring_clk, from the same west
# edge tester as the tile streams.
set clk_chains {}
for {set chain 0} {$chain < 16} {incr chain} { lappend clk_chains $chain }
set clk_scan_in  [get_ports [lmap chain $clk_chains {string cat "scan_in\[$chain\]"}]]
set clk_scan_out [get_ports [lmap chain $clk_chains {string cat "scan_out\[$chain\]"}]]

set_input_delay  {*}$fabric -max 375.0 $clk_scan_in
set_input_delay  {*}$fabric -min 0.0   $clk_scan_in
set_output_delay {*}$fabric -max 420.0 $clk_scan_out
set_output_delay {*}$fabric -min 0.0   $clk_scan_out

set_input_delay  {*}$ring -max 375.0 [get_ports {scan_in[16]}]
set_input_delay  {*}$ring -min 0.0   [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 420.0 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0.0   [get_ports {scan_out[16]}]

# The top's outbound scan legs and every partition segment end in a
# lockup latch that opens on the falling edge, so the partitions' scan
# inputs move half a period late by design. Outside shift every scan flop
# selects its functional input (scan_en is held at 0 in func), so nothing
# samples them. Setup is timed in shift alone; hold is timed in every mode.
# Before stitching the scan inputs carry no path.
if {$mode ne "shift" && [llength [get_cells -quiet {scan_chain*_lockup}]]} {
  set_false_path -setup -to [get_pins {u_stripe*/w_scan_in[*] u_stripe0/e_scan_in[*]
                                        u_stripe1/e_scan_in[*] u_stripe2/e_scan_in[*]}]
}

# The partitions' segments end in their own lockup latches, so their scan
# outputs also move half a period late and reach the scan inputs of the
# top's chain flops. For the same reason only shift times their setup. Run
# t7 timed them in the flow at the functional clock (-102.9 ps from
# u_stripe0/w_scan_out[0] to a receiver flop's SI).
if {$mode ne "shift" && [llength [get_cells -quiet {scan_chain*_lockup}]]} {
  set_false_path -setup -through [get_pins {u_stripe*/w_scan_out[*] u_stripe0/e_scan_out[*]
                                             u_stripe1/e_scan_out[*] u_stripe2/e_scan_out[*]}]
}

# The loopback at the east edge of u_stripe3 (its e_scan_out to its own
# e_scan_in) is the only path inside clk_fwd2, and a false path would leave
# that clock nothing timed inside it. In func its value is held instead,
# which removes setup and hold there. The partition's equivalence check,
# run with w_scan_en and w_test_mode at 0, proves that e_scan_in reaches
# no register or output outside shift. Shift times the loopback in full.
# The flow keeps its hold for repair and drops its half-cycle setup.
if {[llength [get_cells -quiet {scan_chain*_lockup}]]} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_pins {u_stripe3/e_scan_in[*]}]
  } elseif {$mode eq "flow"} {
    set_false_path -setup -to [get_pins {u_stripe3/e_scan_in[*]}]
  }
}

# Test ports hold still in each mode, so their fanout takes the whole period
set_input_delay {*}$fabric 0.0 [get_ports {scan_en test_mode}]

# In the flow the test ports are free, and their setup paths run on through
# the enable feedthroughs of up to four partitions, about 460 ps each at SS.
# They change only between shift cycles of 10 ns, so setup gets ten clk
# periods. Sign-off holds both ports constant and needs no exception.
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold  9  -from [get_ports {scan_en test_mode}]
}

# ============================================================================
# Asynchronous resets
# ============================================================================

# Each reset pin reaches two-stage synchronizers in both domains. Bounding
# the pin to every first stage by one clk period keeps the two domains'
# release within a cycle of each other; hold is moot for an asynchronous pin.
set_input_delay {*}$fabric 0.0 [get_ports rst_n]
set_input_delay {*}$ring   0.0 [get_ports ring_rst_n]

# One clk period from each reset pin to every first synchronizer stage
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# No hold check on an asynchronous reset pin; the bound above stays
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ============================================================================
# Crossings between clk and ring_clk
# ============================================================================

# Every path between the two clocks is a handshake crossing: a toggle into
# a two-stage synchronizer, or data held stable from the toggle until the
# acknowledge returns, at least two cycles of the capturing clock. One clk
# period bounds the skew between data and toggle well inside that.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold between unrelated clocks has no meaning; the bound above stays
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
