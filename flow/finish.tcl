# Deodar-ULS fill and final views

source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_ROUTED)

# Fill the rows. Decap cells stay out, since cells added after routing can
# break spacing to the wires that pass over them. The placer fills each gap
# with fillers of its neighbours' implant, so the SLVT clock cells need the
# SLVT fillers beside the LVT ones (without them it stops with DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the database, the DEF for streaming and the netlist
write_db $results/final.odb
write_def $::env(FLOW_FINAL_DEF)
write_verilog -remove_cells {TAPCELL* FILLER*} $results/final.v
puts "flow: wrote $results/final.odb, $results/final.v and $::env(FLOW_FINAL_DEF)"
