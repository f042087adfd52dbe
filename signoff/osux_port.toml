include = "signoff/osux_port.limits.toml"
design = "designs/osux_port.json"

[files]
synth = "build/synth/osux_port/osux_port.v"
def = "build/pnr/osux_port/final.def"
gds = "build/pnr/osux_port/final.gds"

[[mode]]
name = "otu4"
sdc = ["constraints/osux_port_otu4.sdc"]

[[mode]]
name = "otu2"
sdc = ["constraints/osux_port_otu2.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/osux_port_scan.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# fabric budgets of the specification, section Interfaces between the levels
[[timing.port]]
name = ["ig_*", "eg_*", "cfg_*", "st_*", "ev_*"]
modes = ["otu4", "otu2"]
input_pct = [0, 60]
output_pct = [0, 60]

# in shift every port is timed against scan_clk with the scan budget
[[timing.port]]
name = ["rx_*", "tx_*", "ig_*", "eg_*", "cfg_*", "st_*", "ev_*", "scan_*"]
modes = ["scan"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# crossings, as the specification's sections Crossing buffers and Events and status describe
[[crossing]]
scheme = "synchroniser"
from = ["enable_q", "u_crc_error_sync.src_code_q", "u_eg_fifo.rd_code_q", "u_eg_fifo.wr_code_q", "u_full_drop_sync.src_code_q", "u_ig_fifo.rd_code_q", "u_ig_fifo.wr_code_q", "u_underrun_sync.toggle_q"]
reason = "Gray-coded buffer pointers and event counts, the event toggle and the port enable, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "outside pin; asserts asynchronously and is released through a synchronizer in each clock it reaches"

[[crossing]]
scheme = "reset"
from = ["line_rst_n"]
reason = "outside pin; asserts asynchronously and is released through a synchronizer in each clock it reaches"

[[crossing]]
scheme = "qualified"
from = ["u_ig_fifo.g_word[*].word_q", "u_eg_fifo.g_word[*].word_q"]
to = ["u_ig_fifo.rd_data_q", "u_eg_fifo.rd_data_q"]
reason = "crossing-buffer words, read only after the synchronized write pointer shows them written"
