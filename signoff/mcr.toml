include = "signoff/mcr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mcr.v"
def = "build/flow/final.def"
gds = "build/flow/mcr.gds"

# Static IR drop at the full sustained load of the workload run. Each supply enters through bumps on a 43.2 um
# grid of its own, VSS offset from VDD by half a pitch each way. A bump's 16 um pad lands on the one M9 strap of
# its net below it, so each bump is eight points along 14 um of that strap, one pad a line.
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
sources.VDD = [
  ["M9", 5.16, 11.00], ["M9", 5.16, 13.00], ["M9", 5.16, 15.00], ["M9", 5.16, 17.00], ["M9", 5.16, 19.00], ["M9", 5.16, 21.00], ["M9", 5.16, 23.00], ["M9", 5.16, 25.00],
  ["M9", 5.16, 54.20], ["M9", 5.16, 56.20], ["M9", 5.16, 58.20], ["M9", 5.16, 60.20], ["M9", 5.16, 62.20], ["M9", 5.16, 64.20], ["M9", 5.16, 66.20], ["M9", 5.16, 68.20],
  ["M9", 5.16, 97.40], ["M9", 5.16, 99.40], ["M9", 5.16, 101.40], ["M9", 5.16, 103.40], ["M9", 5.16, 105.40], ["M9", 5.16, 107.40], ["M9", 5.16, 109.40], ["M9", 5.16, 111.40],
  ["M9", 5.16, 140.60], ["M9", 5.16, 142.60], ["M9", 5.16, 144.60], ["M9", 5.16, 146.60], ["M9", 5.16, 148.60], ["M9", 5.16, 150.60], ["M9", 5.16, 152.60], ["M9", 5.16, 154.60],
  ["M9", 48.36, 11.00], ["M9", 48.36, 13.00], ["M9", 48.36, 15.00], ["M9", 48.36, 17.00], ["M9", 48.36, 19.00], ["M9", 48.36, 21.00], ["M9", 48.36, 23.00], ["M9", 48.36, 25.00],
  ["M9", 48.36, 54.20], ["M9", 48.36, 56.20], ["M9", 48.36, 58.20], ["M9", 48.36, 60.20], ["M9", 48.36, 62.20], ["M9", 48.36, 64.20], ["M9", 48.36, 66.20], ["M9", 48.36, 68.20],
  ["M9", 48.36, 97.40], ["M9", 48.36, 99.40], ["M9", 48.36, 101.40], ["M9", 48.36, 103.40], ["M9", 48.36, 105.40], ["M9", 48.36, 107.40], ["M9", 48.36, 109.40], ["M9", 48.36, 111.40],
  ["M9", 48.36, 140.60], ["M9", 48.36, 142.60], ["M9", 48.36, 144.60], ["M9", 48.36, 146.60], ["M9", 48.36, 148.60], ["M9", 48.36, 150.60], ["M9", 48.36, 152.60], ["M9", 48.36, 154.60],
  ["M9", 91.56, 11.00], ["M9", 91.56, 13.00], ["M9", 91.56, 15.00], ["M9", 91.56, 17.00], ["M9", 91.56, 19.00], ["M9", 91.56, 21.00], ["M9", 91.56, 23.00], ["M9", 91.56, 25.00],
  ["M9", 91.56, 54.20], ["M9", 91.56, 56.20], ["M9", 91.56, 58.20], ["M9", 91.56, 60.20], ["M9", 91.56, 62.20], ["M9", 91.56, 64.20], ["M9", 91.56, 66.20], ["M9", 91.56, 68.20],
  ["M9", 91.56, 97.40], ["M9", 91.56, 99.40], ["M9", 91.56, 101.40], ["M9", 91.56, 103.40], ["M9", 91.56, 105.40], ["M9", 91.56, 107.40], ["M9", 91.56, 109.40], ["M9", 91.56, 111.40],
  ["M9", 91.56, 140.60], ["M9", 91.56, 142.60], ["M9", 91.56, 144.60], ["M9", 91.56, 146.60], ["M9", 91.56, 148.60], ["M9", 91.56, 150.60], ["M9", 91.56, 152.60], ["M9", 91.56, 154.60],
  ["M9", 134.76, 11.00], ["M9", 134.76, 13.00], ["M9", 134.76, 15.00], ["M9", 134.76, 17.00], ["M9", 134.76, 19.00], ["M9", 134.76, 21.00], ["M9", 134.76, 23.00], ["M9", 134.76, 25.00],
  ["M9", 134.76, 54.20], ["M9", 134.76, 56.20], ["M9", 134.76, 58.20], ["M9", 134.76, 60.20], ["M9", 134.76, 62.20], ["M9", 134.76, 64.20], ["M9", 134.76, 66.20], ["M9", 134.76, 68.20],
  ["M9", 134.76, 97.40], ["M9", 134.76, 99.40], ["M9", 134.76, 101.40], ["M9", 134.76, 103.40], ["M9", 134.76, 105.40], ["M9", 134.76, 107.40], ["M9", 134.76, 109.40], ["M9", 134.76, 111.40],
  ["M9", 134.76, 140.60], ["M9", 134.76, 142.60], ["M9", 134.76, 144.60], ["M9", 134.76, 146.60], ["M9", 134.76, 148.60], ["M9", 134.76, 150.60], ["M9", 134.76, 152.60], ["M9", 134.76, 154.60],
  ["M9", 177.96, 11.00], ["M9", 177.96, 13.00], ["M9", 177.96, 15.00], ["M9", 177.96, 17.00], ["M9", 177.96, 19.00], ["M9", 177.96, 21.00], ["M9", 177.96, 23.00], ["M9", 177.96, 25.00],
  ["M9", 177.96, 54.20], ["M9", 177.96, 56.20], ["M9", 177.96, 58.20], ["M9", 177.96, 60.20], ["M9", 177.96, 62.20], ["M9", 177.96, 64.20], ["M9", 177.96, 66.20], ["M9", 177.96, 68.20],
  ["M9", 177.96, 97.40], ["M9", 177.96, 99.40], ["M9", 177.96, 101.40], ["M9", 177.96, 103.40], ["M9", 177.96, 105.40], ["M9", 177.96, 107.40], ["M9", 177.96, 109.40], ["M9", 177.96, 111.40],
  ["M9", 177.96, 140.60], ["M9", 177.96, 142.60], ["M9", 177.96, 144.60], ["M9", 177.96, 146.60], ["M9", 177.96, 148.60], ["M9", 177.96, 150.60], ["M9", 177.96, 152.60], ["M9", 177.96, 154.60],
  ["M9", 221.16, 11.00], ["M9", 221.16, 13.00], ["M9", 221.16, 15.00], ["M9", 221.16, 17.00], ["M9", 221.16, 19.00], ["M9", 221.16, 21.00], ["M9", 221.16, 23.00], ["M9", 221.16, 25.00],
  ["M9", 221.16, 54.20], ["M9", 221.16, 56.20], ["M9", 221.16, 58.20], ["M9", 221.16, 60.20], ["M9", 221.16, 62.20], ["M9", 221.16, 64.20], ["M9", 221.16, 66.20], ["M9", 221.16, 68.20],
  ["M9", 221.16, 97.40], ["M9", 221.16, 99.40], ["M9", 221.16, 101.40], ["M9", 221.16, 103.40], ["M9", 221.16, 105.40], ["M9", 221.16, 107.40], ["M9", 221.16, 109.40], ["M9", 221.16, 111.40],
  ["M9", 221.16, 140.60], ["M9", 221.16, 142.60], ["M9", 221.16, 144.60], ["M9", 221.16, 146.60], ["M9", 221.16, 148.60], ["M9", 221.16, 150.60], ["M9", 221.16, 152.60], ["M9", 221.16, 154.60],
  ["M9", 264.36, 11.00], ["M9", 264.36, 13.00], ["M9", 264.36, 15.00], ["M9", 264.36, 17.00], ["M9", 264.36, 19.00], ["M9", 264.36, 21.00], ["M9", 264.36, 23.00], ["M9", 264.36, 25.00],
  ["M9", 264.36, 54.20], ["M9", 264.36, 56.20], ["M9", 264.36, 58.20], ["M9", 264.36, 60.20], ["M9", 264.36, 62.20], ["M9", 264.36, 64.20], ["M9", 264.36, 66.20], ["M9", 264.36, 68.20],
  ["M9", 264.36, 97.40], ["M9", 264.36, 99.40], ["M9", 264.36, 101.40], ["M9", 264.36, 103.40], ["M9", 264.36, 105.40], ["M9", 264.36, 107.40], ["M9", 264.36, 109.40], ["M9", 264.36, 111.40],
  ["M9", 264.36, 140.60], ["M9", 264.36, 142.60], ["M9", 264.36, 144.60], ["M9", 264.36, 146.60], ["M9", 264.36, 148.60], ["M9", 264.36, 150.60], ["M9", 264.36, 152.60], ["M9", 264.36, 154.60],
]
sources.VSS = [
  ["M9", 29.36, 32.60], ["M9", 29.36, 34.60], ["M9", 29.36, 36.60], ["M9", 29.36, 38.60], ["M9", 29.36, 40.60], ["M9", 29.36, 42.60], ["M9", 29.36, 44.60], ["M9", 29.36, 46.60],
  ["M9", 29.36, 75.80], ["M9", 29.36, 77.80], ["M9", 29.36, 79.80], ["M9", 29.36, 81.80], ["M9", 29.36, 83.80], ["M9", 29.36, 85.80], ["M9", 29.36, 87.80], ["M9", 29.36, 89.80],
  ["M9", 29.36, 119.00], ["M9", 29.36, 121.00], ["M9", 29.36, 123.00], ["M9", 29.36, 125.00], ["M9", 29.36, 127.00], ["M9", 29.36, 129.00], ["M9", 29.36, 131.00], ["M9", 29.36, 133.00],
  ["M9", 29.36, 162.20], ["M9", 29.36, 164.20], ["M9", 29.36, 166.20], ["M9", 29.36, 168.20], ["M9", 29.36, 170.20], ["M9", 29.36, 172.20], ["M9", 29.36, 174.20], ["M9", 29.36, 176.20],
  ["M9", 72.56, 32.60], ["M9", 72.56, 34.60], ["M9", 72.56, 36.60], ["M9", 72.56, 38.60], ["M9", 72.56, 40.60], ["M9", 72.56, 42.60], ["M9", 72.56, 44.60], ["M9", 72.56, 46.60],
  ["M9", 72.56, 75.80], ["M9", 72.56, 77.80], ["M9", 72.56, 79.80], ["M9", 72.56, 81.80], ["M9", 72.56, 83.80], ["M9", 72.56, 85.80], ["M9", 72.56, 87.80], ["M9", 72.56, 89.80],
  ["M9", 72.56, 119.00], ["M9", 72.56, 121.00], ["M9", 72.56, 123.00], ["M9", 72.56, 125.00], ["M9", 72.56, 127.00], ["M9", 72.56, 129.00], ["M9", 72.56, 131.00], ["M9", 72.56, 133.00],
  ["M9", 72.56, 162.20], ["M9", 72.56, 164.20], ["M9", 72.56, 166.20], ["M9", 72.56, 168.20], ["M9", 72.56, 170.20], ["M9", 72.56, 172.20], ["M9", 72.56, 174.20], ["M9", 72.56, 176.20],
  ["M9", 115.76, 32.60], ["M9", 115.76, 34.60], ["M9", 115.76, 36.60], ["M9", 115.76, 38.60], ["M9", 115.76, 40.60], ["M9", 115.76, 42.60], ["M9", 115.76, 44.60], ["M9", 115.76, 46.60],
  ["M9", 115.76, 75.80], ["M9", 115.76, 77.80], ["M9", 115.76, 79.80], ["M9", 115.76, 81.80], ["M9", 115.76, 83.80], ["M9", 115.76, 85.80], ["M9", 115.76, 87.80], ["M9", 115.76, 89.80],
  ["M9", 115.76, 119.00], ["M9", 115.76, 121.00], ["M9", 115.76, 123.00], ["M9", 115.76, 125.00], ["M9", 115.76, 127.00], ["M9", 115.76, 129.00], ["M9", 115.76, 131.00], ["M9", 115.76, 133.00],
  ["M9", 115.76, 162.20], ["M9", 115.76, 164.20], ["M9", 115.76, 166.20], ["M9", 115.76, 168.20], ["M9", 115.76, 170.20], ["M9", 115.76, 172.20], ["M9", 115.76, 174.20], ["M9", 115.76, 176.20],
  ["M9", 158.96, 32.60], ["M9", 158.96, 34.60], ["M9", 158.96, 36.60], ["M9", 158.96, 38.60], ["M9", 158.96, 40.60], ["M9", 158.96, 42.60], ["M9", 158.96, 44.60], ["M9", 158.96, 46.60],
  ["M9", 158.96, 75.80], ["M9", 158.96, 77.80], ["M9", 158.96, 79.80], ["M9", 158.96, 81.80], ["M9", 158.96, 83.80], ["M9", 158.96, 85.80], ["M9", 158.96, 87.80], ["M9", 158.96, 89.80],
  ["M9", 158.96, 119.00], ["M9", 158.96, 121.00], ["M9", 158.96, 123.00], ["M9", 158.96, 125.00], ["M9", 158.96, 127.00], ["M9", 158.96, 129.00], ["M9", 158.96, 131.00], ["M9", 158.96, 133.00],
  ["M9", 158.96, 162.20], ["M9", 158.96, 164.20], ["M9", 158.96, 166.20], ["M9", 158.96, 168.20], ["M9", 158.96, 170.20], ["M9", 158.96, 172.20], ["M9", 158.96, 174.20], ["M9", 158.96, 176.20],
  ["M9", 202.16, 32.60], ["M9", 202.16, 34.60], ["M9", 202.16, 36.60], ["M9", 202.16, 38.60], ["M9", 202.16, 40.60], ["M9", 202.16, 42.60], ["M9", 202.16, 44.60], ["M9", 202.16, 46.60],
  ["M9", 202.16, 75.80], ["M9", 202.16, 77.80], ["M9", 202.16, 79.80], ["M9", 202.16, 81.80], ["M9", 202.16, 83.80], ["M9", 202.16, 85.80], ["M9", 202.16, 87.80], ["M9", 202.16, 89.80],
  ["M9", 202.16, 119.00], ["M9", 202.16, 121.00], ["M9", 202.16, 123.00], ["M9", 202.16, 125.00], ["M9", 202.16, 127.00], ["M9", 202.16, 129.00], ["M9", 202.16, 131.00], ["M9", 202.16, 133.00],
  ["M9", 202.16, 162.20], ["M9", 202.16, 164.20], ["M9", 202.16, 166.20], ["M9", 202.16, 168.20], ["M9", 202.16, 170.20], ["M9", 202.16, 172.20], ["M9", 202.16, 174.20], ["M9", 202.16, 176.20],
  ["M9", 245.36, 32.60], ["M9", 245.36, 34.60], ["M9", 245.36, 36.60], ["M9", 245.36, 38.60], ["M9", 245.36, 40.60], ["M9", 245.36, 42.60], ["M9", 245.36, 44.60], ["M9", 245.36, 46.60],
  ["M9", 245.36, 75.80], ["M9", 245.36, 77.80], ["M9", 245.36, 79.80], ["M9", 245.36, 81.80], ["M9", 245.36, 83.80], ["M9", 245.36, 85.80], ["M9", 245.36, 87.80], ["M9", 245.36, 89.80],
  ["M9", 245.36, 119.00], ["M9", 245.36, 121.00], ["M9", 245.36, 123.00], ["M9", 245.36, 125.00], ["M9", 245.36, 127.00], ["M9", 245.36, 129.00], ["M9", 245.36, 131.00], ["M9", 245.36, 133.00],
  ["M9", 245.36, 162.20], ["M9", 245.36, 164.20], ["M9", 245.36, 166.20], ["M9", 245.36, 168.20], ["M9", 245.36, 170.20], ["M9", 245.36, 172.20], ["M9", 245.36, 174.20], ["M9", 245.36, 176.20],
]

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
sdc = ["constraints/shift.sdc"]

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
