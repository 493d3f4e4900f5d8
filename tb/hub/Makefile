# ----------------------------------------------------------------------------
# Makefile : runs the hub testbench and synthesis check
# ----------------------------------------------------------------------------

ROOT  ?= $(abspath ../..)
RTL   ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/uncore_rtl/tb_hub
SEED  ?= 1

# Slices and cores: arrangement A, the reduced configuration, arrangement B
SIZES = 4_4 1_1 6_2

SOURCES = $(RTL)/cluster_pkg.sv $(wildcard $(RTL)/models/*.sv) \
          $(wildcard $(RTL)/hub/*.sv) tb_hub.sv

.PHONY: run synth clean $(addprefix run_,$(SIZES))

run: $(addprefix run_,$(SIZES))

# The simulator's own closing notices are dropped so that the count is the
# last line. The exit status is kept.
$(addprefix run_,$(SIZES)): run_%: $(BUILD)/%/sim
	@echo "hub N=$(word 1,$(subst _, ,$*)) C=$(word 2,$(subst _, ,$*))"
	@$(BUILD)/$*/sim +verilator+seed+$(SEED) +verilator+rand+reset+2 +verilator+quiet \
	  > $(BUILD)/$*/run.log 2>&1; status=$$?; \
	  grep -v -e '^- .*Verilog .finish' -e '^%Error: .*Verilog .stop' -e '^Aborting' \
	    -e '%Fatal: .*Assertion failed' $(BUILD)/$*/run.log; \
	  exit $$status

$(BUILD)/%/sim: $(SOURCES)
	mkdir -p $(BUILD)/$*
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -GN=$(word 1,$(subst _, ,$*)) -GC=$(word 2,$(subst _, ,$*)) \
	  --top-module tb_hub --Mdir $(BUILD)/$* -o sim $(SOURCES)

# ----------------------------------------------------------------------------
# Synthesis check
# ----------------------------------------------------------------------------

MASTER = hub
PARAMS = -G N=4 -G C=4
SRAMS  = 2

# SRAM macros stay black boxes. ABC's default mapper (&nf) crashes on this
# netlist with the ASAP7 Liberty, so the older map command is scripted.
KIT_LIB   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR   = $(ROOT)/build/uncore_rtl/lib
SYNTH     = $(ROOT)/build/uncore_rtl/synth
LIB_NAMES = SEQ_RVT_SS_nldm_220123 INVBUF_RVT_SS_nldm_220122 SIMPLE_RVT_SS_nldm_211120 \
            AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120
LIB_FILES = $(foreach name,$(LIB_NAMES),$(LIB_DIR)/asap7sc7p5t_$(name).lib)
MACROS    = 64x21 64x25 64x28 128x64 256x32 256x34
ABC_MAP   = +strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;dch,-f;map;topo

$(LIB_DIR)/%.lib:
	mkdir -p $(LIB_DIR)
	if [ -f $(KIT_LIB)/$*.lib.gz ]; then gunzip -c $(KIT_LIB)/$*.lib.gz > $@.tmp; \
	  else cp $(KIT_LIB)/$*.lib $@.tmp; fi
	mv $@.tmp $@

synth: $(LIB_FILES)
	mkdir -p $(SYNTH)
	rm -f $(SYNTH)/$(MASTER).stat
	TMPDIR=$$(mktemp -d -p $(SYNTH)) yosys -q -l $(SYNTH)/$(MASTER).log -p " \
	  read_slang $(PARAMS) --top $(MASTER) $(foreach m,$(MACROS),--blackboxed-module fakeram7_$(m)) \
	    $(RTL)/cluster_pkg.sv $(RTL)/models/fakeram7_*.sv $(wildcard $(RTL)/$(MASTER)/*.sv); \
	  hierarchy -check -top $(MASTER); \
	  synth -top $(MASTER) -flatten; \
	  dfflibmap -liberty $(word 1,$(LIB_FILES)); \
	  abc -script $(ABC_MAP) $(foreach f,$(wordlist 2,9,$(LIB_FILES)),-liberty $(f)); \
	  opt_clean; \
	  tee -q -o $(SYNTH)/$(MASTER).stat stat $(foreach f,$(LIB_FILES),-liberty $(f))"
	grep -E '^ +[0-9]+ +[0-9.E+]+ cells$$' $(SYNTH)/$(MASTER).stat
	grep -E '^ +[0-9]+ +- +fakeram7_' $(SYNTH)/$(MASTER).stat
	test $$(awk '/^ +[0-9]+ +- +fakeram7_/ {n += $$1} END {print n + 0}' \
	  $(SYNTH)/$(MASTER).stat) -eq $(SRAMS)

clean:
	rm -rf $(BUILD)
