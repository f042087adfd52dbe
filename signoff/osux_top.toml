include = "signoff/osux_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/osux_top/osux_top.v"
def = "build/pnr/osux_top/final.def"
gds = "build/pnr/osux_top/final.gds"

[[mode]]
name = "otu4"
sdc = ["constraints/osux_top_otu4.sdc"]

[[mode]]
name = "otu2"
sdc = ["constraints/osux_top_otu2.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/osux_top_scan.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "osux_port"
lef = "build/pnr/osux_port/views/osux_port.lef"
gds = "build/pnr/osux_port/final.gds"
lib = { slow = "build/pnr/osux_port/views/osux_port_ss.lib", typical = "build/pnr/osux_port/views/osux_port_tt.lib", fast = "build/pnr/osux_port/views/osux_port_ff.lib" }
report = "build/signoff/osux_port/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# in shift every functional port is timed against scan_clk with the scan budget
[[timing.port]]
name = ["apb_*", "rx*", "tx*"]
modes = ["scan"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# crossings, as the specification's sections Clocks, Resets and Register access describe
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_bridge.ack", "u_apb_regs.u_bridge.req", "u_clkmux*.u_otu*_sync.q"]
reason = "the register bridge's four-phase request and acknowledge, and each clock multiplexer's gate enable on its way to the other rate's side and to the core's status, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clkmux*.u_otu*_rst_sync.stage*_q", "u_core_rst_sync.stage1_q", "u_core_rst_sync.stage2_q", "u_apb_core_rst_sync.stage1_q", "u_apb_core_rst_sync.stage2_q"]
reason = "outside pin; asserts asynchronously and is released through a synchronizer in each clock it reaches"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_rst_sync.stage1_q", "u_apb_rst_sync.stage2_q"]
reason = "outside pin; asserts asynchronously and is released through the APB clock's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_bridge.p_write", "u_apb_regs.u_bridge.p_wdata", "u_apb_regs.u_bridge.p_strb", "u_apb_regs.u_bridge.p_addr", "u_apb_regs.u_bridge.resp_err", "u_apb_regs.u_bridge.resp_rdata"]
to = ["u_apb_regs.u_bridge.acc_write", "u_apb_regs.u_bridge.acc_wdata", "u_apb_regs.u_bridge.acc_strb", "u_apb_regs.u_bridge.acc_addr", "u_apb_regs.u_bridge.pslverr", "u_apb_regs.u_bridge.prdata"]
reason = "register access payload and response, held from the request or acknowledge until the synchronized handshake shows the other side has taken them"

[[crossing]]
scheme = "other"
from = ["u_apb_regs.u_core_regs.rate_sel", "u_clkmux*.otu*_stopped"]
to = ["u_clkmux*.u_otu*_sync.stage*", "u_clkmux*.u_otu*_sync.stage*_q"]
reason = "each side's enable request is the AND of the rate select and the other side's stop status; the select is held 96 core cycles after a change and the status changes only once the other gate has closed, so the request changes once a switch and the two-flop synchronizer takes it; the bench's rate_switch run and the multiplexer's phase assertion test it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "line_rst_n_*"]
to = ["u_port*.core_rst_n", "u_port*.line_rst_n"]
reason = "outside reset pins passed straight to the partitions, whose own reset synchronizers release them in each partition clock (the partition's own sign-off checks those)"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan shift data into the partitions' chains; in scan mode scan_clk clocks every flop on both levels and the SDC times the pins against it, and in the functional modes scan_en is low, so the scan inputs of the flops are not selected"

# inputs that the interface description names as ignored
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_penable"]
reason = "registers are word-wide, so the byte address bits [1:0] are ignored; protection types are accepted and ignored; the bridge starts each access from psel in the setup phase and ends it with pready, so penable, which only follows psel in every APB transfer, is not needed"

[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
