# POWER ACTIVITY
# The kit models its cells in RVT only, so each model file is copied once for LVT and once for SLVT.
POWER_DIR := $(CHECK_DIR)/power
POWER_CELL_DIR := $(CHECK_DIR)/power_cells
POWER_NETLIST ?= $(FLOW_BUILD)/6_final.v
POWER_WINDOW ?= 2000
POWER_SETTLE ?= 300
KIT_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_FILES := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101,\
                    asap7sc7p5t_$(group).v)
POWER_CELL_MODELS := $(foreach file,$(KIT_CELL_FILES) empty.v,$(KIT_CELL_DIR)/$(file) \
                       $(POWER_CELL_DIR)/lvt_$(file) $(POWER_CELL_DIR)/slvt_$(file))

$(POWER_CELL_DIR)/lvt_%.v: $(KIT_CELL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(POWER_CELL_DIR)/slvt_%.v: $(KIT_CELL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# The core clock runs at the period that constraints/grade.sdc gives for CMB_GRADE.
POWER_PERIOD_NS = $(shell echo 'source constraints/grade.sdc; puts [expr {$$core_period / 1000.0}]' | CMB_GRADE=$(CMB_GRADE) tclsh 2>/dev/null)

# Each run: $(call power_sim,load|idle)
power_sim = $(SIM) sim $(POWER_NETLIST) $(SRAM_MODEL) $(addprefix -v ,$(POWER_CELL_MODELS)) \
            tests/power/power_$(1)_tb.sv -I . --timescale 1ns/1ps -nospecify --threads 2 --build-threads 2 --top prairie_cmb_power_$(1)_tb \
            +test=workload +period_ns=$(POWER_PERIOD_NS) +window=$(POWER_WINDOW) +settle=$(POWER_SETTLE) +dump=$(POWER_DIR)/$(1).vcd

power-activity: $(SRAM_MODEL) $(filter $(POWER_CELL_DIR)/%,$(POWER_CELL_MODELS))
	@test -n "$(POWER_PERIOD_NS)" || { echo "constraints/grade.sdc gives no core period for CMB_GRADE '$(CMB_GRADE)'"; exit 1; }
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/load.vcd $(POWER_DIR)/idle.vcd $(POWER_DIR)/load.log $(POWER_DIR)/idle.log
	$(call power_sim,load) > $(POWER_DIR)/load.log 2>&1 & \
	$(call power_sim,idle) > $(POWER_DIR)/idle.log 2>&1 ; \
	wait

.PHONY: power-activity
