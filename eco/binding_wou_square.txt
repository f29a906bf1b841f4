# CTRL.flag_hold takes the spare flop between the release scheduler's two
# groups of insertion gates (c041, within about 40 um of each), because
# the hold must reach the eligibility inside the selection's cycle, while
# the flop's own inputs and the readback in the register port run from
# registers to registers with a whole cycle for their long wires.
u_regs.ctrl_flag_hold$* spare_c041_sdfh_0
