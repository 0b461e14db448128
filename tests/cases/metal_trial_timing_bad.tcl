# Bit 7 of u_slice_2 loses its register, and the joined bit 1 of u_slice_0 takes a wire
# delay longer than either grade's period.
delete_instance [get_cells {u_slice_2/u_regs.response_data\[7\]*}]
set data_pin [get_pins {u_slice_0/u_regs.response_data\[1\]*/D}]
set joint [get_pins -of_objects [get_nets -of_objects $data_pin] -filter "direction == output"]
set_assigned_delay -net -from $joint -to $data_pin 1000
