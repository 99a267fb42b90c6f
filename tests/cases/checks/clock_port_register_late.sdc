# Bad input for the clock check: the clock buffer in front of the completion record's bit 0
# made three times slower on late paths, so that its port registers are clocked late
set record_clock [get_pins -of_objects [get_nets -of_objects [get_pins {u_drain.record[0]$_DFFE_PP_/CLK}]] -filter "direction == output"]
set_timing_derate -late -cell_delay 3.0 [get_cells -of_objects $record_clock]
