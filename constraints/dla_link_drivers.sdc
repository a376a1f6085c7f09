# Link partition drivers and derates

# Drive every input as the top's pins are driven
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]

# Apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
