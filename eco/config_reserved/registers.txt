# Registers whose next state the patch changes
u_host_port.config_apply$*
u_host_port.ring_lo[*
u_host_port.ring_hi[*
u_host_port.credit_limit[*
u_host_port.response_data[60]$*
u_host_port.response_data[61]$*
