# -----------------------------------------------------------------------------
# settings.tcl : sf_bank layout settings
# -----------------------------------------------------------------------------

set design_name sf_bank

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline
set utilization       0.53      ;# cells after scan plus macros, over the core
set core_margin       1.08      ;# core to die on every side
set grid_x            0.432     ;# site (0.054) and M5 track (0.048) in step
set grid_y            2.16      ;# row (0.27) and M4 track (0.048) in step
set tracker_band      45.0      ;# logic band along the pin edge

# SRAM block, north side, two rows of four
set sram_master       fakeram_256x64
set sram_channel      14.256    ;# pin channel between an MY and an R0 macro
set sram_halo         0.54      ;# rows kept clear around each macro

# Way to slot: row (0 north, 1 south), column (0..3 west to east)
set way_slots {
  0 {0 0}   1 {0 1}   4 {0 2}   5 {0 3}
  2 {1 0}   3 {1 1}   6 {1 2}   7 {1 3}
}

# Taps
set tap_master        TAPCELL_ASAP7_75t_L
set tap_distance      24.0      ;# taps in checkerboard, one per well every 24 um

# Pins on the south edge, west to east, as fractions of the edge
set pin_layer         M5
set pin_groups {
  request  0.03 0.21  {req_valid req_data* req_credit}
  release  0.21 0.39  {rel_valid rel_data* rel_credit}
  bisnp    0.42 0.56  {snp_valid snp_opcode* snp_la* snp_entry* snp_mask* snp_credit}
  birsp    0.58 0.86  {rsp_valid* rsp_tag* stray_count*}
  control  0.88 0.97  {clk rst_n test_mode scan_en scan_in* scan_out* bank_id* ecc_* init_done idle bist_*}
}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width        0.018     ;# M1 and M2 rails on the cells' supply pins
set strap_m5_width    0.216
set strap_m5_pitch    3.888     ;# one VDD and one VSS strap per pitch; 6.048 left 0.73% of drop (run 005)
set strap_m6_width    0.288
set strap_m6_pitch    6.48
set sram_m5_width     0.216     ;# extra M5 straps over each SRAM
set sram_m5_pitch     4.32
set sram_grid_halo    0.27      ;# inside the row halo, so edge rails reach a strap

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_enable       scan_en
set scan_chains       {clk {0 1 2 3 4 5 6 7}}
set scan_sync_first   {*sync.stage1*}
set scan_band         4.32      ;# band height of the stitching serpentine
set scan_max_length   1000

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set routing_layers    M2-M6
set place_density     0.62
set timing_corner     SS

# Items of check_setup that are not faults, heading then item
set constraint_allowed {}

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# Setup at the slow corner, hold at both
set corners           {SS FF}
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer  M5        ;# the tree is priced as routed on M5
set clock_layers      M4-M6
set clock_max_skew    30        ;# ps, of the 100 ps for the whole slice
set clock_max_slew    60        ;# ps at the slow corner
set macro_clock_pins  {fakeram_256x64 clk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# Flat timing can read hold inside a block 4 to 6 ps worse than the block
# alone, and extraction after routing read up to 4 ps less than the global
# route estimate at ends repaired to the margin (run 014)
set setup_margin      15        ;# ps
set hold_margin       10        ;# ps

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set layer_adjustment  0.25      ;# share of each layer's tracks held back
set filler_cells      {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route_slack_floor -20       ;# ps of setup at global route, below which detailed routing waits
