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
from = ["u_cdc.request_reg", "u_cdc.acknowledge_reg", "u_cdc.link_up_reg"]
reason = "request and acknowledge of the four-phase handshake and the core-up flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_write_reg", "u_cdc.held_address[*]_reg", "u_cdc.held_wdata[*]_reg", "u_cdc.read_data[*]_reg"]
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

# inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["evt_data[15]", "evt_data[18]", "evt_data[19]", "evt_data[20]", "evt_data[21]", "evt_data[22]", "evt_data[23]",
         "evt_data[24]", "evt_data[25]", "evt_data[26]", "evt_data[27]", "evt_data[28]", "evt_data[29]", "evt_data[30]",
         "evt_data[31]"]
reason = "reserved bits of the event word, which the interface specification says are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[1] alone tells an active transfer (NONSEQ or SEQ) from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
         "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
         "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register is wider than the 14-bit tap, so only HWDATA[13:0] cross to the core"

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
