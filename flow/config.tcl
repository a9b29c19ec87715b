# ==============================================================================
# config.tcl        settings of the layout flow, by stage
# ==============================================================================

# Settings are plain 'set' lines of numbers, words or flat lists, because the
# floorplan check reads them too.

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

set design           sddmm_engine
set threads          8

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set lib_dir          $platform_dir/lib/NLDM
set lef_dir          $platform_dir/lef
set vt_flavors       {L R SL}
set corners          {ss ff}
set corner_tags      {ss SS ff FF}
set site             asap7sc7p5t
set tap_cell         TAPCELL_ASAP7_75t_R
set tie_high         {TIEHIx1_ASAP7_75t_R H}
set tie_low          {TIELOx1_ASAP7_75t_R L}
set sram_cells       {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64}
set macro_pin_layer  M4
set tech_lef         $lef_dir/asap7_tech_1x_201209.lef

# Liberty groups of each flavour, with % for flavour and corner (RVT_SS)
set lib_groups       {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz}

proc kit_liberty {corner} {
    set files {}
    foreach flavor $::vt_flavors {
        foreach group $::lib_groups {
            lappend files $::lib_dir/asap7sc7p5t_[string map [list % ${flavor}VT_$corner] $group]
        }
    }
    foreach cell $::sram_cells {
        lappend files $::lib_dir/$cell.lib
    }
    return $files
}

proc kit_lefs {} {
    set files [list $::tech_lef]
    foreach flavor $::vt_flavors {
        lappend files $::lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach cell $::sram_cells {
        lappend files $::lef_dir/$cell.lef
    }
    return $files
}

# DFFHQx4 has no scan twin and the narrow cells crowd the pins. Scan flops
# come from the swap and clock gates from the RTL alone.
set dont_use         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}

# The platform gives M8 and M9 no resistance, which the grid analysis needs.
set m8_resistance    8.4e-3
set m9_resistance    8.9e-3

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set synth_corner     SS
set synth_effort     medium
set slvt_max_share   0.25

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set utilization      0.54
set aspect           1.4
set core_margin      1.08
set macro_halo       2.0
set row_min_width    14.0
set channel_width    15.0
set tap_distance     25.0

# Banks 0 to 3 stand flush with the north edge, pins facing their channel.
set bank_cell        fakeram_256x128
set bank_orient      {MY R0 MY R0}

# Tag and replay macros in the south-west, pins facing west, from the core's
# lower left corner in um.
set tag_cell         fakeram7_64x28
set tag_place        {16.5 20.0 R0}
set replay_cell      fakeregfile_64x64
set replay_place     {50.0 0.0 R0}

set mouth_depth      4.0

# Pins by side, with the stretch of the edge as a share of its length where
# it is not the whole edge. AXI pins stand over the bank channels.
set pins_north_axi   {axi_*}
set pins_north_src   {src_*}
set pins_west        {edge_*}
set pins_east        {score_*}
set pins_south       {clk rst_n reg_* scan_*}
set clock_pins       {clk rst_n}
set clock_stretch    {0.40 0.60}
set pin_layer_ns     M5
set pin_layer_ew     M4

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Straps as width, spacing, pitch and offset in um
set rail_width       0.018
set m5_strap         {0.12 0.072 5.4 1.0}
# M8 carries no signal. Its straps stand 8 um apart because the tag macro's
# supply, carried on the M5 straps alone to M8 straps 24 um apart, dropped
# over 3%.
set m8_strap         {1.6 1.0 8.0 6.0}
set m9_strap         {1.6 1.0 24.0 6.0}
set m5_m8_cut        0.078
set m5_m8_rows       7
set m8_m9_cut        0.114

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_map         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_chains      {clk 8 reg_clk 1}

# Synchronizer stages stay plain flops, so no chain starts or ends in one.
set scan_keep_out    {*_sync.* u_compute_ready.*}
set scan_balance     1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density    0.66
# The SRAMs' typical clock to output of 218 ps is timed as 316 ps, as a
# slow-corner view would give it.
set macro_derate     1.45
set placed_util_max  0.70

# The root gates and the flops of their enables stand in a region of this
# width and height (um) on the south edge, centred on the clock port.
set clock_port       clk
set root_gates       u_clock_root.*
set root_region      {12.0 4.32}

# Global placement starts from wire length alone, with the lanes guided into
# a column east of the banks and the adder tree and score FIFO east of and
# below it, and ends timing-driven with only each lane's input registers
# held. The column is given as width, bottom above the core's south edge and
# height, and the input registers' strip as a width (um). A net of more pins
# than guide_fanout ends the logic that goes with a guided register.
set lane_column      {22.0 28.92 50.0}
set lane_input_width 5.0
set guide_fanout     24
set guide_overflow   0.30

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_layer      M5
set clock_buffers    {BUFx12f_ASAP7_75t_L}
set clock_root_buf   BUFx16f_ASAP7_75t_L
set clock_max_skew   40

# Repair margins in ps, beyond the SDC's uncertainty. Setup repair aims
# 30 ps past zero, because a repair that stops at zero leaves whatever slack
# placement gave, and two placements of one netlist differed by 26 ps on the
# worst lane path.
set setup_margin     30
set hold_margin      5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers    {M1 M7}
set supply_layers    {M1 M2 M5 M8 M9}
set pin_layers_top   M9
set route_layers     {M2 M7}
set trunk_layers     {M4 M7}
set route_adjustment 0.25
set route_iterations 64
set rc_rules         $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Fill and layout
# ------------------------------------------------------------------------------

set fill_cells       {FILLER FILLERxp5}
set gds_dir          $platform_dir/gds
set layer_tech       $platform_dir/KLayout/asap7.lyt

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

# A speed grade's own settings stand in a file of their own, read over these.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
