# Synthesis of the flat block at the slow corner
lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# Libraries, LVT first so that flops, buffers and ties take it, macros last
foreach vt {LVT RVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# The platform's congested small cells and the scan flops stay out. DFFHQx4 has no scan
# twin, so every flop must map to DFFHQN for the swap after the floorplan, and in LVT,
# whose clock-to-output is shorter. The full adder cell took 50 to 70 ps a bit on the quota
# sums at issue, so sums are built from gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFHQNx*_ASAP7_75t_R FAx1_ASAP7*}

# Registers keep their names, polarity and count, for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
