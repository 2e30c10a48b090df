# Gate-level simulation

# Run netlists from X with the kit's cell and SRAM models, timing left out
SIM_KIT_MODELS ?= $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
	sg13g2_stdcell/verilog/sg13g2_udp.v \
	sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
SIM_GATE_OPTIONS ?= -nospecify +define+FUNCTIONAL
SIM_MODEL_COMMAND = $(SIM) $(SIM_OPTIONS) $(SIM_GATE_OPTIONS) $(SIM_KIT_MODELS)
SIM_TOP_OPTION ?= --top
SIM_FILE_OPTION ?= -f
SIM_INCLUDE_OPTION ?= -I

# Dump every net of a run to a VCD file named after the option
SIM_VCD_OPTION ?= -vcd
