# PORT LOADS AND DRIVERS
set_load 4 [all_outputs]

# Left out when the timing views are written (set ::fbc_timing_view first),
# because write_timing_model counts the driver into every arc of the view.
if {![info exists ::fbc_timing_view]} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
}
