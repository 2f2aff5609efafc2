# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_32x46.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_32x46.lib]
set all_lefs [concat $tech_lef $cell_lefs $macro_lefs]
set cell_gds [lmap vt {R L SL} {string cat $platform/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
set klayout_technology $platform/KLayout/asap7.lyt
set pin_datatype 251   ;# of port shapes in the layer map, beside 0 for the drawn metal
# The kit ships the macros as abstracts, so they stay empty in the GDS.
set empty_cells {fakeram_.*}
set site asap7sc7p5t
# Repair adds or sizes no register and no clock gate. Sizing the scan flops was
# tried on the slice and lost 17 ps of worst slack on average over three seeds.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHL* DLL* ICG*}

proc corner_libs {corner} {
    set libs {}
    foreach vt {R L SL} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]
            lappend libs [lindex [lsort $found] 0]
        }
    }
    return [concat $libs $::macro_libs]
}

# CORNERS
# Stages from the clock tree on time both corners: setup binds at the slow one and
# hold at either.
set timing_corners {SS FF}
set corner_names {SS slow FF fast}

# MACROS
# A macro whose base lies on a multiple of 2.16 um sits on a row boundary and has
# its M4 pins on M4 tracks (rows of 0.27 um, M4 pitch 0.048 um).
set macro_y_grid 2.16
# Macros in a column stand at least this far apart, each on the grid. Abutted,
# the lower one's M4 obstruction leaves no legal way into the upper one's lowest pin.
set macro_row_gap 2.0

# ROWS AND TAPS
# Row pieces narrower than 14 um beside a macro get no tap, so they are dropped.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set pin_layers {north M5 south M5 west {M4 M6} east {M4 M6}}
set pin_spacing_tracks 2

# CLOCK TREE
# Clock wires are estimated on M5, where the trunks run, in place of the kit's
# average over all layers, which is nearly three times as resistive.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 30

# Macros are clocked this much ahead of the mean register. Their inputs need 50 ps
# of hold and their outputs take about 240 ps, so the read paths gain what the
# registered address and data paths into them can spare.
set macro_clock_offset 50
# The buffer between each macro's clock gate and its clock pin
set macro_gate_buffer BUFx8_ASAP7_75t_L
set macro_delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}   ;# slowest first

# REPAIR
# Hold is repaired to a few ps beyond zero, since a partition's hold reads some ps
# worse in the top's flat timing than alone.
set hold_margin 5

# FILL
# Decap cells draw M1 that can touch finished wires, so the rows are filled with
# plain fillers after routing, of each threshold voltage, since a gap takes the
# implant of its neighbours.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SCAN
# Each DFFHQN flop becomes the SDFH flop of the same drive and threshold voltage.
set scan_swap {DFFHQN SDFH}
set scan_flop_pattern SDFH*
set scan_chains 8
set scan_band 10.0
set scan_not_last {*stage1_n*}

# SPARE CELLS
# A group is a fixed mix of RVT cells (role, master, count) set out over a few
# rows about its centre, for later changes of function in metal alone.
set spare_group_mix {
    inv   INVx2_ASAP7_75t_R     2
    buf   BUFx2_ASAP7_75t_R     2
    nand2 NAND2x1_ASAP7_75t_R   2
    nor2  NOR2x1_ASAP7_75t_R    2
    nand3 NAND3x1_ASAP7_75t_R   1
    nor3  NOR3x1_ASAP7_75t_R    1
    nand4 NAND4xp75_ASAP7_75t_R 1
    and2  AND2x2_ASAP7_75t_R    1
    or2   OR2x2_ASAP7_75t_R     1
    aoi22 AOI22x1_ASAP7_75t_R   1
    oai22 OAI22x1_ASAP7_75t_R   1
    xor2  XOR2x1_ASAP7_75t_R    1
    flop  SDFHx1_ASAP7_75t_R    2
}
set spare_group_rows 4
# Every input of a spare is tied low by a tie cell of its group. The constraints
# set no fanout limit, so the flow holds each tie net to 16 loads of its own.
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_fanout 16
# Groups are sited on the first placement so that every register lies within the
# cover radius of a centre, and every place on the rows within the row radius.
# The floorplan check holds the placed and routed layouts to the register
# distance. The row radius leaves room under it for the group's legalization
# and the spacing of the places that the cover samples.
set spare_cover_radius 20.0
set spare_row_radius 26.0
set spare_register_distance 30.0
set spare_share 1.5   ;# percent of the area of the level's standard cells
set spare_register_masters {DFF* SDF* DHL* DLL*}
