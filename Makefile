# ----------------------------------------------------------------------------
# Makefile : tests, reduced configuration and full-size runs
# ----------------------------------------------------------------------------

PYTHON        ?= python3
JOBS          ?= 4
REDUCED_CORES ?= 3

.PHONY: ci ci-tests test unit rtl mutants budget-reduced reduced full eco

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The reduced loop takes longer than the tests, so the two run side by side.
# The tests keep to one job at a time, as they do when run alone, and the
# loop's output is printed whole when it ends.
ci:
	$(MAKE) --no-print-directory --output-sync=target -j2 ci-tests reduced

ci-tests:
	$(MAKE) --no-print-directory -j1 test mutants

test: unit rtl

unit:
	$(PYTHON) -m pytest -q tests

rtl:
	$(MAKE) -C tb/core test
	$(MAKE) -C tb/core test MUL=0
	$(MAKE) -C tb/l2slice run
	$(MAKE) -C tb/hub run
	$(PYTHON) tb/chip/elab_top.py
	$(PYTHON) tb/chip/reset_domains.py
	$(PYTHON) tb/chip/run_chip.py --arrangement a2 --jobs $(JOBS)
	$(PYTHON) tb/chip/run_chip.py --arrangement r --jobs $(JOBS)

mutants:
	$(PYTHON) tests/mutants/run.py --jobs 2

# ----------------------------------------------------------------------------
# Flows
# ----------------------------------------------------------------------------

budget-reduced:
	$(PYTHON) flow/run.py floorplan --arrangement cluster_r --cores 4

# The block and top flows call make themselves and must not inherit this
# make's flags. Under -k the stock flow stopped in floorplan with "No rule to
# make target 2_1_floorplan.sdc", and under make ci they would share its two
# job slots.
reduced:
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(PYTHON) flow/run.py reduced --cores $(REDUCED_CORES)

full:
	$(PYTHON) flow/run.py full

# Hold cells on the routed top of the round that make full judges, listed by
# partition pin, and the flat judge of that top. Run after make full.
eco:
	$(PYTHON) flow/eco/hold_eco.py cluster_a2 --variant p850/round3 \
	  --list flow/eco/cluster_a2-p850-round3.txt --out p850/round3-eco
