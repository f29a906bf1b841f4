# CTRL.flag_hold takes the spare flop nearest to the release scheduler's
# insertion gates (c057, within about 50 um of all of them), because the
# hold must reach the eligibility inside the selection's cycle, while the
# flop's own inputs and the readback in the register port run from
# registers to registers with a whole cycle for their long wires.
u_regs.ctrl_flag_hold$* spare_c057_sdfh_0
