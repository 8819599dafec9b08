# =============================================================================
# truncated.def : nets cut off before their end
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sru_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - launch SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - capture SDFHx1_ASAP7_75t_L + PLACED ( 5022 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 3024 1080 ) N ;
END COMPONENTS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( launch CLK ) ( capture CLK ) + USE CLOCK ;
    - cfg_clk ( PIN cfg_clk ) + USE CLOCK ;
    - npu_clk ( PIN npu_clk ) + USE CLOCK ;
    - chain_q ( launch QN ) ( hold1 A ) + USE SIGNAL ;
