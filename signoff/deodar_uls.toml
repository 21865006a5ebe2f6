# Deodar-ULS sign-off configuration

include = "signoff/deodar_uls.limits.toml"
design = "design.json"
patience = 4

# One clock root and two dividers on it, so their crossings are synchronous
related_clocks = [["clk_in", "clk_half", "clk_qtr"]]

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Resets are asserted asynchronously and released through reset_synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_in_n", "rst_half_n", "rst_qtr_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset input is asserted asynchronously and released through its own reset_synchronizer"

# The ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.reg_request", "u_register_file.reg_acknowledge"]
reason = "four-phase request and acknowledge between ring_clk and clk_in, each through a bit_synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.*", "u_register_file.*"]
reason = "address, write data and read data are held while the request or acknowledge that qualifies them is high"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"
