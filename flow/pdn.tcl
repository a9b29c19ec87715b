# ==============================================================================
# pdn.tcl        rails, M5 straps and the M8/M9 mesh
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The mesh straps become the block's supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layers_top

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset

lassign $m8_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset

lassign $m9_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset

# Via arrays above M6 break the cut spacing rules at pdngen's own pitch. The
# stack from M5 to M8 leaves M6 and M7 pads as tall as the M8 strap, over the
# 640 nm that M6 allows, and V6 and V7 arrays of unequal length, whose end cuts
# lose their M7 enclosure. A few rows of cuts keep both within the rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m5_m8_cut -max_rows $m5_m8_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAMs' supply pins run across them on M4. The core's M5 straps pass
# over them at a pitch under the narrowest SRAM's width, so each pin meets
# straps of both nets and joins the mesh through them.
if {![info exists tag_m5_strap]} {
    define_pdn_grid -name sram -macro -cells $sram_cells -halo [list $macro_halo $macro_halo]
    add_pdn_connect -grid sram -layers {M4 M5}
} else {
    define_pdn_grid -name sram -macro -cells [lsearch -all -inline -not -exact $sram_cells $tag_cell] \
        -halo [list $macro_halo $macro_halo]
    add_pdn_connect -grid sram -layers {M4 M5}

    # Tag macros: 1 mW on 14.6 x 6 um, which two straps of each net at the
    # core's pitch feed through one via stack each. Straps of their own at a
    # finer pitch share the current. The grid's halo stays small, because at
    # the macro halo the rail beside the macros lost its vias.
    define_pdn_grid -name tag -macro -cells $tag_cell -halo [list $tag_grid_halo $tag_grid_halo]
    lassign $tag_m5_strap width spacing pitch offset
    add_pdn_stripe -grid tag -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
    add_pdn_connect -grid tag -layers {M4 M5}
    add_pdn_connect -grid tag -layers {M5 M8} -cut_pitch $m5_m8_cut -max_rows $m5_m8_rows
}

pdngen
