# COMMON
set site asap7sc7p5t
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set macro_master fakeram_256x64
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set scan_enable_port scan_en

# FLOORPLAN
# Core outline of release 1.2 (1.25:1), fitted to the area after the area ECOs so that the
# routed design fills 61%. The height is 792 rows (99 x 2.16 um), so that a bank flush with
# the north edge has its M4 pins on track.
set core_width 267.3
set core_height 213.84
set core_margin 2.16
set target_aspect 1.25
set target_utilization 62.0
# The placed design stands below the target by what the tree, hold buffers and routed repair
# add later (2.4 points on the routed run at this outline), and must not stand above it.
set placement_growth_allowance 5.0

# MACROS
# Two rows at the north edge. Each pair puts a mirrored bank (MY) beside an unmirrored one
# (R0), so that both pin edges face one channel. Banks 0-9 fill the north row; the south row
# holds 10-15 with the half-resolution banks 16-19 in its middle positions.
# Channels of 20 um take the width that 10 um channels left idle west and east of the rows.
# The placer had put bank write logic there, 40 to 65 um from its pins across the banks, and
# the wider mouths spread the banks' nets over more of the band below the south row. On the
# 267.3 um core the rows span the core from side to side.
# Each word of a fill beat goes to the four banks of one column (bank mod 4), so the banks of
# a column stand side by side where the rows allow. In numeric order each word's bus crossed
# the band below the south row from end to end, and the first global route overflowed by 22
# tracks; in this order by 11.
set macro_channel 20.0
set macro_pair_gap 0.0
set macro_row_gap 2.16
# Keep-out around each bank: 1 um beside it and 2 um above and below. At 2 um beside it, the
# second M5 strap of each supply in a channel fell in the keep-out, so the channel's short rows
# hung on one strap each and held the worst static drop of the layout; at 1 um both straps of
# each supply cross the rows of every channel.
set macro_halo_x 1.0
set macro_halo_y 2.0
set north_row_banks {0 4 8 1 5 9 2 6 3 7}
set south_row_banks {12 13 10 16 17 18 19 14 11 15}
# The channels' soft blockage reaches 20 um below the south row. At 12 um the first global
# route overflowed by 42 tracks on this core, 15 to 35 um below the mouths.
set channel_mouth_depth 20.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
# Each entry: edge, start and end along the edge in um, and the port patterns placed there.
# The AXI ports split the south edge at its middle, so the ranges follow the core width.
set die_width [expr {$core_width + 2 * $core_margin}]
set die_middle [expr {$die_width / 2}]
set pin_regions [list \
  [list bottom 5.0 [expr {$die_middle - 3.0}] {axr_*}] \
  [list bottom [expr {$die_middle + 3.0}] [expr {$die_width - 5.0}] {axw_*}] \
  [list left 5.0 108.0 {apb_* pclk presetn irq scan_* test_mode}] \
]
set corner_pins {clk rst_n}
set corner_distance 5.0
set corner_pin_start 1.0
set corner_pin_step 1.0
set horizontal_pin_layer M4
set vertical_pin_layer M5

# GRID
# Straps are given as width, spacing, pitch and offset in um.
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}
# Sparse M7 straps land the via stack from M6 to M8. Without them the grid generator
# drops nearly every via between M6 and M8.
set strap_m7 {0.544 0.544 20.0 10.0}
# At the 20 um pitch the last M7 pair stands west of the east bank column (banks 7 and 15),
# where both rails then had their worst static drop. One more pair feeds that column.
set strap_m7_east {0.544 0.544 260.0}
set mesh_m8 {1.6 1.6 20.0 5.0}
set mesh_m9 {1.6 1.6 20.0 5.0}
# The bank grid covers each bank and its keep-out, which must not reach a row: left, bottom,
# right, top.
set macro_grid_halo {1.0 2.0 1.0 2.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# SCAN
set scan_cells {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
# The reset synchronizers keep their asynchronous clear, which no scan flop has.
set unscannable_flop_limit 9

# GLOBAL PLACEMENT
set placement_density 0.70
set routability_driven 1
# Routing demand that the placer aims at, as a share of global-route capacity. The tree and
# its repair add buffers to the band below the south row, which at a full aim took global
# routing from 17 tracks of overflow after placement to 141 after the tree.
set routability_target 0.9

# SCAN CHAINS
# Chains 0-14 hold the clk domain and chain 15 the pclk domain. Each chain is a band of the
# core, walked east along its upper half and back west along its lower half, so that both
# ends lie near the scan ports on the west edge.
set scan_chain_count 16
set scan_pclk_chain 15
set scan_in_port scan_in
set scan_out_port scan_out
set scan_first_stage_pattern *sync_first_q*
set scan_clock_gate_pattern ICG*

# SPARE CELLS
# Clusters of spare gates for metal-only fixes, one at the centre of each square of the grid
# that covers the rows below the south bank row. The pitch and the cluster follow the
# specification's floorplan section. The kit has no two-input multiplexer, so an AO22 with an
# inverter stands in for one.
set spare_pitch 16.2
set spare_region {2.16 2.16 269.46 127.84}
set spare_cluster {
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  INVx2_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1
  OA21x2_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  OA22x2_ASAP7_75t_R 1
  XOR2xp5_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_prefix spare_
set spare_tie_layers M2-M3

# DETAILED PLACEMENT
set setup_margin 0.0
set repair_dont_use {*_ASAP7_75t_SL}
set repair_max_utilization 80

# CLOCK TREE
set clock_port clk
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 40
set clock_useful_skew 20
set clock_max_slew 45
set tree_setup_margin 0.0
# Rounds of repair with SLVT on the cells of failing paths alone
set slvt_repair_rounds 4
set hold_margin 10

# GLOBAL ROUTE
set routing_adjustment 0.25
set routing_iterations 100
# Band below the south row whose straps drop every third stack to the rails, the width of the
# bank rows and 34 um deep: x0 y0 x1 y1 in um. It stops below the banks' keep-out. At the foot
# of a channel, stacks beside the strap at x = 126.879 um lie 27 nm off its axis, so they were
# counted as a strap of their own and one lost its lower vias alone: a Min Area marker on M3.
set strap_thin_band {6.0 93.5 261.0 127.5}
set strap_thin_period 3

# DETAILED ROUTE
set extraction_rules rcx_patterns.rules
# Setup margin of the routed repair. Sign-off references the port budgets to its own register
# nearest the mean clock arrival, which on the routed run of commit 58c63f8 was clocked 6.8 ps
# later than the flow's, and read four AXI read-data inputs 4.5 ps worse than the flow did.
set routed_setup_margin 10
set routed_hold_margin 5
# Removal margin of the reset synchronizers' clears in the shift-mode ECO. The flow's quick
# extraction read that removal 5 ps worse than sign-off on the first routed layout.
set routed_removal_margin 10

# FINISH
# Every flavour's fillers, since a gap takes the threshold implant of its neighbours.
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set netlist_removed_cells {TAPCELL* FILLER* DECAP*}
