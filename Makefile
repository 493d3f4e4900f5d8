# ----------------------------------------------------------------------------
# Makefile : tests, reduced configuration and full-size runs
# ----------------------------------------------------------------------------

PYTHON ?= python3
JOBS   ?= 4

.PHONY: ci test unit rtl mutants budget-reduced reduced full

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: test mutants budget-reduced

test: unit rtl

unit:
	$(PYTHON) -m pytest -q tests

rtl:
	$(MAKE) -C tb/core test
	$(MAKE) -C tb/core test MUL=0
	$(MAKE) -C tb/l2slice run
	$(MAKE) -C tb/hub run
	$(PYTHON) tb/chip/elab_top.py
	$(PYTHON) tb/chip/run_chip.py --arrangement a2 --jobs $(JOBS)
	$(PYTHON) tb/chip/run_chip.py --arrangement r --jobs $(JOBS)

mutants:
	$(PYTHON) tests/mutants/run.py --jobs 2

# ----------------------------------------------------------------------------
# Flows
# ----------------------------------------------------------------------------

budget-reduced:
	$(PYTHON) flow/run.py floorplan --arrangement cluster_r --cores 4

reduced:
	$(PYTHON) flow/run.py reduced

full:
	$(PYTHON) flow/run.py full
