LEVELS := subcarrier_cpe bagual_cpe
STAGES := synth floorplan pdn global_place place cts route final
THREADS ?= 4
SIGNOFF_JOBS ?= 8
PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
export THREADS FLOW_HOME

# RTL and constraints of each level
design_file = $(if $(filter bagual_cpe,$(1)),design.json,designs/$(1).json)
rtl_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_file,$(1)))
sdc_file = $(firstword $(wildcard constraints/$(1).func.sdc) build/$(1)/private.func.sdc)

FLOW_COMMON := flow/kit.tcl flow/load.tcl flow/report.tcl

.PHONY: ci-flow check-floorplan-fails $(foreach level,$(LEVELS),$(addsuffix -$(level),$(STAGES) check_floorplan abstract))

define level_rules
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.odb
pdn-$(1): build/$(1)/pdn.odb
global_place-$(1): build/$(1)/global_place.odb
place-$(1): build/$(1)/place.odb
cts-$(1): build/$(1)/cts.odb
route-$(1): build/$(1)/route.odb
final-$(1): build/$(1)/final.odb

build/$(1)/synth.v: flow/synth.tcl flow/kit.tcl flow/$(1).tcl $(call design_file,$(1)) $$(call rtl_files,$(1))
	mkdir -p build/$(1)
	LEVEL=$(1) RTL_FILES="$$(call rtl_files,$(1))" yosys -q -l build/$(1)/synth.log -c flow/synth.tcl > /dev/null
	grep -E "cells$$$$|Chip area" build/$(1)/synth_stat.txt

build/$(1)/floorplan.odb: build/$(1)/synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(FLOW_COMMON) flow/$(1).tcl $$(call sdc_file,$(1))
build/$(1)/pdn.odb: build/$(1)/floorplan.odb flow/pdn.tcl
build/$(1)/global_place.odb: build/$(1)/pdn.odb flow/global_place.tcl flow/scan_stitch.tcl
build/$(1)/place.odb: build/$(1)/global_place.odb flow/place.tcl
build/$(1)/cts.odb: build/$(1)/place.odb flow/cts.tcl
build/$(1)/route.odb: build/$(1)/cts.odb flow/route.tcl

build/$(1)/final.odb: build/$(1)/route.odb flow/finish.tcl
	LEVEL=$(1) SDC_FILE=$$(call sdc_file,$(1)) $(OPENROAD) flow/finish.tcl > build/$(1)/finish.log 2>&1 || { tail -20 build/$(1)/finish.log; exit 1; }
	cat build/$(1)/final.rpt

build/$(1)/%.odb:
	LEVEL=$(1) SDC_FILE=$$(call sdc_file,$(1)) $(OPENROAD) flow/$$*.tcl > build/$(1)/$$*.log 2>&1 || { tail -20 build/$(1)/$$*.log; exit 1; }
	cat build/$(1)/$$*.rpt

check_floorplan-$(1): build/$(1)/place.odb
	LEVEL=$(1) ODB=build/$(1)/place.odb $(OPENROAD) scripts/check_floorplan.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION ABSTRACT
# LEF from the placed partition, and each corner's Liberty in a session of its own.
abstract-subcarrier_cpe: build/subcarrier_cpe/abstract/subcarrier_cpe.lef
build/subcarrier_cpe/abstract/subcarrier_cpe.lef: build/subcarrier_cpe/place.odb flow/abstract.tcl
	mkdir -p build/subcarrier_cpe/abstract
	for corner in ss ff; do \
	  LEVEL=subcarrier_cpe CORNER=$$corner SDC_FILE=$(call sdc_file,subcarrier_cpe) $(OPENROAD) flow/abstract.tcl > build/subcarrier_cpe/abstract/$$corner.log 2>&1 || { tail -20 build/subcarrier_cpe/abstract/$$corner.log; exit 1; }; \
	done
build/bagual_cpe/floorplan.odb: build/subcarrier_cpe/abstract/subcarrier_cpe.lef

# CI
# The keep-outs are judged on legal placement, so CI takes the partition one
# stage past global placement.
ci-flow: build/subcarrier_cpe/place.odb
	LEVEL=subcarrier_cpe ODB=build/subcarrier_cpe/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The floorplan check must fail on a database with known faults.
check-floorplan-fails: build/subcarrier_cpe/place.odb
	! LEVEL=subcarrier_cpe ODB=build/subcarrier_cpe/place.odb EDIT=tests/cases/floorplan_faults.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > build/subcarrier_cpe/check_floorplan_faults.log 2>&1
	for check in settings_routing_layer orientation/ keepout/ pin_sides chains; do \
	  grep -q "^FAIL $$check" build/subcarrier_cpe/check_floorplan_faults.log || { echo "check_floorplan passed $$check on a faulty database"; exit 1; }; \
	done
	grep "^FAIL" build/subcarrier_cpe/check_floorplan_faults.log

# OWN CHECKS
.PHONY: xcheck xcheck-fails scan-shift scan-shift-fails
xcheck:
	$(PYTHON) scripts/xcheck_reset.py

# The reset check must fail when an output register loses its reset.
xcheck-fails:
	$(PYTHON) scripts/xcheck_reset.py --patch tests/cases/xcheck/output_valid_no_reset.patch --expect-fail

scan-shift: build/subcarrier_cpe/place.odb build/bagual_cpe/place.odb
	$(PYTHON) scripts/scan_shift.py subcarrier_cpe
	$(PYTHON) scripts/scan_shift.py bagual_cpe --flat

scan-shift-fails: build/subcarrier_cpe/place.odb
	$(PYTHON) scripts/scan_shift.py subcarrier_cpe --edit tests/cases/scan/broken_chain.tcl --expect-fail
	$(PYTHON) scripts/scan_shift.py subcarrier_cpe --edit tests/cases/scan/scan_enable_cut.tcl --expect-fail

# TESTS
# The checks CI runs on every landing: models, the sign-off function checks at
# both levels, the early constraint checks, the partition flow through global
# placement with its floorplan check, and the own checks with their bad inputs.
.PHONY: test test-model test-function test-early
test: test-model test-function test-early ci-flow check-floorplan-fails xcheck xcheck-fails

test-model:
	python3 -m pytest -q model

test-function:
	signoff run signoff/subcarrier_cpe.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/subcarrier_cpe
	signoff run signoff/bagual_cpe.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/bagual_cpe

test-early: build/subcarrier_cpe/place.odb build/bagual_cpe/synth.v
	signoff run signoff/subcarrier_cpe.toml --early build/subcarrier_cpe/place.odb --out build/ci/subcarrier_cpe.early
	signoff run signoff/bagual_cpe.toml --early build/bagual_cpe/synth.v --out build/ci/bagual_cpe.early
