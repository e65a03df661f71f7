include = ["signoff/mcr.limits.toml", "signoff/mcr.feeds.toml"]
name = "mcr"
design = "eco/design.json"

# Release 1.3: release 1.2's function with the two port mends, as a new implementation in its outline and with its
# pins. The RTL and benches are the patched copy that make eco-src writes. A trial layout: signoff run signoff/mcr_13.toml -D flow=FOLDER
[vars]
flow = "build/r13/flow"

[files]
synth = "build/r13/synth/mcr.v"
def = "$flow/final.def"
gds = "$flow/mcr.gds"

# Static IR drop at the full sustained load of the workload run. The feed points are the block's M9 pins under
# the tile's bumps (doc/integration.rst, Power grid and IR drop), generated into signoff/mcr.feeds.toml by make feeds.
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Memories, with our own models in place of the kit's
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_13.sdc"]

# Ports that the specification gives no budget. In the functional mode the scan ports keep the link budgets, and in
# the shift mode the tester drives and samples every port at 30% of its 10 ns cycle.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_cdc.request", "u_config.u_cdc.acknowledge"]
reason = "the register access handshake: request from the fabric, acknowledge from the core, each through an mcr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_cdc.held_index", "u_config.u_cdc.held_write", "u_config.u_cdc.held_write_data"]
reason = "held by the fabric from before the request rises until the acknowledge returns; the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_cdc.held_read_data"]
reason = "held by the core from its acknowledge until the request falls; the fabric loads it only on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "asserted from the pin at any time, released through the two stages of mcr_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the synchronizer's asynchronous set passes an assertion on to the synchronous reset of every core register, which holds for at least 16 cycles, so a register that misses the first edge is reset at the next; release only comes from the second stage"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2"]
reason = "the core reset state, seen by the fabric side through an mcr_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_config.u_cdc.u_fabric_reset_sync.stage1"]
reason = "the fabric reset state, seen by the core side through an mcr_sync"

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "NONSEQ and SEQ transfers are served alike, and no register keeps a write data bit above 4"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the 16 chains are stitched after the first global placement, and the RTL ties scan_out low until then"

# Hand-off views, committed for the chip and rebuilt by make views-1.3
[[rebuilt]]
committed = "r13/views/mcr.lef"
built = "$flow/views/mcr.lef"

[[rebuilt]]
committed = "r13/views/mcr_*.lib"
built = "$flow/views/mcr_*.lib"
