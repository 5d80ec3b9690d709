# -----------------------------------------------------------------------------
# settings.tcl : sf_slice layout settings
# -----------------------------------------------------------------------------

set design_name sf_slice

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline, south to north: strip, banks 2 and 3, spine, banks 0 and 1, strip
set core_margin       1.296     ;# core to die on every side, on grid_x so bank pins meet M5 tracks
set grid_x            0.432     ;# site (0.054) and M5 track (0.048) in step
set grid_y            2.16      ;# row (0.27) and M4 track (0.048) in step
set bank_master       sf_bank
set bank_channel      11.664    ;# plain channel between the banks of a row
set spine_height      48.0
set strip_min_height  4.32
set strip_density     0.45      ;# port registers and their logic over the strip
set macro_halo        0.54      ;# rows kept clear around banks and SRAMs
set macro_grid_halo   0.27      ;# inside the row halo, so edge rails reach a strap

# Bank to place: instance, row (0 south, 1 north), column (0 west, 1 east), orientation
set bank_slots {
  u_bank0  1 0 R0
  u_bank1  1 1 R0
  u_bank2  0 0 MX
  u_bank3  0 1 MX
}

# Egress SRAMs at the spine ends, pins toward the crossbar
set egress_master     fakeregfile_128x64
set egress_channel    10.8      ;# logic channel on each SRAM's pin side
set router_width      30.24     ;# request router and release arbiter, west end
set control_width     30.24     ;# MBIST, APB and TAP, east end
set egress_slots {
  2  {west 0}
  0  {west 1}
  1  {east 0}
  3  {east 1}
}

# Taps
set tap_master        TAPCELL_ASAP7_75t_L
set tap_distance      24.0      ;# taps in checkerboard, one per well every 24 um

# Pins of host ports 0-3 and 8-11 over the west banks, 4-7 and 12-15 over
# the east banks, request west and control east at the spine
set host_pin_layers   {M5 M7}
set side_pin_layers   {M4 M6}
set request_pins      {req_in_* req_out_*}
set control_pins      {clk rst_n pclk prst_n test_mode scan_en scan_in* scan_out* apb_* irq idle tck trst_n tms tdi tdo}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width        0.018
set strap_m5_width    0.216
set strap_m5_pitch    6.048
set strap_m6_width    0.288
set strap_m6_pitch    6.48
set strap_m7_width    0.544
set strap_m7_pitch    10.8      ;# one VDD and one VSS strap per pitch
# Over a bank the M7 straps stand in VDD and VSS pairs, one pair over the
# bank's middle, where sign-off's drop analysis feeds the bank's current into
# its M6 pins: with the nearest strap 4 um off, each pin strap carried
# 2.5 mA along 4 um of M6 (run 009, 2.50%)
set bank_m7_gap       0.256     ;# between the VDD and VSS strap of a pair
set strap_m8_width    2.0       ;# the kit's widest M8 and M9 (rules M8.W.5, M9.W.5)
set strap_m8_pitch    6.25      ;# VDD and VSS in turn every 3.125 um; 12.5 left 2.10% of drop (run 007)
set strap_m9_width    2.0
set strap_m9_count    3
set strap_m9_space    3.0       ;# the grid generator keeps no closer M9 strap of one net (1.0 and 2.0 dropped one)
set bump_pitch        50.0      ;# between bumps of one net
set bump_pad          16.0
# First bump column, VDD. The banks' middles (x = 70.2 and 219.7 um), where
# the drop analysis feeds each bank's current, then lie about halfway
# between a VDD and a VSS column (58 and 83, 208 and 233 um). Centered on the
# die, a VDD column stood over each middle and the VSS columns 25 um off,
# and VSS dropped 1.74% against 0.85% on VDD.
set bump_first_x      8.0
set bump_points       9         ;# feed points along each M9 strap under a pad

# Each egress SRAM draws 6.8 mW in the peak window, a sixth of the top's own
# power on 0.3% of its area (run 007): its grid carries M5 and M7 at 2.16 um
set egress_m5_width   0.216
set egress_m5_pitch   2.16
set egress_m7_width   0.544
set egress_m7_pitch   2.16

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_enable       scan_en
set scan_chains       {clk {32 33 34 35 36 37} pclk {38}}
set scan_sync_first   {*sync.stage1*}
set scan_band         4.32
set scan_max_length   1000
set scan_hold_ports   {scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37]}
set scan_hold_cell    HB3xp67_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set routing_layers    M2-M7
set place_density     0.55
set timing_corner     SS

# Items of check_setup that are not faults, heading then item. The
# asynchronous resets are bounded by set_max_delay and have no input delay.
set constraint_allowed {
  {*missing set_input_delay*}  rst_n
  {*missing set_input_delay*}  prst_n
  {*missing set_input_delay*}  trst_n
}

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# Setup at the slow corner, hold at both. The banks are sinks whose own
# tree the views give, so the top's registers are balanced to the banks'.
set corners           {SS FF}
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer  M5        ;# the tree is priced as routed on M5
set clock_layers      M4-M7
set clock_max_skew    40        ;# ps, of the 100 ps for the whole slice
set clock_max_slew    60        ;# ps at the slow corner
set clock_cluster_span 30       ;# um, longest span of a leaf's registers
set macro_clock_pins  {fakeregfile_128x64 {rclk wclk}}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set setup_margin      15        ;# ps
set slew_margin       15        ;# percent of the slew limit kept in hand at global route
set hold_margin       10        ;# ps, as in the bank
set port_hold_margin  18        ;# ps from input ports; 10 left -1.7 ps at FF in flat timing (run 014)

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set layer_adjustment  0.25      ;# share of each layer's tracks held back
set route_slack_floor -20       ;# ps of setup at global route, below which detailed routing waits
set repair_reach      1.0       ;# um round a violation left by routing, whose pins' nets are routed again
set filler_cells      {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
