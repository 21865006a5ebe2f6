# Deodar-ULS ORFS settings

export DESIGN_NAME = deodar_uls
export DESIGN_NICKNAME = deodar_uls
export PLATFORM = asap7

# Sources, read with slang
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = NUM_QUEUES $(NUM_QUEUES)
export SDC_FILE = constraints/func.sdc

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis maps at the slow corner. All three flavors are read, so that the
# port driver (BUFx2_ASAP7_75t_R) is known, but the flow's dont-use list keeps
# mapping on LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Map for delay at 1 GHz: no adder cells and no ABC pass inside synth
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_SCRIPT = flow/synth.tcl

# Routing: signals on M2 to M7, supplies on the mesh above
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
