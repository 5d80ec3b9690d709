# -----------------------------------------------------------------------------
# sf_slice.sdc : slice top-level timing constraints
# -----------------------------------------------------------------------------

# The mode files set sdc_mode before they source this file. Read alone, it is
# the constraint set of synthesis and layout, which leaves scan_en free so that
# shift paths get hold repair along with the functional ones.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

if {$::sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1111
}

create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000       [get_ports pclk]
create_clock -name tck  -period 40000       [get_ports tck]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

switch $::sdc_mode {
  flow {
    # test_mode is static, so it is held at its mission value here too; free,
    # it would time the reset bypass and clock-gate enables as clk paths
    set_case_analysis 0 [get_ports test_mode]
  }
  func {
    # Mission mode: scan muxes pass functional data, clock gates obey their
    # enables and the reset synchronizers are not bypassed
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift: every scan mux selects its chain input, every clock gate is
    # open and the reset synchronizers are bypassed
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  mbist {
    # MBIST at speed: scan off
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]

    # The MBIST controller's bist_mode and its copies near the SRAMs are held
    # on, so the BIST multiplexers own the SRAM ports and req_in_ready stays
    # low: low on an inverting output (QN), high on Q
    set mode_registers [get_cells {u_ctrl.u_mbist.bist_mode* *u_bist_stage.bist_mode*}]
    foreach pin [get_pins -of_objects $mode_registers -filter "direction == output"] {
      set_case_analysis [expr {[get_property $pin name] eq "QN" ? 0 : 1}] $pin
    }
  }
  default {
    error "sdc_mode $::sdc_mode is none of flow, func, shift and mbist"
  }
}

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# SRAM views are typical only, so they take 10% in place of 5%. The way SRAMs
# are timed here only where the banks are read flat.
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  set views [get_lib_cells -quiet */$macro]
  if {[llength $views]} {
    set_timing_derate -early 0.90 -cell_delay $views
    set_timing_derate -late  1.10 -cell_delay $views
  }
}

# -----------------------------------------------------------------------------
# Port electrical
# -----------------------------------------------------------------------------

# Timing views are written without drivers, which would add to every arc
if {![info exists ::sdc_views] || !$::sdc_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Below the 227 ps where the SRAM views' tables end
set_max_transition 200 [current_design]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]
set tap  [at_mean_arrival tck]

# Request interfaces, west edge
set request_inputs  [get_ports {req_in_valid req_in_data req_out_ready}]
set request_outputs [get_ports {req_in_ready req_out_valid req_out_data}]
set_input_delay  {*}$core -max 450 $request_inputs
set_input_delay  {*}$core -min 0   $request_inputs
set_output_delay {*}$core -max 450 $request_outputs
set_output_delay {*}$core -min 0   $request_outputs

# Drained flag on the east edge, a clk output held to the request budget
set status_outputs [get_ports {idle}]
set_output_delay {*}$core -max 450 $status_outputs
set_output_delay {*}$core -min 0   $status_outputs

# Host-port channels, north and south edges
set host_inputs  [get_ports {bisnp_credit birsp_valid birsp_data}]
set host_outputs [get_ports {bisnp_valid bisnp_data birsp_credit}]
set_input_delay  {*}$core -max 550 $host_inputs
set_input_delay  {*}$core -min 0   $host_inputs
set_output_delay {*}$core -max 550 $host_outputs
set_output_delay {*}$core -min 0   $host_outputs

# APB and interrupt, east edge
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr irq}]
set_input_delay  {*}$apb -max 4500 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# TAP, east edge: 45% of the period, as APB has of pclk; tdo leaves on the
# falling edge and is sampled on the next rising one
set tap_inputs  [get_ports {tms tdi}]
set tap_outputs [get_ports {tdo}]
set_input_delay  {*}$tap -max 18000 $tap_inputs
set_input_delay  {*}$tap -min 0     $tap_inputs
set_output_delay {*}$tap -max 18000 $tap_outputs
set_output_delay {*}$tap -min 0     $tap_outputs

# Scan and test, east edge: the tester's 4.5 ns at the 10 ns shift clock. In
# the other modes a scan output still follows its flop, so every test port is
# held to the request budget there.
if {$::sdc_mode eq "shift"} {
  set test_budget 4500
} else {
  set test_budget 450
}

# Chains 0 to 37 shift on clk, chain 38 on pclk
set core_test_inputs  [get_ports {test_mode scan_en}]
set core_test_outputs {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_test_inputs  {*}[get_ports [format {scan_in[%d]} $chain]]
  lappend core_test_outputs {*}[get_ports [format {scan_out[%d]} $chain]]
}
set apb_test_inputs  [get_ports {scan_in[38]}]
set apb_test_outputs [get_ports {scan_out[38]}]

set_input_delay  {*}$core -max $test_budget $core_test_inputs
set_input_delay  {*}$core -min 0            $core_test_inputs
set_output_delay {*}$core -max $test_budget $core_test_outputs
set_output_delay {*}$core -min 0            $core_test_outputs
set_input_delay  {*}$apb  -max $test_budget $apb_test_inputs
set_input_delay  {*}$apb  -min 0            $apb_test_inputs
set_output_delay {*}$apb  -max $test_budget $apb_test_outputs
set_output_delay {*}$apb  -min 0            $apb_test_outputs

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through its own
# synchronizer (trst_n clears the TAP directly). The bound keeps the wire to
# the reset pins within one core period; hold does not apply to an
# asynchronous assertion.
foreach reset {rst_n prst_n trst_n} {
  set_max_delay 1111 -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------

# clk and pclk meet only at the APB handshake and its synchronizers, and clk
# and tck only at the TAP's BIST start and result. The bound keeps each
# crossing within one core period, so a synchronizer sees one settled change
# per sample; hold between unrelated clocks has no meaning.
foreach {launch capture} {clk pclk pclk clk clk tck tck clk} {
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
