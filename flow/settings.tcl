# =============================================================================
# settings.tcl : layout settings of sru_top by flow stage
# =============================================================================

# -----------------------------------------------------------------------------
# Design and platform
# -----------------------------------------------------------------------------
set design_top      sru_top
set build_dir       [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set platform_dir    build/platform
set kit_dir         $::env(FLOW_HOME)/platforms/asap7
set thread_count    8

set tech_lef        $platform_dir/asap7_tech_7m.lef
set cell_lefs       [list $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                          $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                          $kit_dir/lef/fakeram_256x64.lef \
                          $kit_dir/lef/fakeram_256x128.lef]
set slow_libs       {}
foreach vt {LVT SLVT} {
  lappend slow_libs $kit_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                    $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                    $kit_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
                    $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                    $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs   $kit_dir/lib/NLDM/fakeram_256x64.lib \
                    $kit_dir/lib/NLDM/fakeram_256x128.lib
set func_sdc        constraints/sru_func.sdc

set dont_use_cells  {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_*
                     DFFASRHQN*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set site            asap7sc7p5t
set utilization     0.60
set utilization_tolerance 0.02
set aspect_ratio    1.6

# Core outline fixed at RTL freeze, as derived from the frozen netlist
set frozen_core     {322.542 201.42}
set core_margin     1.08

# Area that the scan swap adds to each register (SDFHx1 over DFFHQNx1)
set scan_area_per_register 0.0729

# Macro keep-outs: halo on every side, and the logic channel at pin edges
set macro_halo      2.0
set pin_channel     12.0
set back_gap        0.54

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Edge of each group of ports and the span that it takes, as shares of the
# edge from its west or south end. A span of one point places a single port,
# which the groups after it leave out. The output stream keeps to the middle
# of the east edge, with out_tready at its centre, so that the port bank and
# the tree of the late ready stay short.
set pin_sides {
  core_clk    north  0.500  0.500
  cfg_clk     north  0.515  0.515
  core_rst_n  north  0.540  0.540
  cfg_rst_n   north  0.555  0.555
  axil_*      north  0.150  0.460
  isp_*       west   0.500  0.950
  npu_clk     west   0.440  0.440
  npu_rst_n   west   0.420  0.420
  npu_map_*   west   0.050  0.400
  out_tready  east   0.500  0.500
  out_*       east   0.350  0.650
  scan_*      south  0.100  0.900
}
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set strap_share_max 0.20
set m5_strap        {width 0.120 spacing 0.072 pitch 5.40  offset 1.00}
set m6_strap        {width 0.288 spacing 0.096 pitch 10.80 offset 2.00}
set m7_strap        {width 0.544 spacing 0.160 pitch 21.60 offset 4.00}
set v6_cut_pitch    0.078

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set min_routing_layer M2
set max_routing_layer M7

# -----------------------------------------------------------------------------
# Placement and scan
# -----------------------------------------------------------------------------
set placement_density  0.68
set scan_chain_count   16
set slvt_share_max     0.32
