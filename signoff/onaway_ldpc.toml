include = ["signoff/onaway_ldpc.limits.toml", "flow/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/onaway_ldpc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/onaway_ldpc/base/6_final.odb"
gds = "build/flow/results/asap7/onaway_ldpc/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/onaway_ldpc.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/onaway_ldpc.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/onaway_ldpc.sdc"]
vars = { SIGNOFF_MODE = "capture" }

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; scan_out is tied low in the RTL"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["desc_tdata[49]", "desc_tdata[50]", "desc_tdata[51]", "desc_tdata[52]", "desc_tdata[53]", "desc_tdata[54]", "desc_tdata[55]"]
reason = "reserved descriptor bits [55:49] of the interface note, ignored by the core"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the block has no reset bypass or clock mux for a test mode to select; scan_en alone switches the chains and opens the clock gates"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.meta_reg"]
modes = ["func"]
reason = "core reset pin, asserted and released asynchronously, lands on a two-register synchronizer whose output register drives the core's reset tree"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.meta_reg"]
modes = ["func"]
reason = "APB reset pin, likewise synchronized in the pclk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.apb_quiet_reg", "u_apb_regs.ctrl_run_reg", "u_apb_regs.ctrl_table_ok_reg", "u_apb_regs.ready_mark_reg", "u_apb_regs.u_handshake.req_toggle_reg"]
reason = "APB-side levels (RUN, TABLE_OK, table-ready mark, APB quiet window) and the request toggle, each a register on its own two-stage synchronizer in the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.quiet_reg", "u_apb_regs.busy_held_reg", "u_apb_regs.u_handshake.ack_toggle_reg"]
reason = "core-side levels (core resetting, busy) and the acknowledge toggle, each a register on its own two-stage synchronizer in the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.kind[*]_reg", "u_apb_regs.table_addr[*]_reg", "u_apb_regs.table_data[*]_reg"]
reason = "access kind, table address and table words stay fixed on the APB side from the request toggle until the acknowledge returns; the core takes them only while its synchronized request toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.tbl_wdata[*]_reg", "u_apb_regs.xfer_err_reg"]
reason = "read-back words and the transfer error stay fixed in the core domain after the acknowledge toggle; the APB side takes them only once its synchronized acknowledge equals its request"
