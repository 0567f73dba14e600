# Misty-DC power grid
source [file join [file dirname [info script]] floorplan_plan.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid fed from a ring at the block boundary
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {met5 met4} -widths 5.0 -spacings 1.7 -core_offsets 1.5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch -offset $met4_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset $met5_strap_offset \
    -spacing $met5_pair_spacing -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAMs: the met5 straps cross each macro and join its met4 ring
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} -grid_over_boundary \
    -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
add_pdn_connect -grid sram_grid -layers {met4 met5}
