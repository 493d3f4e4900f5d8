# ----------------------------------------------------------------------------
# Makefile : ORFS block flow and views of one master
# ----------------------------------------------------------------------------

MASTER      ?= core
ARRANGEMENT ?= cluster_r
VARIANT     ?= dev
SEED        ?= 1
CORES       ?= 2
STOP_AFTER  ?= finish

ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCKS      := $(ROOT)/flow/blocks
FLOW_HOME   ?= /opt/orfs/flow

# Floorplan mode writes the frozen abstracts that the top floorplan reads
ifeq ($(VARIANT),floorplan)
SDC         ?= $(BLOCKS)/placeholder.sdc
else
SDC         ?= $(ROOT)/build/$(ARRANGEMENT)/$(VARIANT)/sdc/$(MASTER).sdc
endif
RUN         := $(ROOT)/build/$(ARRANGEMENT)/$(VARIANT)
WORK        := $(RUN)/blocks/$(MASTER)
VIEWS       := $(RUN)/views
RESULTS     := $(WORK)/results/asap7/$(MASTER)/base
REPORTS     := $(WORK)/reports/asap7/$(MASTER)/base
LOGS        := $(WORK)/logs/asap7/$(MASTER)/base

# The RTL is copied at synthesis, so that later edits never restart a run
RTL_DIR     ?= $(ROOT)/rtl
RTL_SOURCES ?= $(RTL_DIR)/cluster_pkg.sv $(sort $(wildcard $(RTL_DIR)/$(MASTER)/*.sv))
SNAPSHOT    := $(WORK)/rtl

PERIOD      := $(shell sed -n 's/.*create_clock.*-period  *\([0-9.][0-9.]*\).*/\1/p' $(SDC) 2>/dev/null | head -1)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BLOCKS)/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK) \
  MASTER=$(MASTER) ARRANGEMENT=$(ARRANGEMENT) RTL_FILES="$$(echo $$(cat $(SNAPSHOT)/files))" \
  BLOCK_SDC_FILE=$(SDC) CLOCK_PERIOD_PS=$(PERIOD) OR_SEED=$(SEED) PLACE_SEED=$(SEED) \
  NUM_CORES=$(CORES) DONT_USE_CELLS="$(DONT_USE)"

STAGES := synth floorplan place cts grt route finish

# Early-arc copies of the two views, which the top reads with -min
PYTHON ?= python3
MIN_VIEWS = for corner in slow fast; do $(PYTHON) $(BLOCKS)/min_view.py --lib $(VIEWS)/$(MASTER).$$corner.lib \
  --arrivals $(VIEWS)/$(MASTER).$$corner.arrivals --out $(VIEWS)/$(MASTER).$$corner.min.lib || exit 1; done

.PHONY: flow views grt-views summary size check-inputs snapshot floorplan-views $(STAGES)

# The reduced loop may stop after global route (STOP_AFTER=grt), with parasitics
# estimated from the global routes in place of extraction
ifeq ($(STOP_AFTER),grt)
flow: grt grt-views
else
flow: finish views
endif

# Stages
$(STAGES): check-inputs
	$(ORFS) $@

# Rerun one stage and nothing before it, after a failure
redo-synth:
	rm -rf $(SNAPSHOT)
	$(MAKE) -f $(BLOCKS)/Makefile check-inputs
	$(ORFS) clean_synth synth
redo-%: check-inputs
	$(ORFS) do-$*

check-inputs: snapshot
	@test -f $(SDC) || { echo "error: no SDC at $(SDC)"; exit 1; }
	@test -n "$(PERIOD)" || { echo "error: no create_clock -period in $(SDC)"; exit 1; }

snapshot:
	@if [ ! -s $(SNAPSHOT)/files ]; then \
	  test -n "$(word 2,$(RTL_SOURCES))" || { echo "error: no RTL for $(MASTER) in $(RTL_DIR)"; exit 1; }; \
	  mkdir -p $(SNAPSHOT) && cp -p $(RTL_SOURCES) $(SNAPSHOT)/ && \
	  for file in $(notdir $(RTL_SOURCES)); do echo $(SNAPSHOT)/$$file; done > $(SNAPSHOT)/files; \
	fi

# Views
views: check-inputs
	@test -f $(RESULTS)/6_final.odb || { echo "error: $(MASTER) has no 6_final.odb"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(BLOCKS)/views.tcl RUN_LOG_NAME_STEM=views_slow \
	  CORNERS=slow VIEW_CORNER=slow VIEW_STAGE=6_final VIEW_LEF=1 VIEWS_DIR=$(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(BLOCKS)/views.tcl RUN_LOG_NAME_STEM=views_fast \
	  CORNERS=fast VIEW_CORNER=fast VIEW_STAGE=6_final VIEW_LEF=0 VIEWS_DIR=$(VIEWS)
	@$(MIN_VIEWS)
	cp $(RESULTS)/6_final.v $(VIEWS)/$(MASTER).v
	cp $(RESULTS)/6_final.odb $(VIEWS)/$(MASTER).odb
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(MASTER).gds
	@for view in lef slow.lib fast.lib slow.min.lib fast.min.lib slow.spef fast.spef v odb gds; do \
	  test -s $(VIEWS)/$(MASTER).$$view || { echo "error: $(MASTER).$$view missing"; exit 1; }; done
	@echo "views of $(MASTER) in $(VIEWS)"

grt-views: check-inputs
	@test -f $(RESULTS)/5_1_grt.odb || { echo "error: $(MASTER) has no 5_1_grt.odb"; exit 1; }
	rm -f $(foreach view,lef slow.lib fast.lib slow.min.lib fast.min.lib slow.spef fast.spef v odb,$(VIEWS)/$(MASTER).$(view))
	$(ORFS) run RUN_SCRIPT=$(BLOCKS)/grt_views.tcl RUN_LOG_NAME_STEM=grt_views_slow \
	  CORNERS=slow VIEW_CORNER=slow VIEW_LEF=1 VIEWS_DIR=$(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(BLOCKS)/grt_views.tcl RUN_LOG_NAME_STEM=grt_views_fast \
	  CORNERS=fast VIEW_CORNER=fast VIEW_LEF=0 VIEWS_DIR=$(VIEWS)
	@$(MIN_VIEWS)
	@for view in lef slow.lib fast.lib slow.min.lib fast.min.lib slow.spef fast.spef v odb; do \
	  test -s $(VIEWS)/$(MASTER).$$view || { echo "error: $(MASTER).$$view missing"; exit 1; }; done
	@echo "views of $(MASTER) from global route in $(VIEWS)"

floorplan-views:
	$(MAKE) -f $(BLOCKS)/Makefile VARIANT=floorplan MASTER=$(MASTER) \
	  ARRANGEMENT=$(ARRANGEMENT) SEED=$(SEED) CORES=$(CORES) floorplan-abstract

floorplan-abstract: floorplan
	$(ORFS) run RUN_SCRIPT=$(BLOCKS)/views.tcl RUN_LOG_NAME_STEM=views_slow \
	  CORNERS=slow VIEW_CORNER=slow VIEW_STAGE=2_floorplan VIEW_LEF=1 VIEWS_DIR=$(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(BLOCKS)/views.tcl RUN_LOG_NAME_STEM=views_fast \
	  CORNERS=fast VIEW_CORNER=fast VIEW_STAGE=2_floorplan VIEW_LEF=0 VIEWS_DIR=$(VIEWS)
	@for view in lef slow.lib fast.lib; do \
	  test -s $(VIEWS)/$(MASTER).$$view || { echo "error: $(MASTER).$$view missing"; exit 1; }; done

# Figures
summary:
	@python3 $(BLOCKS)/summary.py $(WORK) $(MASTER)

size:
	@python3 $(BLOCKS)/summary.py --size $(WORK) $(MASTER)
