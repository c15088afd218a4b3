# POWER ACTIVITY
# The kit models its cells in RVT only, so each model file is copied once for LVT and once for SLVT.
POWER_DIR := $(CHECK_DIR)/power
POWER_NETLIST ?= $(FLOW_BUILD)/6_final.v
POWER_WINDOW ?= 2000
POWER_SETTLE ?= 300
KIT_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_FILES := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101,\
                    asap7sc7p5t_$(group).v)
POWER_CELL_MODELS := $(foreach file,$(KIT_CELL_FILES) empty.v,$(KIT_CELL_DIR)/$(file) \
                       $(POWER_DIR)/cells/lvt_$(file) $(POWER_DIR)/cells/slvt_$(file))

$(POWER_DIR)/cells/lvt_%.v: $(KIT_CELL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(POWER_DIR)/cells/slvt_%.v: $(KIT_CELL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Each run: $(call power_sim,load|idle)
power_sim = $(SIM) sim $(POWER_NETLIST) $(SRAM_MODEL) $(addprefix -v ,$(POWER_CELL_MODELS)) \
            tests/power/power_$(1)_tb.sv -I . --timescale 1ns/1ps -nospecify --threads 2 --top prairie_cmb_power_$(1)_tb \
            +test=workload +window=$(POWER_WINDOW) +settle=$(POWER_SETTLE) +dump=$(POWER_DIR)/$(1).vcd

power-activity: $(SRAM_MODEL) $(filter $(POWER_DIR)/%,$(POWER_CELL_MODELS))
	rm -f $(POWER_DIR)/load.vcd $(POWER_DIR)/idle.vcd $(POWER_DIR)/load.log $(POWER_DIR)/idle.log
	$(call power_sim,load) > $(POWER_DIR)/load.log 2>&1 & \
	$(call power_sim,idle) > $(POWER_DIR)/idle.log 2>&1 ; \
	wait

.PHONY: power-activity
