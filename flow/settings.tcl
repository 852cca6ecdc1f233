# Layout settings of roseburg_swc, by stage

# Platform
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { set lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x32.lef]
# SLVT is left to repair, which swaps it in on late paths only; the specification caps it at
# a quarter of the cells.
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x32.lib]
lappend slow_libs {*}$macro_libs

# The fast corner, for hold from the clock tree on, in the same releases as the slow one.
# The SRAMs have one view for both.
set fast_libs [lmap lib [lrange $slow_libs 0 end-2] { string map {_SS_ _FF_} $lib }]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDFL*}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# Floorplan: a hub strip along the south edge, a row of four bank tiles above it, and two
# rows of two tiles in the west arm. The buffer manager takes the northeast notch.
set tile_width 60.0
set tile_height 92.0
# The outline is set at RTL freeze: the frozen synthesis is 37,019 um2 with the macros, and
# 38,545 um2 with every flop as a scan flop, which fills 62% of an L of 62,160 um2. Only the
# hub strip grows (58 to 72 um), so the tiles keep their packing.
set hub_height 72.0
set top_margin 6.0
set core_margin 1.08
set die_width [expr {4 * $tile_width}]
set arm_width [expr {2 * $tile_width}]
set arm_bottom [expr {$hub_height + $tile_height}]
set die_height [expr {$hub_height + 3 * $tile_height + $top_margin}]
set tile_slots {}
foreach column {0 1 2 3} {
    lappend tile_slots [list [expr {$column * $tile_width}] $hub_height]
}
foreach row {1 2} {
    foreach column {0 1} {
        lappend tile_slots [list [expr {$column * $tile_width}] [expr {$hub_height + $row * $tile_height}]]
    }
}
set macro_gap 1.2
set macro_lift 4.0
set macro_halo 1.0
set tag_master fakeram_256x128
set state_master fakeram7_256x32
set macro_orientations {R0 MY}
set utilization_target 0.62

# Scan flops, port buffers and repair may take the placed design this far over the L
set utilization_ceiling 0.72

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
set west_pins_top [expr {$hub_height + $macro_lift - 1.0}]

# Power grid. Bumps stand every 50 um for each rail, VDD at (25, 20) plus multiples and VSS
# 25 um off in both directions. pdngen puts VSS first in each pair, so this offset sets a
# VSS strap of M8 and M9 on every multiple of the pitch and a VDD strap halfway, and one of
# M9 runs under each bump. M7 straps join the M6 straps to the mesh.
set strap_pitch 5.4
set riser_width 0.544
set riser_pitch 5.0
set riser_offset 3.0
set mesh_width 2.0
set mesh_pitch 10.0
set mesh_offset [expr {$mesh_pitch - $core_margin}]

# Spare cells for metal-only changes. A cluster of this mix stands on a grid of about 40 um
# in the hub strip and three to a bank tile, so that every cell has spares within about
# 30 um. The library has no two-input multiplexer, so an AO22 with a spare inverter serves.
set spare_mix {INVx* 4 BUFx* 3 NAND2x* 3 NOR2x* 3 AOI21x* 2 OAI21x* 2 AO22x* 2 SDFHx* 3}
set spare_cluster_width 6.0
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_fanout 12
set hub_spare_columns 6
set hub_spare_rows 2
set spare_reach 30.0

# Placement
set place_density 0.62
set scan_chains 16
set core_chains 15

# Clock tree. The SRAM clock pins hang on a branch of their own, aimed this far ahead of
# the mean arrival at their bank's registers. Routing moves a bank's lead by up to 30 ps
# either way, and the ECO stage can take 30 ps off a lead by a smaller branch buffer but add
# only 3 ps by a larger one, so the aim lies near the top of the 50 to 100 ps window.
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set sram_clock_lead 90
set sram_branch_reach 230.0

# Setup repair margins by stage. On release 1.0's final layout, `make estimate-error` set
# the estimates against sign-off's parasitics for the 300 worst setup endpoints at SS (run
# estimate_error, runs/timing_correlation.rst): placement estimates were 10 ps pessimistic
# on average but 18 ps optimistic at the 97th percentile, global-route estimates 6 ps
# pessimistic and 21 ps optimistic, the worst on the long bank-to-hub response wires.
# Before the route the layout tool's own allowance of about 1% of the period is enough.
# The repair on the global routes keeps 10 ps, half the optimistic tail, since the ECO
# times on sign-off's extraction and takes the 15 ps goal and 3 ps more. A trial with 10
# and 20 ps before and on the global routes kept 1,100 more hold cells and 1,600 more
# cells for 12 ps more margin (runs/timing_correlation.rst).
set early_setup_margin 0
set route_setup_margin 10
set eco_setup_margin 18

# Hold repair margin on top of the 8 ps uncertainty. The same run found the estimates of
# hold slack at FF at most 3.0 ps (placement) and 3.3 ps (global routes) optimistic for 97%
# of the 300 worst endpoints; the ECO times on sign-off's extraction. The layout tool's hold
# repair also pads ends that meet the margin narrowly, which took 6,399 of release 1.0's
# 10,923 hold cells, unless the tool's make include gives options against it.
set hold_margin 3
set hold_repair_options {}
if {[info exists ::env(PNR_HOLD_REPAIR_OPTIONS)]} {
    set hold_repair_options $::env(PNR_HOLD_REPAIR_OPTIONS)
}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Each threshold flavor has its own fillers, since a row's implant must match its cells
set filler_cells {}
foreach vt {L R SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
