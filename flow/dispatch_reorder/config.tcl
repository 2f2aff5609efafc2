# OUTLINE
set utilization 62.0
set die_height 250.0
set core_margin $macro_y_grid   ;# macros flush with the core edge stay on their grid
set place_density 0.68

# MACROS
# Two 2x2 reorder groups stand against the east edge, levels 0 and 1 in the north
# and levels 2 and 3 in the south, and the three queue macros between them.
set macro_arrangement east_column
set macro_halo 2.0
set pin_channel 10.0
set north_inset 10.8
set macro_blocks {
    reorder_north {*g_level\[[01]\]*}
    queue         {*u_queue*}
    reorder_south {*g_level\[[23]\]*}
}
set block_slots {lower_left lower_right upper_left upper_right}

# PINS
# The stream output leaves north towards the port registers in the north-east
# pocket. Everything else meets the spine on the middle of the west edge.
set pin_groups {
    {north 0.05 0.95 {out_valid out_ready out_last out_user* out_data*}}
    {west 0.40 0.28 {slice_res_valid[2:3] slice_res_data[256:511]}}
    {west 0.40 0.495 {cmd_* fill_grant cfg_* rst_n scan_en test_mode scan_in* scan_out*}}
    {west 0.50 0.50 {clk}}
    {west 0.505 0.60 {box_* slice_box_taken* slice_read_* slice_fill_done* res_credit* dir_* status_*}}
    {west 0.72 0.60 {slice_res_valid[0:1] slice_res_data[0:255]}}
}
