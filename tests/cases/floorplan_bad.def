# =============================================================================
# floorplan_bad.def : placement that breaks the floorplan and scan rules
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sru_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72160 62160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 60750 FS DO 1296 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_line_buffer.g_luma\[0\].u_ram.u_macro fakeram_256x64 + FIXED ( 2000 2000 ) W ;
    - u_line_buffer.g_luma\[1\].u_ram.u_macro fakeram_256x64 + FIXED ( 50000 30000 ) N ;
    - u_tile_map.g_bank\[0\].u_ram.u_macro fakeram_256x64 + FIXED ( 40000 10000 ) FN ;
    - halo_buffer BUFx2_ASAP7_75t_L + PLACED ( 49000 40000 ) N ;
    - core_q DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 50000 ) N ;
    - core_scan SDFHx1_ASAP7_75t_L + PLACED ( 21000 50000 ) N ;
    - npu_scan SDFHx1_ASAP7_75t_L + PLACED ( 22000 50000 ) N ;
    - u_sync.stage1 SDFHx1_ASAP7_75t_L + PLACED ( 23000 50000 ) N ;
    - core_stray SDFHx1_ASAP7_75t_L + PLACED ( 24500 50000 ) N ;
    - spare_0_0 SDFHx1_ASAP7_75t_L + FIXED ( 26000 50000 ) N ;
    - PHY_TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 31000 62118 ) N ;
    - npu_clk + NET npu_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 31000 ) N ;
    - isp_tdata[0] + NET isp_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 72118 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M9 ( -12 -42 ) ( 12 42 ) + PLACED ( 20000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 24000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 26000 42 ) N ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( core_scan CLK ) ( u_sync.stage1 CLK ) ( core_q CLK ) ( core_stray CLK ) ( spare_0_0 CLK ) + USE CLOCK ;
    - npu_clk ( PIN npu_clk ) ( npu_scan CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( halo_buffer A ) + USE SIGNAL ;
    - chain_a ( halo_buffer Y ) ( core_scan SI ) + USE SIGNAL
      + ROUTED M8 ( 21000 50000 ) ( 49000 * ) ;
    - chain_b ( core_scan QN ) ( npu_scan SI ) + USE SIGNAL ;
    - chain_c ( npu_scan QN ) ( u_sync.stage1 SI ) + USE SIGNAL ;
    - chain_d ( u_sync.stage1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
