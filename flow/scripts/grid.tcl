set input $::env(FLOW_DIR)/2_scan_swap.odb
source $::env(FLOW_SCRIPTS)/open.tcl

# supply nets
# The macros' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_WIDTH) -pitch $::env(TM1_PITCH) \
    -offset $::env(TM1_OFFSET)
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TM2_WIDTH) -pitch $::env(TM2_PITCH) \
    -offset $::env(TM2_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macro grid
# The macros' supply pins run north to south on Metal4. Metal5 straps across each macro
# meet every pin and are joined to the TopMetal1 straps above.
define_pdn_grid -name macros -macro -cells [join $sram_macros |] -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $::env(M5_WIDTH) -pitch $::env(M5_PITCH) \
    -offset $::env(M5_OFFSET)
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# signal keep-out over the macros
# Metal5 over a macro holds its straps only. A signal there would couple into the array's
# Metal4 lines, which the macro's timing model does not cover, so signals leave a row
# through its pin window.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

write_db $::env(FLOW_DIR)/3_grid.odb
write_def $::env(FLOW_DIR)/3_grid.def
