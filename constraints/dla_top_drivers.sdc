# Top drivers and derates

# Drive every input from the board's buffer
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]

# Apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the delay-line SRAM twice as much
# Its only timing view is typical, so its delays at the slow and fast
# corners are estimates.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
