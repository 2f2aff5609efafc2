# PARTITIONS
# The partitions are read through copies of the views that their own flows write
# after placement. The copies carry the partition's name, because the LEF reader
# names a library after its file.
set partition_masters {level_slice dispatch_reorder}
set partition_views build/crop_engine/partitions
set macro_lefs [lmap master $partition_masters {file join $partition_views $master.lef}]
set macro_libs {}
set all_lefs [concat $tech_lef $cell_lefs $macro_lefs]

# The GDS takes each partition's layout from its own flow.
set block_gds [lmap master $partition_masters {string cat build/ $master /final.gds}]

# Each corner reads the partitions' timing view of that corner.
rename corner_libs cell_corner_libs
proc corner_libs {corner} {
    set view [dict get {SS slow TT typical FF fast} $corner]
    set libs [cell_corner_libs $corner]
    foreach master $::partition_masters {
        lappend libs [file join $::partition_views ${master}_$view.lib]
    }
    return $libs
}

# OUTLINE
# The width follows from the partitions and channels, and the height from the
# aspect ratio. What the two slice rows leave of the height is the spine. The
# south band under the slices holds no rows: the south pins spread into it
# beside the channel that they feed. Rows keep the halo from every partition.
set aspect_ratio 2.0
set channel_max 12.0
set pocket_height 30.0
set south_band 1.08
set macro_halo 0.54

# Partition origins on a multiple of 0.192 um put the dispatch partition's M4
# and M6 pins and the slices' M5 pins on the top's tracks. Mirroring about the
# x axis leaves the M5 pins where they are.
set partition_grid 0.192

# The west slice column stands 1.92 um from the west edge. A slice's M6 supply
# pins meet the top's M7 straps in the middle of the slice, and at x = 0 that
# middle fell under a band of reserved M7 tracks, 0.9 to 1.6 um along M6 from
# the nearest strap pair. At 1.92 um it falls between the VDD and VSS straps of
# a pair, as in the east column; the channel between the columns narrows by as
# much, and the die keeps its size.
set west_column_x 1.92

# PARTITIONS BY LEVEL
# Slices above the spine are mirrored so that every slice faces it with its ports.
set slice_places {
    0 {north west MX}
    1 {north east MX}
    2 {south west R0}
    3 {south east R0}
}
set dispatch_orientation R0

# PINS
# Fractions run along the feature that a group faces: the spine's height on the
# west edge, the pocket's on the east edge and the channel between u_slice2 and
# u_slice3 on the south edge.
set pin_groups {
    {west spine 0.03 0.47 {fill_*}}
    {west spine 0.485 0.485 {rst_n}}
    {west spine 0.50 0.50 {clk}}
    {west spine 0.53 0.97 {desc_*}}
    {east pocket 0.05 0.95 {res_*}}
    {south channel 0.0 1.0 {axil_* lite_clk lite_rst_n scan_en test_mode scan_in* scan_out*}}
}
set pin_layers {north M5 south M5 west {M4 M6} east {M4 M6}}

# ROUTING
# Over a partition only M7 is free. The SoC takes 20 of every 60 M7 tracks.
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set m7_reservation {20 60}

# POWER
# An M7 strap pair stands in the free tracks of every reserved group. At 0.544 um
# the V6 arrays take square cuts, 28 to a crossing. M8 and M9 carry no signals
# and cover the die in narrow pairs. The via cut pitches keep V6 and V8 spacing
# legal.
set m7_strap {width 0.544 spacing 0.072 groups 1}
set m8_strap {width 0.95 spacing 0.5 pitch 2.9 offset 0.5}
set m9_strap {width 0.95 spacing 0.5 pitch 2.9 offset 0.5}
set m67_cut_pitch 0.078
set m89_cut_pitch 0.114

# SCAN
# The top's flops of each clock domain form their own segments. The lite_clk
# segment heads one chain, and a lockup latch follows it and every partition.
set scan_domains {clk lite_clk}
set lite_scan_chain 0
# Partition chains in placement order, west to east: the west column bottom and
# top, the east column, then the dispatch partition beside the east edge.
set scan_partition_order {u_slice0 u_slice2 u_slice1 u_slice3 u_dispatch}
set lockup_latch DLLx1_ASAP7_75t_R
set scan_gate_cell AND2x2_ASAP7_75t_R

# PLACEMENT
# The scan stage locks every port register at the row place nearest its pin.
# The pocket gets no fence, because a fence would also keep out the clock and
# repair buffers of its registers, and the nearest other rows are 90 um away.
set port_registers {
    pocket {u_stream.u_main.* u_stream.u_skid.*}
}

# Registers that a port reaches through logic, and the far stage of the
# descriptor credit return, are locked beside the pin that they serve too, so
# that the placer cannot draw them along the spine towards their other inputs:
# the credit count towards the credit return, the stream's event flags towards
# their counters.
set anchored_registers {
    desc_valid               {u_command.credits* u_command.credit_return*}
    u_dispatch/cmd_credit[0] {u_command.credit_spine*}
    res_tready               {u_stream.packet_event* u_stream.illegal_event*}
}

set place_density 0.60

# CLOCK TREE
# Delay stages bring lite_clk's registers level with clk's. SLVT cells change
# their delay between corners in the same ratio as the clock tree does (1.6
# from slow to fast), where the LVT buffers of the partitions' macro offset
# change theirs by 1.85.
set clock_delay_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}   ;# slowest first
set clock_delay_limit 24
# The clock gate, with its copies, whose registers are brought to the clk mean,
# and those registers
set late_gate_group {u_stream.u_main.u_gate.u_icg* u_stream.u_main.q*}

# Ports that placement leaves without a buffer get this one.
set port_buffer BUFx3_ASAP7_75t_R

# FILL
# Decaps of each threshold voltage, largest first, since a gap takes the implant
# of its neighbours
set decap_cells [concat {*}[lmap size {10 6 4 2 1} {lmap vt {R L SL} {string cat DECAPx $size _ASAP7_75t_ $vt}}]]

# REPAIR
# Port paths count from a reference register's clock, which the timer takes
# without reconvergence credit, so their hold moves with the tree more than
# in a partition. Hold is repaired to 10 ps beyond zero, and setup on the
# global routes to 5 ps.
set hold_margin 10
set setup_margin 5

# The register and scan inputs enter on the south edge, far from the registers
# that they feed. The estimates on global routes make their wires up to 20 ps
# slower at the fast corner than extraction does, where the other inputs, whose
# registers stand at their pins, and the register paths move by less than the
# margin above. The repair stages therefore see those inputs this much earlier
# than the constraints say.
set port_hold_margin 20

# ECO
# The routed top is repaired on its own extraction to 8 ps of setup. That
# covers the 1 to 2 ps by which flat timing, with the partitions' registers in
# the clock mean, reads the port paths shorter than the partition views do, and
# the gap by which sign-off, with its derates, read the res_tready port path
# shorter than this stage: with 5 ps (run top-t1) sign-off's slack was -0.3 ps
# where this stage read +1.6, with 8 ps it was +3.4.
# Fill cells within 5 um of each cell on a path under the margins make room.
set eco_setup_margin 8
set eco_window 5

# SPARE CELLS
# A denser field stands beside the event counters and the register block's read
# path, where changes of function are most likely. The count flops give only
# QN, so a wide AND over a count starts with NOR gates, and NOR3 leads the mix.
# Each anchor names the instances that its field groups stand nearest, with
# their number.
set spare_field_mix {
    nor3  NOR3x1_ASAP7_75t_R    6
    nand4 NAND4xp75_ASAP7_75t_R 2
    nand3 NAND3x1_ASAP7_75t_R   2
    nor2  NOR2x1_ASAP7_75t_R    2
    nand2 NAND2x1_ASAP7_75t_R   2
    inv   INVx2_ASAP7_75t_R     2
    buf   BUFx2_ASAP7_75t_R     2
    and2  AND2x2_ASAP7_75t_R    2
    or2   OR2x2_ASAP7_75t_R     2
    aoi22 AOI22x1_ASAP7_75t_R   1
    oai22 OAI22x1_ASAP7_75t_R   1
    xor2  XOR2x1_ASAP7_75t_R    1
    flop  SDFHx1_ASAP7_75t_R    2
}
set spare_field_anchors {
    u_core_registers.u_illegal_count.*    2
    u_core_registers.u_fill_error_count.* 2
    u_registers.u_read_data.*             2
}
# The saturating error counters take these spares each, within the reach of
# every flop of the counter and of its clock gate.
set spare_change_counters {u_core_registers.u_illegal_count u_core_registers.u_fill_error_count}
set spare_change_cells {nor3 11 nand4 2 nand3 1 nor2 1 nand2 1 or2 2 inv 1 and2 1 flop 1}
set spare_change_reach 30.0
