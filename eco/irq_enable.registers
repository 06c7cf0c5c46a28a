# Registers whose next state release 1.1 changes
u_register_file.irq_enable*
u_register_file.irq_level
u_register_file.ack_rdata[0]
u_register_file.ack_rdata[1]
u_register_port.u_done_synchronizer.*stage1*
u_register_file.ack_level
