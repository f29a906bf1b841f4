# CTRL.flag_hold takes the spare flop nearest to the register port's core
# side: c075 lies 8 um from ctrl_ingress_enable, whose write and reset
# terms the new register shares, and 15 um from core_wdata[1].
u_regs.ctrl_flag_hold$* spare_c075_sdfh_0
