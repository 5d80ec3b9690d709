# -----------------------------------------------------------------------------
# floorplan_bad_bank.def : bank placement breaking each floorplan rule
# -----------------------------------------------------------------------------
# Way 7 is mirrored in y, a cell sits in the halo of way 0, the SRAMs alone
# fill too little of the core, req_valid lies on the north edge and
# req_credit on M7, and chain 0 ends on a synchronizer's first stage while
# chains 1 to 7 are missing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 146880 151200 ) ;
COMPONENTS 12 ;
    - g_way\[0\].u_way_ram.u_macro fakeram_256x64 + FIXED ( 25272 105840 ) FN ;
    - g_way\[1\].u_way_ram.u_macro fakeram_256x64 + FIXED ( 56376 105840 ) N ;
    - g_way\[2\].u_way_ram.u_macro fakeram_256x64 + FIXED ( 25272 62640 ) FN ;
    - g_way\[3\].u_way_ram.u_macro fakeram_256x64 + FIXED ( 56376 62640 ) N ;
    - g_way\[4\].u_way_ram.u_macro fakeram_256x64 + FIXED ( 73224 105840 ) FN ;
    - g_way\[5\].u_way_ram.u_macro fakeram_256x64 + FIXED ( 104328 105840 ) N ;
    - g_way\[6\].u_way_ram.u_macro fakeram_256x64 + FIXED ( 73224 62640 ) FN ;
    - g_way\[7\].u_way_ram.u_macro fakeram_256x64 + FIXED ( 104328 62640 ) FS ;
    - u_lookup.valid_q SDFHx1_ASAP7_75t_L + PLACED ( 60000 20250 ) N ;
    - u_lookup.u_sync.stage1 SDFHx1_ASAP7_75t_L + PLACED ( 61080 20250 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 62000 20250 ) N ;
    - halo_inverter INVx1_ASAP7_75t_L + PLACED ( 42300 105840 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 134892 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 135084 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 135180 42 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 151158 ) S ;
    - req_credit + NET req_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 12000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -72360 -144 ) ( 72360 144 )
        + FIXED ( 73440 143100 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -72360 -144 ) ( 72360 144 )
        + FIXED ( 73440 139860 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 143100 ) ( 145800 * ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 139860 ) ( 145800 * ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - clock_tree ( clock_buffer Y ) ( u_lookup.valid_q CLK ) ( u_lookup.u_sync.stage1 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lookup.valid_q SI ) ;
    - chain_0_1 ( u_lookup.valid_q QN ) ( u_lookup.u_sync.stage1 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_lookup.u_sync.stage1 QN ) ;
    - req_valid ( PIN req_valid ) ;
END NETS
END DESIGN
