# OUTLINE
set utilization 63.0
set aspect_ratio 2.08
set core_margin $macro_y_grid   ;# macros flush with the core edge stay on their grid
set place_density 0.68

# MACROS
# Each parity bank is a 2x2 block whose left column is mirrored (MY), so that both
# columns face a shared pin channel. Blocks stand along the south edge, west to east.
set macro_arrangement edge_row
set macro_edge south
set macro_halo 2.0
set pin_channel 10.0
set macro_blocks {
    bank_even_even {*g_row\[0\].g_column\[0\]*}
    bank_even_odd  {*g_row\[0\].g_column\[1\]*}
    bank_odd_even  {*g_row\[1\].g_column\[0\]*}
    bank_odd_odd   {*g_row\[1\].g_column\[1\]*}
}

# Macros of a block in name order, tile 0 in the lower row and tile 1 above it
set block_slots {lower_left lower_right upper_left upper_right}

# PINS
# Groups run west to east along the north edge, which faces the spine. The fill
# bus arrives from the west and the results leave to the east.
set pin_groups {
    {north 0.06 0.44 {fill_valid fill_first fill_buffer fill_data* fill_done}}
    {north 0.44 0.49 {box_valid box_data* box_taken read_done read_buffer}}
    {north 0.50 0.50 {clk}}
    {north 0.51 0.55 {rst_n scan_en test_mode scan_in* scan_out*}}
    {north 0.55 0.94 {res_valid res_data* res_credit}}
}
