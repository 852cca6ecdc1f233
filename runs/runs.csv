stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,run,date
floorplan_check,,,,0,,37196,82190,floorplan_check,2026-12-20
place,-103.9,-11010.5,-14.2,,,40119,92193,place_timing,2026-12-20
place,-7.1,-27.0,-14.5,,,39917,90283,place_timing,2026-12-20
place,-10.6,-39.8,-13.8,0,,39919,91115,place_timing,2026-12-20
place,-6.8,-24.8,-14.3,0,,39911,91041,place_timing,2026-12-20
place,-24.7,-73.0,-13.7,0,,39932,90213,place_timing,2026-12-20
place,-42.6,-314.3,-10.2,0,,39702,88189,place_issue_path,2026-12-20
place,-4306.2,-3721316.8,16.1,3668,,40361,92910,place_tile_regions,2026-12-20
place,-43.5,-474.6,-10.1,0,,39698,88190,place_issue_path,2026-12-20
place,-48.9,-293.3,-13.8,0,,39738,88364,place_issue_path,2026-12-20
place,-39.7,-264.1,-13.7,0,,39738,88364,place_issue_path,2026-12-20
place,30.5,0.0,25.7,0,,39737,86163,reset_bounds,2026-12-20
cts,18.2,0.0,10.0,,,40489,,cts_sram_branch,2026-12-20
route,,,,0,39,,,route_notch_pins,2026-12-20
route,37.0,0.0,8.5,0,18,,,route_notch_pins,2026-12-20
route,34.3,0.0,7.5,0,0,40704,95529,route_notch_pins,2026-12-20
route,11.4,0.0,7.7,0,0,40737,95474,route_signoff,2026-12-20
floorplan_check,,,,0,,37666,,outline_freeze,2026-12-20
final,7.6,0.0,5.5,0,0,40871,97613,outline_freeze,2026-12-20
final,9.2,0.0,3.9,0,0,40656,95065,ir_grid,2026-12-20
final,9.2,0.0,5.6,0,0,40683,95204,ir_grid,2026-12-20
final,11.5,0.0,11.2,0,0,41071,100574,sram_branch_trim,2026-12-20
signoff,16.3,0.0,10.9,0,0,41071,100550,signoff_full-2,2026-12-20
signoff,16.3,0.0,10.9,0,0,41071,100550,signoff_full-3,2026-12-20
final,9.9,0.0,12.6,0,0,40979,98649,spare_cells,2026-12-20
signoff,2.4,0.0,12.0,0,0,40979,98625,signoff_full-4,2026-12-20
signoff,2.4,0.0,12.0,0,0,40979,98625,release-1.0,2026-12-21
eco,22.1,0.0,7.0,0,0,,,hold-1,2026-12-21
final,11.0,0.0,7.9,0,0,40555,92898,hold-2,2026-12-21
final,43.4,0.0,3.2,0,0,40322,89999,hold-3,2026-12-21
final,31.8,0.0,3.8,0,0,40223,88374,hold-4,2026-12-21
signoff,32.3,0.0,3.7,0,0,40223,88350,signoff_full-6,2026-12-21
signoff,32.3,0.0,3.7,0,0,40223,88350,release-1.1,2026-12-21
final,31.6,0.0,3.8,0,0,40223,88374,eco-1.2,2026-12-21
signoff,32.0,0.0,3.7,0,0,40223,88350,signoff_full-8,2026-12-21
signoff,32.0,0.0,3.7,0,0,40223,88350,release-1.2,2026-12-21
place,9.2,0.0,26.5,0,,39817,86091,signoff_full-10,2026-12-22
final,21.9,0.0,3.4,0,0,40229,87585,signoff_full-10,2026-12-22
signoff,26.9,0.0,1.8,0,0,40229,87561,signoff_full-10,2026-12-22
signoff,26.9,0.0,1.8,0,0,40229,87561,release-1.3,2026-12-22
