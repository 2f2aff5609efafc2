# METAL REVISION 1
# ILLEGAL_COUNT and FILL_ERROR_COUNT saturate, and ID's low byte reads 0x32.
# The change is mapped onto the base's spare cells. Read after the top's
# settings.
set eco1_counters {
    illegal_count u_core_registers.u_illegal_count
    fill_error_count u_core_registers.u_fill_error_count
}
set eco1_count_flop {count[%d]$_DFF_P_}
set eco1_count_gate u_gate.u_icg

# The core reset as the counters see it, at its synchronizer's last stage
set eco1_reset_flop {u_core_reset.stage2_n$_DFF_P_}

# ID bits 0 and 1 trade their tie cells: 0x31 becomes 0x32.
set eco1_revision_swap {
    {u_registers.u_revision.g_bit[0].g_high.u_tie}
    {u_registers.u_revision.g_bit[1].g_low.u_tie}
}

# SPARE CELLS
set eco1_spare_pattern spare_*
set eco1_cells {
    nor3 NOR3x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    nand4 NAND4xp75_ASAP7_75t_R
    nand3 NAND3x1_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    and2 AND2x2_ASAP7_75t_R
    or2 OR2x2_ASAP7_75t_R
    inv INVx2_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
}

# A spare that lies farther than this from the pins that it joins is refused,
# since its wires would cost the enable path more than the review allowed.
set eco1_max_distance 30.0
