# -----------------------------------------------------------------------------
# drc_windows_bad_slice.def : slice placement whose windows cannot be classified
# -----------------------------------------------------------------------------
# Bank 1 is turned by 90 degrees, egress SRAM 1 has a master without a LEF,
# egress SRAM 2 reaches past the east edge and one buffer is not placed.
# Bank 0, egress SRAM 0 and the spine cells are placed as they should be.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1296 2160 N DO 1426 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1296 2430 FS DO 1426 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 1296 47520 N DO 1426 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_bank0 sf_bank + FIXED ( 1296 23760 ) N ;
    - u_bank1 sf_bank + FIXED ( 28080 23760 ) E ;
    - g_egress\[0\].u_egress_ram.u_macro fakeregfile_128x64 + FIXED ( 55000 2160 ) FN ;
    - g_egress\[1\].u_egress_ram.u_macro fakeram_512x99 + FIXED ( 64000 2160 ) N ;
    - g_egress\[2\].u_egress_ram.u_macro fakeregfile_128x64 + FIXED ( 72000 12960 ) N ;
    - u_router.valid_q DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 10800 ) N ;
    - u_router.buffer BUFx2_ASAP7_75t_L + PLACED ( 31080 10800 ) N ;
    - u_router.spare_buffer BUFx2_ASAP7_75t_L + UNPLACED ;
END COMPONENTS
END DESIGN
