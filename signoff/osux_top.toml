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

[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
