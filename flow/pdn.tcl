# ---------------------------------------------------------------------------
# pdn.tcl    Supply grid for the cells and the SRAMs
# ---------------------------------------------------------------------------

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, whose TopMetal1 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grids keep a 1 um halo of their own, because u_coef lies inside the
# 40 um placement halo of u_map1 and would otherwise lose its straps

# 512x64 macros
# Their VDD! band lies within 38.8 um of the pin edge and VDDARRAY! from
# 45.5 um on. A 20 um pitch from a 6 um offset puts VDD straps over both bands
# in R0 and in MX alike.
define_pdn_grid -name sram_512x64 -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -grid_over_boundary -halo 1.0 -starts_with POWER
add_pdn_stripe -grid sram_512x64 -layer Metal5 -width 3.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram_512x64 -layers {Metal4 Metal5}
add_pdn_connect -grid sram_512x64 -layers {Metal5 TopMetal1}

# 64x64 macro
# Only 64.36 um tall, with VDD! below 38.8 um and VDDARRAY! above 45.5 um, so
# one VDD strap is placed in each band and VSS between them.
define_pdn_grid -name sram_64x64 -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -grid_over_boundary -halo 1.0 -starts_with POWER
add_pdn_stripe -grid sram_64x64 -layer Metal5 -width 3.0 -pitch 40.0 -offset 8.0
add_pdn_connect -grid sram_64x64 -layers {Metal4 Metal5}
add_pdn_connect -grid sram_64x64 -layers {Metal5 TopMetal1}
