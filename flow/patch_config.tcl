# Settings of the metal-only patch, kept apart from config.tcl so that the
# base layout's stages do not rerun when they change.

# Layers that the patch's new wires may use. Pin access needs V1 and M2.
# M4 gives the router room beside the register port's dense M3, where M2
# and M3 alone left corner-spacing violations. A changed net that loses a
# pin loses all of its old wiring, so the layers above top_layer change
# only where such wiring is removed.
set patch(bottom_layer) M2
set patch(top_layer) M4
