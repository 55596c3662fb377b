# Scan pins outside shift

# The tester drives the scan pins only in shift, on its 10 ns clock, and the shift mode times them
# there. Outside shift nothing is taken from SI or read at scan_out; the SI checks remain only
# because the Liberty checks carry no condition on SE. Hold stays timed.
set_false_path -setup -from [get_ports scan_in*]
# Same reason as above, for the chain ends
set_false_path -setup -to [get_ports scan_out*]
