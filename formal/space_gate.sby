[options]
mode bmc
depth 80
multiclock on

[engines]
abc bmc3

[script]
read_slang -G NUM_QUEUES=8 --top local_ingress deodar_pkg.sv local_beat_buffer.sv local_ingress.sv
expose local_ingress/request_valid local_ingress/space_sample
read_verilog -formal space_gate_miter.sv
prep -top space_gate_miter
memory_map
opt_clean
zinit -all

[files]
deodar_pkg.sv
local_beat_buffer.sv
local_ingress.sv
mutant.vh
space_gate_miter.sv
