# Sets the banks' late derate back to 1.10 after the top's constraints are read, which the macro derate
# guard must refuse
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
