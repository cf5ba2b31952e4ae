source [file join [file dirname [info script]] settings.tcl]
stage_checkpoints 1_floorplan 2_pdn
load_checkpoint

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, a fine mesh of M5 and M6, and M7 straps that are the block's
# supply pins for the M8 grid of the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 put cuts 34 nm apart, under the
# 45 nm that the kit's rules ask, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM GRID
# The SRAM supplies are M4 bars across the whole macro. M5 straps over each
# macro pick them up and meet the M6 mesh of the core. The grid keeps half the
# row halo, so that the core straps still reach the last rail beside a macro.
set sram_grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name sram -macro -cells [join $macro_masters |] -voltage_domains CORE \
  -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/2_pdn_$net.rpt
}

write_db $::env(OUT_DB)
