include = "signoff/wou.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/wou.v"
def = "build/flow/final/wou.def"
gds = "build/flow/final/wou.gds"

[[mode]]
name = "func"
sdc = ["constraints/wou_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wou_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.v"]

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
