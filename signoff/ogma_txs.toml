include = "signoff/ogma_txs.limits.toml"
design = "design.json"
# Timing of the routed block at the slow corner takes over an hour on this machine.
patience = 3

[files]
synth = "build/synth/ogma_txs.v"
def = "build/layout/base/7_final.def"
gds = "build/layout/base/7_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["macros/fakeram_32x46.sv"]

# DIRECTED CASES
# One run for each directed case
[[extra_bench]]
top = "cases_tb"
files = ["tb/ogma_tb_pkg.sv", "tb/port_model.sv", "tb/queue_manager.sv", "tb/fetch_engine.sv", "tb/register_master.sv",
         "tb/cases_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+case=1", "+case=2", "+case=3", "+case=4", "+case=5", "+case=6", "+case=7", "+case=8", "+case=9",
            "+case=10", "+case=11", "+case=12", "+case=13", "+case=14", "+case=15", "+case=16"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ogma_txs.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ogma_txs.sdc"]
vars = { TIMING_MODE = "shift" }

# PORTS IN SHIFT
# The neighbours keep their budgets while the core clock runs at 100 MHz, and the tester has 30% of the period.
[[timing.port]]
name = ["act_valid", "act_ready", "act_data"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["crd_valid", "gnt_valid", "gnt_ready", "gnt_queue"]
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["len_valid", "len_queue", "len_bytes"]
modes = ["shift"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# SCAN INPUTS IN FUNC
# In func the scan inputs reach only scan muxes held by case analysis, but they keep the shift mode's tester
# budget: 30% of the core period on chains 0 to 6, 3 ns on the register clock's chain 7.
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.35]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronized by two plain flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xreq*", "u_reg_file.xack*"]
reason = "four-phase request and acknowledge, each through a sync_bits of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xwe*", "u_reg_port.word_address*", "u_reg_port.word_data*", "u_reg_file.xrdata*"]
reason = "held by the handshake while the request or acknowledge is high, and taken once it is seen synchronized"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide and word-aligned, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field lies above bit 27, so those write-data bits are not kept"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched by placement, after synthesis"
