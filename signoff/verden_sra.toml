include = "signoff/verden_sra.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/verden_sra.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/verden_sra.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# clock-domain crossings of the register path
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge", "u_cdc.link_up"]
reason = "request and acknowledge of the four-phase handshake and the core-up flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_write", "u_cdc.held_address", "u_cdc.held_wdata", "u_cdc.read_data"]
reason = "held data of the handshake, loaded only when a handshake starts and taken after the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted and released through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in shift mode scan_mode takes rst_core_n past the reset synchronizer, as the DFT plan states"

# scan chains are stitched after placement; in functional mode the scan controls are held low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps registers to scan flops and stitches the 16 chains after placement"

# power from the sustained workload; IR sources at bump sites about 50 um apart on each rail's M9 straps,
# written by scripts/bump_sites.tcl from the placed database
[power]
mode = "func"
sources.VDD = [["M9", 15.88, 33.00], ["M9", 15.88, 83.00], ["M9", 15.88, 133.00], ["M9", 59.08, 33.00], ["M9", 59.08, 83.00], ["M9", 59.08, 133.00], ["M9", 102.28, 33.00], ["M9", 102.28, 83.00], ["M9", 102.28, 133.00], ["M9", 145.48, 33.00], ["M9", 145.48, 83.00], ["M9", 145.48, 133.00], ["M9", 188.68, 33.00], ["M9", 188.68, 83.00], ["M9", 188.68, 133.00], ["M9", 231.88, 33.00], ["M9", 231.88, 83.00], ["M9", 231.88, 133.00]]
sources.VSS = [["M9", 5.08, 33.00], ["M9", 5.08, 83.00], ["M9", 5.08, 133.00], ["M9", 48.28, 33.00], ["M9", 48.28, 83.00], ["M9", 48.28, 133.00], ["M9", 91.48, 33.00], ["M9", 91.48, 83.00], ["M9", 91.48, 133.00], ["M9", 134.68, 33.00], ["M9", 134.68, 83.00], ["M9", 134.68, 133.00], ["M9", 177.88, 33.00], ["M9", 177.88, 83.00], ["M9", 177.88, 133.00], ["M9", 221.08, 33.00], ["M9", 221.08, 83.00], ["M9", 221.08, 133.00]]
