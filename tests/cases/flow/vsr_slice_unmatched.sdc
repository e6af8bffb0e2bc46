# =====================================================================
# vsr_slice_unmatched.sdc : faulty slice constraints for the flow checks
# =====================================================================

# The slice's own constraints, then a port that does not exist, and the
# output delay taken off one port so that it becomes an unconstrained
# endpoint.
source constraints/vsr_slice.sdc
set_input_delay -clock clk_core 100 [get_ports no_such_port]
unset_output_delay -clock clk_core [get_ports out_rec_valid]
