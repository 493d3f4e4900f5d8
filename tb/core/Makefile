# ----------------------------------------------------------------------------
# Makefile : core testbench runs and synthesis check
# ----------------------------------------------------------------------------

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD    ?= $(ROOT)/build/core_rtl
MUL      ?= 1
SEED     ?= 1
READY    ?= 60
LATENCY  ?= 5
JOBS     ?= 3

SIM_DIR  := $(BUILD)/sim_mul$(MUL)
HEX_DIR  := $(BUILD)/hex
PROGRAMS := $(wildcard $(ROOT)/tests/cases/programs/core_*.S)
HEXES    := $(patsubst $(ROOT)/tests/cases/programs/%.S,$(HEX_DIR)/%.hex,$(PROGRAMS))

RTL := $(ROOT)/rtl/cluster_pkg.sv \
       $(ROOT)/rtl/models/fakeram7_64x25.sv \
       $(ROOT)/rtl/models/fakeram7_256x32.sv \
       $(ROOT)/rtl/core/core_bus.sv \
       $(ROOT)/rtl/core/core_icache.sv \
       $(ROOT)/rtl/core/core_dcache.sv \
       $(ROOT)/rtl/core/core_muldiv.sv \
       $(ROOT)/rtl/core/core.sv \
       $(ROOT)/tb/core/tb_core.sv

.PHONY: test build programs clean

test: build programs
	$(SIM_DIR)/Vtb_core +list=$(HEX_DIR)/list.txt +seed=$(SEED) \
	  +ready=$(READY) +latency=$(LATENCY)

build: $(SIM_DIR)/Vtb_core

$(SIM_DIR)/Vtb_core: $(RTL)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(JOBS) -Wno-fatal -Wno-MULTIDRIVEN \
	  --top-module tb_core -GMUL=$(MUL) --Mdir $(SIM_DIR) -o Vtb_core $(RTL)

programs: $(HEXES)
	@test -n "$(PROGRAMS)" || { echo "no core_*.S programs found"; exit 1; }
	@mkdir -p $(HEX_DIR)
	@rm -f $(HEX_DIR)/list.txt
	@for hex in $(HEXES); do \
	  echo "$$(basename $$hex .hex) $$hex" >> $(HEX_DIR)/list.txt; done

$(HEX_DIR)/%.hex: $(ROOT)/tests/cases/programs/%.S $(ROOT)/tb/asm.py
	@mkdir -p $(HEX_DIR)
	python3 $(ROOT)/tb/asm.py $< $@ --work $(HEX_DIR)

clean:
	rm -rf $(BUILD)/sim_mul* $(HEX_DIR)

# ----------------------------------------------------------------------------
# Synthesis check against the slow RVT Liberty, SRAMs as black boxes
# ----------------------------------------------------------------------------

LIB_SRC  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR  := $(BUILD)/lib
LIB_GZ   := AO SIMPLE OA INVBUF
LIBS     := $(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib \
            $(LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib
SEQ_LIB  := $(LIB_SRC)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
SRAM_LIBS := $(LIB_SRC)/fakeram7_64x25.lib $(LIB_SRC)/fakeram7_256x32.lib
CORE_RTL := $(ROOT)/rtl/cluster_pkg.sv $(wildcard $(ROOT)/rtl/core/*.sv)
SYN_DIR  := $(BUILD)/synth_mul$(MUL)

.PHONY: synth

$(LIB_DIR)/%.lib: $(LIB_SRC)/%.lib.gz
	@mkdir -p $(LIB_DIR)
	gunzip -c $< > $@

synth: $(LIBS)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(SYN_DIR)
	yosys -q -l $(SYN_DIR)/yosys.log -p " \
	  read_liberty -lib $(SRAM_LIBS); \
	  read_slang -G MUL=$(MUL) $(CORE_RTL) --top core; \
	  synth -top core -flatten -booth; \
	  dfflibmap -liberty $(SEQ_LIB); \
	  abc $(foreach lib,$(LIBS) $(SEQ_LIB),-liberty $(lib)); \
	  opt_clean -purge; \
	  tee -o $(SYN_DIR)/stat.txt stat $(foreach lib,$(LIBS) $(SEQ_LIB) $(SRAM_LIBS),-liberty $(lib)); \
	  write_verilog -noattr $(SYN_DIR)/core.v"
	@grep -E "cells|fakeram|Chip area" $(SYN_DIR)/stat.txt
	@srams=$$(grep -cE "^ *fakeram7_(64x25|256x32) " $(SYN_DIR)/core.v); \
	  echo "SRAM instances: $$srams"; test "$$srams" -eq 4
