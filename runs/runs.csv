run,netlist,stage_reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,record,power_mw
placement_first,first full synthesis (59616 cells),5_detail_place,11.3,0.0,-14.7,0.0995 (placement),not routed,11845,60879,placement_first.rst,not measured
placement_first_seeded,first full synthesis (59616 cells),5_detail_place,8.7,0.0,-14.2,0.0999 (placement),not routed,11928,61584,placement_first.rst,not measured
placement_first_density65,first full synthesis (59616 cells),5_detail_place,9.3,0.0,-15.0,0.0985 (placement),not routed,11873,60913,placement_first.rst,not measured
placement_make,synthesis after the tracker change (59098 cells),5_detail_place,11.6,0.0,-15.1,0.0990 (placement),not routed,11901,60451,placement_first.rst,not measured
route_lags16,synthesis after the tracker change (59098 cells),10_views,24.5,0.0,8.5,0 (global route),0,12362,not counted,route_first.rst,not measured
route_lags16_hold20,synthesis after the tracker change (59098 cells),7_global_route (stopped at the hold buffer limit),,,,,,,,route_first.rst,not measured
route_first_unbuffered,synthesis at 12 lags (56186 cells),10_views,28.7,0.0,7.8,0 (global route),0,11842,not counted,route_first.rst,not measured
route_first,synthesis at 12 lags (56186 cells),10_views,26.8,0.0,9.1,0 (global route),0,11869,61866,route_first.rst,not measured
signoff_clean,synthesis at 12 lags (56186 cells),sign-off,30.9,0.0,8.7,0 (global route),0,11869,61861,signoff_clean.rst,not measured
placement_regions_free,synthesis at 12 lags (56186 cells),10_views,26.8,0.0,9.1,0 (global route),0,11869,61861,placement_regions.rst,not measured
placement_regions_seeded_unbuffered,synthesis at 12 lags (56186 cells),9_finish (stopped: scan_en meets a scan flop),22.7,0.0,7.6,19 tracks (global route),0,,not counted,placement_regions.rst,not measured
placement_regions_seeded,synthesis at 12 lags (56186 cells),10_views,17.7,0.0,8.9,15 tracks (global route),0,11933,62629,placement_regions.rst,not measured
signoff_final,synthesis at 12 lags (56186 cells),sign-off (PASS),30.9,0.0,8.7,0 (global route),0,11869,61861,signoff_final.rst,not measured
eco_first_global_route_margin,synthesis at 12 lags (56186 cells),8_detail_route (hold margin -5 ps at global route only),26.9,0.0,3.0,1 track (global route),0,11788,not counted,eco_first.rst,not measured
eco_first_route,synthesis at 12 lags (56186 cells),8_detail_route (setup -20 and hold -5 ps margins at clock tree and global route),22.2,0.0,-3.3,2 tracks (global route),0,11669,59208,eco_first.rst,not measured
eco_first,synthesis at 12 lags (56186 cells),11_views (ECO with 57 hold buffers and 1 resize),22.2,0.0,1.0,2 tracks (global route before the ECO),0,11673,59265,eco_first.rst,not measured
eco_signoff_layout,synthesis at 12 lags (56186 cells),9_eco (nothing to repair),26.8,0.0,9.1,1 track (global route),0,11869,61861,eco_first.rst,not measured
scan_enable_free,synthesis at 12 lags (56186 cells),11_views (scan_en port buffer),25.7,0.0,8.1,4 tracks (global route),0,11884,not counted,scan_enable.rst,not measured
scan_enable_seeded,synthesis at 12 lags (56186 cells),11_views (seeded start with the scan_en port buffer),16.6,0.0,8.8,24 tracks (global route),0,11957,not counted,scan_enable.rst,not measured
clock_tree_four_sizes,synthesis at 12 lags (56186 cells),10_finish (four buffer sizes and a BUFx24 root),27.3,0.0,7.8,5 tracks (global route),0,11846,not counted,clock_tree_trial.rst,not measured
clock_tree_leaf40,synthesis at 12 lags (56186 cells),6_cts (four sizes with leaf clusters of 40; dropped),20.6,0.0,7.5,not routed,not routed,,not counted,clock_tree_trial.rst,not measured
signoff_release,synthesis at 12 lags (56181 cells),sign-off (PASS) and release run,29.8,0.0,7.3,5 tracks (global route),0,11846,61550,signoff_release.rst,56.8
signoff_release_1_0_1,synthesis at 12 lags (56181 cells),sign-off (PASS) and release run,29.8,0.0,7.3,5 tracks (global route),0,11846,61550,signoff_release_1_0_1.rst,56.8
power_rvt_on_1_0,release 1.0 RTL,sign-off power and slack (flops LVT to RVT at the ECO stage; no hold margin),26.2,0.0,1.5,not read,not run,not read,not counted,power_recovery.rst,56.68
power_gates,release 1.1 RTL,sign-off power and slack (34 clock gates),26.7,0.0,6.1,not read,not run,not read,not counted,power_recovery.rst,51.23
power_gates_rvt,release 1.1 RTL,sign-off power and slack (34 gates; flops LVT to RVT),24.9,0.0,4.0,not read,not run,not read,not counted,power_recovery.rst,50.81
power_gates_vt_step,release 1.1 RTL,whole sign-off (34 gates; flops one Vt step up; record not yet written),24.9,0.0,4.5,1 track (global route),0,11899,62349,power_recovery.rst,50.71
signoff_release_1_1,synthesis at 12 lags (56213 cells),sign-off (PASS) and release run,24.9,0.0,4.5,1 track (global route),0,11899,62349,signoff_release_1_1.rst,50.71
speed_grade_trial_placed,release 1.1 RTL synthesized for 800 ps (57926 cells),5_detail_place (1.25 GHz grade),10.2,0.0,-14.4 (ideal clock),not read,not routed,not read,62516,speed_grade_trial.rst,not measured
speed_grade_trial_routed,release 1.1 RTL synthesized for 800 ps (57926 cells),sign-off power and slack (1.25 GHz grade; ECO shift hold 1 ps),23.7,0.0,2.2,9 tracks (global route),0,not read,64167,speed_grade_trial.rst,55.97
clock_trunk_pin,800 ps trial placement,7_global_route (BUFx24 trunk from the clock pin to the builder's root; not adopted),20.85,0.0,10.01,not read,not routed,not read,not counted,clock_trunk_trial.rst,not measured
clock_htree_four_taps,800 ps trial placement,7_global_route (hand-placed root and four region taps; not adopted),19.95,0.0,10.01,not read,not routed,not read,not counted,clock_trunk_trial.rst,not measured
signoff_release_1_2,synthesis at 889 ps (56213 cells),sign-off (PASS) and release run (1.125 GHz grade; ECO shift hold 6 ps),24.9,0.0,8.1,not read,0,11899,62350,signoff_release_1_2.rst,50.71
signoff_release_1_2_1250,synthesis at 800 ps (57921 cells),sign-off (PASS) and release run (1.25 GHz grade; ECO shift hold 6 ps),23.7,0.0,8.5,not read,0,not read,64168,signoff_release_1_2.rst,55.97
spare_cells_first,synthesis at 889 ps (56213 cells),sign-off structure equiv gatesim slack electrical power clocks constrained (1.125 GHz; spares with reach 30 um; SRAMs on shared leaves),23.3,0.0,8.5,not read,not read,not read,63401,spare_cells.rst,50.90
spare_cells_1250_first,synthesis at 800 ps (57921 cells),sign-off structure equiv gatesim slack electrical power clocks constrained (1.25 GHz; spares with reach 50 um; own SRAM buffers),14.2,0.0,8.1,not read,not read,not read,not counted,spare_cells.rst,55.75
spare_cells_second,synthesis at 889 ps (56213 cells),sign-off structure equiv gatesim slack electrical power clocks constrained (1.125 GHz; commit f7874cf),25.6,0.0,8.2,not read,not read,not read,62940,spare_cells.rst,50.45
spare_cells_1250_second,synthesis at 800 ps (57921 cells),9_eco (1.25 GHz; commit f7874cf; routed only),11.9,0.0,8.85,not read,0,not read,64855,spare_cells.rst,not measured
signoff_release_1_3,synthesis at 889 ps (56213 cells),sign-off (PASS) and release run (1.125 GHz grade; spare cells; own SRAM clock buffers),25.6,0.0,8.2,not read,0,9763,62940,signoff_release_1_3.rst,50.45
signoff_release_1_3_1250,synthesis at 800 ps (57921 cells),sign-off (PASS) and release run (1.25 GHz grade; spare cells; own SRAM clock buffers),15.4,0.0,8.7,not read,0,9938,64855,signoff_release_1_3.rst,55.76
metal_eco_first_1250,release 1.3 base at 800 ps with the saturation patch (93 cells),12_metal_eco (first mapping; no group or near; 1.25 GHz),-15.6,,8.85,not read,0,not read,64855,metal_eco.rst,not measured
metal_eco_first_1125,release 1.3 base at 889 ps with the saturation patch (92 cells),12_metal_eco (first mapping; no group or near; 1.125 GHz),0.05,0.0,8.49,not read,0,not read,62940,metal_eco.rst,not measured
metal_eco_placed_only_1125,release 1.3 base at 889 ps with the saturation patch (92 cells),12_metal_eco (mapping on the placed base alone; spare flops on the clock root),-98.0,-106.4,-69.7,not read,0,not read,62940,metal_eco.rst,not measured
metal_eco_1125,release 1.3 base at 889 ps with the saturation patch (92 cells),sign-off (1.125 GHz; frozen with M1 and equiv against a fresh synthesis failed; 28 other checks passed),25.6,0.0,8.3,not read,0,9763,62940,metal_eco.rst,50.48
metal_eco_1250,release 1.3 base at 800 ps with the saturation patch (93 cells),sign-off frozen equiv slack electrical clocks drc (1.25 GHz),15.4,0.0,6.2,not read,0,not read,64855,metal_eco.rst,not measured
signoff_release_1_3_1,release 1.3 base at 889 ps with the saturation patch (56305 cells in the netlist of the change),sign-off (PASS) and release run (1.125 GHz grade; metal-only change; commit 484c46b),25.6,0.0,8.3,not read,0,9763,62940,signoff_release_1_3_1.rst,50.48
signoff_release_1_3_1_1250,release 1.3 base at 800 ps with the saturation patch (58014 cells in the netlist of the change),sign-off (PASS) and release run (1.25 GHz grade; metal-only change; commit 484c46b),15.4,0.0,6.2,not read,0,9938,64855,signoff_release_1_3_1.rst,55.79
compact_1,synthesis at 889 ps (56449 cells),sign-off (compact L 22633 um2; 28 checks passed; record failed before the first --record; commit 1b86465),16.9,0.0,6.8,0 (global route; 770 tracks on the first routes),0,9746,62845,compact_trial.rst,50.42
signoff_release_1_4,synthesis at 889 ps (56449 cells),sign-off (PASS) and release run (PASS) (compact L 22633 um2; 1.125 GHz; commit 9e3f647),16.9,0.0,6.8,0 (global route),0,9746,62845,signoff_release_1_4.rst,50.42
signoff_release_1_4_1125,release 1.3 base at 889 ps with the saturation patch (56305 cells in the netlist of the change),sign-off (OPEN: frozen M1 tool row) and release run (FAIL on frozen M1 alone) (release 1.3.1 layout of 484c46b rebuilt; commit 9e3f647),25.6,0.0,8.3,not read,0,9763,62940,signoff_release_1_4.rst,50.48
signoff_release_1_4_1250,release 1.3 base at 800 ps with the saturation patch (58014 cells in the netlist of the change),sign-off (OPEN: frozen M1 tool row) and release run (FAIL on frozen M1 alone) (release 1.3.1 layout of 484c46b rebuilt; commit 9e3f647),15.4,0.0,6.2,not read,0,9938,64855,signoff_release_1_4.rst,55.79
deep_3,derivative synthesis at 889 ps (62058 cells),sign-off (PASS with --record; commit 3a41f81) and release run (PASS; commit 600a9e1) (release L 26706 um2; long-baseline derivative),23.8,0.0,9.0,0 (global route; 3258 tracks on the first routes),0,10636,69543,deep_trial.rst,44.04
frozen_except_1125,release 1.3 base at 889 ps with the saturation patch,sign-off frozen check only (PASS: layer/M1 and listed with 144 nets excepted; commit 5e9850e with the exception),not read,not read,not read,not read,not read,not read,not read,metal_eco.rst,not measured
frozen_except_1250,release 1.3 base at 800 ps with the saturation patch,sign-off frozen check only (PASS: layer/M1 and listed with 146 nets excepted; commit 5e9850e with the exception),not read,not read,not read,not read,not read,not read,not read,metal_eco.rst,not measured
signoff_3a41f81_1125,release 1.3 base at 889 ps with the saturation patch (56305 cells in the netlist of the change),sign-off (PASS with --record) and release run (PASS) (release 1.3.1 layout rebuilt in a clean checkout; frozen M1 excepted by net; commit 3a41f81),25.6,0.0,8.3,not read,0,9763,62940,metal_eco.rst,50.48
signoff_3a41f81_1250,release 1.3 base at 800 ps with the saturation patch (58014 cells in the netlist of the change),sign-off (PASS with --record) and release run (PASS) (release 1.3.1 layout rebuilt in a clean checkout; frozen M1 excepted by net; commit 3a41f81),15.4,0.0,6.2,not read,0,9938,64855,metal_eco.rst,55.79
signoff_a41fad5_compact,synthesis at 889 ps (56449 cells),sign-off (PASS with --record) and release run (PASS) (compact L 22633 um2; rebuilt from the sources; commit a41fad5),16.9,0.0,6.8,not read,0,9746,62845,signoff_release_1_4.rst,50.42
signoff_070029f_1125,synthesis at 889 ps (56645 cells),sign-off (PASS with --record) and release run (PASS) (full layout in the release L; clean checkout; commit 070029f),11.7,0.0,6.9,not read,0,9823,63520,signoff_release_1_5.rst,50.94
signoff_070029f_1250,synthesis at 800 ps (58190 cells),sign-off (PASS with --record) and release run (PASS) (full layout in the release L; clean checkout; commit 070029f),14.9,0.0,8.1,not read,0,10022,65385,signoff_release_1_5.rst,56.57
signoff_070029f_compact,synthesis at 889 ps (56645 cells),sign-off (PASS with --record) and release run (PASS) (compact L; clean checkout; commit 070029f),23.9,0.0,8.6,not read,0,9800,63377,signoff_release_1_5.rst,50.55
signoff_070029f_deep,synthesis at 889 ps (61816 cells),sign-off (PASS with --record) and release run (PASS) (derivative in the release L; clean checkout; commit 070029f),26.5,0.0,7.2,not read,0,10679,69724,signoff_release_1_5.rst,44.49
signoff_2eb9cfc_1125,synthesis at 889 ps (56645 cells),"sign-off (PASS with --record); make signoff stopped at the ATPG pattern check, started before the patterns existed (release L, 1.125 GHz; clean checkout; commit 2eb9cfc)",11.7,0.0,6.9,not read,0,9823,63520,signoff_ed69891.rst,50.94
signoff_2eb9cfc_1250,synthesis at 800 ps (58190 cells),"sign-off (PASS with --record); make signoff stopped at the ATPG pattern check, started before the patterns existed (release L, 1.25 GHz; clean checkout; commit 2eb9cfc)",14.9,0.0,8.1,not read,0,10022,65385,signoff_ed69891.rst,56.57
signoff_ed69891_1125,synthesis at 889 ps (56645 cells),"sign-off (PASS with --record) and every project check with the ATPG (release L, 1.125 GHz; clean checkout; commit ed69891)",11.7,0.0,6.9,not read,0,9823,63520,signoff_ed69891.rst,50.94
signoff_ed69891_1250,synthesis at 800 ps (58190 cells),"sign-off (PASS with --record) and every project check with the ATPG (release L, 1.25 GHz; clean checkout; commit ed69891)",14.9,0.0,8.1,not read,0,10022,65385,signoff_ed69891.rst,56.57
signoff_ed69891_compact,synthesis at 889 ps (56645 cells),sign-off (PASS with --record) and every project check with the ATPG (compact L; clean checkout; commit ed69891),23.9,0.0,8.6,not read,0,9800,63377,signoff_ed69891.rst,50.55
signoff_ed69891_deep,synthesis at 889 ps (61816 cells),sign-off (PASS with --record) and every project check with the ATPG (derivative in the release L; clean checkout; commit ed69891),26.5,0.0,7.2,not read,0,10679,69724,signoff_ed69891.rst,44.49
