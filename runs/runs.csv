run,netlist,stage_reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,record
placement_first,first full synthesis (59616 cells),5_detail_place,11.3,0.0,-14.7,0.0995 (placement),not routed,11845,60879,placement_first.rst
placement_first_seeded,first full synthesis (59616 cells),5_detail_place,8.7,0.0,-14.2,0.0999 (placement),not routed,11928,61584,placement_first.rst
placement_first_density65,first full synthesis (59616 cells),5_detail_place,9.3,0.0,-15.0,0.0985 (placement),not routed,11873,60913,placement_first.rst
placement_make,synthesis after the tracker change (59098 cells),5_detail_place,11.6,0.0,-15.1,0.0990 (placement),not routed,11901,60451,placement_first.rst
