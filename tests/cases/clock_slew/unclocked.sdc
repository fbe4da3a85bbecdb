set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_ports func_select]
