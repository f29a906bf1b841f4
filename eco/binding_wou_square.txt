# CTRL.flag_hold takes the spare flop nearest to the register port's core
# side: c060 lies 1.4 um from ctrl_ingress_enable, 5 um from
# core_wdata[1] and 8.5 um from read_hold[1].
u_regs.ctrl_flag_hold$* spare_c060_sdfh_0
