# Registers whose next state the LINK_DOWN change alters
u_regs.irq_status_q[9]$_DFF_P_
u_regs.irq_status_q[10]$_DFF_P_
u_regs.irq_status_q[11]$_DFF_P_
u_regs.irq_status_q[12]$_DFF_P_
u_regs.irq_enable_q[9]$_DFF_P_
u_regs.irq_enable_q[10]$_DFF_P_
u_regs.irq_enable_q[11]$_DFF_P_
u_regs.irq_enable_q[12]$_DFF_P_
u_regs.irq_q$_DFF_P_
u_ahb_slave.hrdata_q[9]$_DFF_P_
u_ahb_slave.hrdata_q[10]$_DFF_P_
u_ahb_slave.hrdata_q[11]$_DFF_P_
u_ahb_slave.hrdata_q[12]$_DFF_P_
