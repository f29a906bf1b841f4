include = "signoff/wou.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/wou.v"
def = "build/flow/final/wou.def"
gds = "build/flow/final/wou.gds"

# Release 1.3 replaces release 1.2.1 in the chip's floorplan, so its ports,
# pin shapes, pin order and outline must equal that release's. The start
# holds only the die area, rows, macros and pins of the 1.2.1 layout; the
# check reads no start without cells, and the macros' places are not kept.
[frozen]
start = "signoff/footprint/wou_release_1.2.1.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/wou_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wou_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.v"]
lib = { typical = "build/macros/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.v"]
lib = { typical = "build/macros/fakeregfile_64x64.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.core_ack"]
modes = ["func"]
reason = "four-phase request and acknowledge of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_*", "u_regs.read_hold"]
modes = ["func"]
reason = "address, write data and read data held stable while the synchronized request or acknowledge is high"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk flops to reg_clk flops"

[[allow]]
what = "constant_output"
names = [
    "m*_axi_awaddr[0]", "m*_axi_awaddr[1]", "m*_axi_awaddr[2]", "m*_axi_awaddr[3]",
    "m*_axi_awaddr[4]", "m*_axi_awaddr[8]", "m*_axi_awaddr[9]", "m*_axi_awlen[3]",
    "m*_axi_awlen[4]", "m*_axi_awlen[5]", "m*_axi_awlen[6]", "m*_axi_awlen[7]"
]
reason = "a fabric write starts on a 32-byte boundary, its port is given by address bits 9:8, and it has at most 8 beats"

[[allow]]
what = "unread_input"
names = [
    "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]",
    "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
    "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
    "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
    "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
    "reg_wdata[30]", "reg_wdata[31]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
    "s_axi_awaddr[2]", "s_axi_awaddr[3]", "s_axi_wlast"
]
reason = "no register has writable bits above bit 9, the strobes give the bytes within a 16-byte block, and beats are counted from AWLEN"

[[fault]]
name = "floorplan_tag_table_turned"
build = "make -f tests/faults/faults.mk plant-macro_rotate THREADS=4"
command = "make check-floorplan THREADS=4"
says = "FAIL  orient_tag"
needs = [
    "build/flow/scan/wou_scan.odb",
    "build/flow/scan/wou_scan.def",
    "build/flow/scan/wou_scan_chains.txt",
    "build/flow/spares/wou_spares.odb",
    "build/flow/spares/wou_spares.def",
    "build/flow/place/wou_place.odb",
    "build/flow/place/wou_place.def",
    "build/flow/floorplan/4_scan.odb",
    "build/flow/synth/wou.v"
]

[[fault]]
name = "floorplan_spare_clusters_removed"
build = "make -f tests/faults/faults.mk plant-spares_removed THREADS=4"
command = "make check-floorplan THREADS=4"
says = "FAIL  spare_reach"
needs = [
    "build/flow/scan/wou_scan.odb",
    "build/flow/scan/wou_scan.def",
    "build/flow/scan/wou_scan_chains.txt",
    "build/flow/spares/wou_spares.odb",
    "build/flow/spares/wou_spares.def",
    "build/flow/place/wou_place.odb",
    "build/flow/place/wou_place.def",
    "build/flow/floorplan/4_scan.odb",
    "build/flow/synth/wou.v"
]

[[fault]]
name = "floorplan_revision_pairs_removed"
build = "make -f tests/faults/faults.mk plant-revision_pairs_removed THREADS=4"
command = "make check-floorplan THREADS=4"
says = "FAIL  revision_ties"
needs = [
    "build/flow/scan/wou_scan.odb",
    "build/flow/scan/wou_scan.def",
    "build/flow/scan/wou_scan_chains.txt",
    "build/flow/spares/wou_spares.odb",
    "build/flow/spares/wou_spares.def",
    "build/flow/place/wou_place.odb",
    "build/flow/place/wou_place.def",
    "build/flow/floorplan/4_scan.odb",
    "build/flow/synth/wou.v"
]

[[fault]]
name = "rules_clock_trunk_on_m2"
build = "make -f tests/faults/faults.mk plant-rule_clock_layer THREADS=4"
command = "make check-rules-count THREADS=4"
says = "rule 1: 1"
needs = ["build/flow/final/wou.odb"]

[[fault]]
name = "rules_flop_without_padding"
build = "make -f tests/faults/faults.mk plant-rule_padding THREADS=4"
command = "make check-rules-count THREADS=4"
says = "rule 2: 1"
needs = ["build/flow/final/wou.odb"]

[[fault]]
name = "rules_wire_on_reserved_track"
build = "make -f tests/faults/faults.mk plant-rule_reserved_track THREADS=4"
command = "make check-rules-count THREADS=4"
says = "rule 3: 1"
needs = ["build/flow/final/wou.odb"]

[[fault]]
name = "clock_tree_slow_leaf"
build = "make -f tests/faults/faults.mk plant-clock_leaf_delay THREADS=4"
command = "make check-clock-tree THREADS=4 CLOCK_PARASITICS=handoff"
says = "FAIL func SS clk registers: skew"
needs = ["build/flow/final/wou.odb", "build/flow/final/wou.def"]

[[fault]]
name = "slvt_swapped_en_masse"
build = "make -f tests/faults/faults.mk plant-slvt_swap THREADS=4"
command = "make check-slvt THREADS=4"
says = "FAIL SLVT share"
needs = ["build/flow/final/wou.odb", "build/flow/final/wou.def"]

[[fault]]
name = "density_west_band_crowded"
build = "make -f tests/faults/faults.mk plant-density_shift THREADS=4"
command = "make check-density THREADS=4"
says = "FAIL density over 65.0% in west_band"
needs = ["build/flow/final/wou.odb", "build/flow/final/wou.def"]

[[fault]]
name = "clock_path_slew_unmeasured"
patch = "tests/faults/clock_path_slew.patch"
command = "make check-clock-slew THREADS=4"
says = "FAIL a clock-path slew limit is set"

[[fault]]
name = "reset_x_awvalid_without_reset"
patch = "tests/faults/awvalid_reset.patch"
command = "make reset-x THREADS=4"
says = "X FAIL m0_axi_awvalid unknown"
needs = ["build/flow/synth/wou.v"]

[[fault]]
name = "scan_shift_inputs_swapped"
build = "tclsh tests/faults/scan_swap.tcl build/flow/final/wou.v"
command = "make scan-shift THREADS=4"
says = "chains failed"
needs = ["build/flow/final/wou.v", "build/flow/final/wou_scan.stil"]

[[fault]]
name = "reset_x_final_scan_out_ungated"
build = "tclsh tests/faults/scan_out_ungated.tcl build/flow/final/wou.v"
command = "make reset-x-final THREADS=4"
says = "X FAIL scan_out unknown"
needs = ["build/flow/final/wou.v"]

[[fault]]
name = "abstract_reserved_tracks_blocked"
build = "tclsh tests/faults/lef_blocked.tcl build/handoff/wou.lef"
command = "make check-lef THREADS=4"
says = "FAIL M6: 914 of 914 reserved tracks blocked"
needs = ["build/handoff/wou.lef", "build/flow/final/wou.def"]

# Both products share the layout scripts, so wou's final DEF and netlist
# are held to release 1.4's checksums. SPIN=1 points the check at them,
# since the default spin checks release 1.5.1's patched layout instead.
[[fault]]
name = "release_base_cell_moved"
build = "tclsh tests/faults/def_moved_cell.tcl build/flow/final/wou.def"
command = "make patch-base-check SPIN=1 THREADS=4"
says = "FAIL the base is not the released layout"
needs = ["build/flow/final/wou.def", "build/flow/final/wou.v"]
