# -----------------------------------------------------------------------------
# sf_bank.sdc : bank partition timing constraints
# -----------------------------------------------------------------------------

# The mode files set sdc_mode before they source this file. Read alone, it is
# the constraint set of synthesis and layout, which leaves scan_en free so that
# shift paths get hold repair along with the functional ones.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

if {$::sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1111
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

switch $::sdc_mode {
  flow {
    # test_mode is static, so it is held at its mission value here too; free,
    # it would time the clock gates' test enables as clk paths
    set_case_analysis 0 [get_ports test_mode]
  }
  func {
    # Mission mode: scan muxes pass functional data and clock gates obey
    # their enables
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift: every scan mux selects its chain input and every clock
    # gate is open
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  mbist {
    # MBIST at speed: scan off, and the BIST multiplexers own the SRAM ports
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports bist_mode]

    # bist_mode is registered at the pin, so its register's output is held
    # too: low on an inverting output (QN), high on Q
    foreach pin [get_pins -of_objects [get_cells bist_mode_q*] -filter "direction == output"] {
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

# The way SRAMs have a typical view only, so they take 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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
# Port budgets, clk
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Share of the period spent outside the bank, from the mean register clock
set input_budget  600
set output_budget 600

# Reset and static inputs
set reset_inputs [get_ports {rst_n bank_id}]
set_input_delay  {*}$outside -max $input_budget $reset_inputs
set_input_delay  {*}$outside -min 0             $reset_inputs

# Request and release
set request_inputs  [get_ports {req_valid req_data rel_credit}]
set request_outputs [get_ports {req_credit rel_valid rel_data}]
set_input_delay  {*}$outside -max $input_budget  $request_inputs
set_input_delay  {*}$outside -min 0              $request_inputs
set_output_delay {*}$outside -max $output_budget $request_outputs
set_output_delay {*}$outside -min 0              $request_outputs

# BISnp and BIRsp
set host_inputs  [get_ports {snp_credit rsp_valid rsp_tag}]
set host_outputs [get_ports {snp_valid snp_opcode snp_la snp_entry snp_mask stray_count}]
set_input_delay  {*}$outside -max $input_budget  $host_inputs
set_input_delay  {*}$outside -min 0              $host_inputs
set_output_delay {*}$outside -max $output_budget $host_outputs
set_output_delay {*}$outside -min 0              $host_outputs

# Status and error report
set status_outputs [get_ports {ecc_ce ecc_ded ecc_ded_way ecc_ded_set init_done idle}]
set_output_delay {*}$outside -max $output_budget $status_outputs
set_output_delay {*}$outside -min 0              $status_outputs

# MBIST broadcast and fail bits
set bist_inputs  [get_ports {bist_mode bist_clear bist_write bist_read bist_addr bist_data}]
set bist_outputs [get_ports {bist_fail}]
set_input_delay  {*}$outside -max $input_budget  $bist_inputs
set_input_delay  {*}$outside -min 0              $bist_inputs
set_output_delay {*}$outside -max $output_budget $bist_outputs
set_output_delay {*}$outside -min 0              $bist_outputs

# Scan and test
set test_inputs  [get_ports {test_mode scan_en scan_in}]
set test_outputs [get_ports {scan_out}]
set_input_delay  {*}$outside -max $input_budget  $test_inputs
set_input_delay  {*}$outside -min 0              $test_inputs
set_output_delay {*}$outside -max $output_budget $test_outputs
set_output_delay {*}$outside -min 0              $test_outputs
