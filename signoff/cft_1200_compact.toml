include = "signoff/cft_1200_compact.limits.toml"
design = "compact/design.json"
patience = 3

[files]
synth = "build/cft_1200_compact/synth/cft.v"
def = "build/cft_1200_compact/final/cft.def"
gds = "build/cft_1200_compact/final/cft.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/cft_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cft_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["hdr_data[448]", "hdr_data[449]", "hdr_data[450]", "hdr_data[451]", "hdr_data[452]", "hdr_data[453]", "hdr_data[454]", "hdr_data[455]", "hdr_data[480]", "hdr_data[481]", "hdr_data[482]", "hdr_data[483]", "hdr_data[484]", "hdr_data[485]", "hdr_data[486]", "hdr_data[487]"]
reason = "slice bytes 3 and 7 (a VLAN tag's low TCI byte, the IPv4 DSCP byte or the IPv6 traffic class) are used by no parsing rule"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave decides on htrans[1] alone, serving SEQ as NONSEQ and BUSY as IDLE, as a slave without burst state may"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the chain crosses from hclk flops to clk flops"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, synchronized by u_rst_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode routes the pin straight to the flops so that the tester controls the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_q"]
reason = "four-phase request from the fabric half, through u_bridge.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack_q", "u_ctrl.core_ready"]
reason = "four-phase acknowledge and core status from the core half, through u_bridge.u_ack_sync and u_bridge.u_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write_q", "u_bridge.held_word_q", "u_bridge.held_wdata_q"]
reason = "write flag, address and write data held while the request is up, taken under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_data_q"]
reason = "read data held while the acknowledge is up, taken under the synchronized acknowledge"

# THE CHIP'S BUS ORDER IN A NEW SLOT
# Outline and pin shapes change on purpose. Every port and the order of the
# pins along each edge stay those of Release 2.1.

[frozen]
start = "build/cft_1200_spare/final/cft.def"
keep = ["ports", "pin_order"]
