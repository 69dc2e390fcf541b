# Slice port drivers

# Drive every input like a buffer of the central band
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
