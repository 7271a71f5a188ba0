# SPEED GRADES
# GRADE=1125 builds the 1.125 GHz levels of release 1.3, and GRADE=1200 the
# 1.2 GHz grade under level names of its own, from the same SDC files with
# the grade's core period. The grade's top is a new implementation of the
# RTL with the ECO 1 patches.
GRADE ?= 1125
ifeq ($(GRADE),1125)
grade_suffix :=
PERIOD_NS := 0.8889
CLOCK_PERIOD_PS := 888.888
else ifeq ($(GRADE),1200)
grade_suffix := _1200
PERIOD_NS := 0.8333
CLOCK_PERIOD_PS := 833.3
else
$(error GRADE is 1125 or 1200, not $(GRADE))
endif
PARTITION := subcarrier_cpe$(grade_suffix)
TOP := bagual_cpe$(grade_suffix)
LEVELS := $(PARTITION) $(TOP)
module_of = $(patsubst %$(grade_suffix),%,$(1))

# The top that make signoff, the views and the own checks take. At 1.125 GHz
# that is the frozen top with ECO 1 applied (bagual_cpe for the frozen top
# alone), and at 1.2 GHz the grade's top.
ifeq ($(GRADE),1125)
SIGNOFF_TOP ?= bagual_cpe_eco1
else
SIGNOFF_TOP := $(TOP)
endif
ECO1_DIR ?= build/eco1
ECO1_OUT := build/bagual_cpe_eco1
STAGES := synth floorplan pdn global_place place cts route eco final
THREADS ?= 4
SIGNOFF_JOBS ?= 8
PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
export THREADS FLOW_HOME

# RTL and constraints of each level
design_file = $(if $(filter bagual_cpe,$(1)),design.json,designs/$(1).json)
rtl_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_file,$(1)))
sdc_file = constraints/$(call module_of,$(1)).flow.sdc
view_sdc = constraints/$(call module_of,$(1)).func.sdc
shift_sdc = constraints/$(call module_of,$(1)).shift.sdc
sdc_inputs = $(call sdc_file,$(1)) $(call view_sdc,$(1)) constraints/port_budgets.tcl
grade_sources = $(if $(filter bagual_cpe_1200,$(1)),$(ECO1_DIR)/src.stamp)

FLOW_COMMON := flow/kit.tcl flow/load.tcl flow/report.tcl
# A grade's level settings read those of its level at 1.125 GHz.
level_settings = flow/$(1).tcl $(if $(grade_suffix),flow/$(call module_of,$(1)).tcl)

.PHONY: FORCE ci-flow check-floorplan-fails views-$(PARTITION) views signoff \
  $(foreach level,$(LEVELS),$(addsuffix -$(level),$(STAGES) check_floorplan abstract))

# STAGE INPUTS
# A stage runs again when the content of its inputs changes, not their dates.
# Its stamp holds their checksums and is rewritten only when one differs.
# Outputs of earlier stages count by date, since only make writes them.
define stamp_rule
build/$(1)/$(2).inputs: FORCE $(4)
	@mkdir -p build/$(1)
	@md5sum $(3) > $$@.new
	@if cmp -s $$@ $$@.new; then rm $$@.new; else mv $$@.new $$@; fi
endef

# The top's floorplan and placement read the partition's placement abstract,
# and its clock tree and later stages the views of the routed partition.
block_abstract = $(if $(filter $(TOP),$(1)),$(addprefix build/$(PARTITION)/abstract/subcarrier_cpe,.lef _ss.lib _ff.lib))
block_views = $(if $(filter $(TOP),$(1)),$(addprefix build/$(PARTITION)/views/subcarrier_cpe,.lef _ss.lib _ff.lib _tt.lib _ss.clock) build/$(PARTITION)/final.gds)
block_abstract_target = $(if $(filter $(TOP),$(1)),| build/$(PARTITION)/abstract/subcarrier_cpe.lef)
block_views_target = $(if $(filter $(TOP),$(1)),| build/$(PARTITION)/views/subcarrier_cpe.lef)
block_views_env = $(if $(filter bagual_cpe%,$(1)),BLOCK_VIEWS=views)

# level, mode, input stage, output stage, constraints, extra environment
# Each pass is followed by a session that routes again the nets named in the
# router's markers, if any (flow/eco_markers.tcl).
eco_pass = LEVEL=$(1) ECO_MODE=$(2) ECO_INPUT=$(3) ECO_OUTPUT=$(4) SDC_FILE=$(5) $(6) $(call block_views_env,$(1)) \
  $(OPENROAD) flow/eco.tcl > build/$(1)/$(4).log 2>&1 || { tail -20 build/$(1)/$(4).log; exit 1; }; \
  LEVEL=$(1) ECO_OUTPUT=$(4) SDC_FILE=$(5) $(6) $(call block_views_env,$(1)) \
  $(OPENROAD) flow/eco_markers.tcl > build/$(1)/$(4)_markers.log 2>&1 || { tail -20 build/$(1)/$(4)_markers.log; exit 1; }; \
  cat build/$(1)/$(4).rpt

define level_rules
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.odb
pdn-$(1): build/$(1)/pdn.odb
global_place-$(1): build/$(1)/global_place.odb
place-$(1): build/$(1)/place.odb
cts-$(1): build/$(1)/cts.odb
route-$(1): build/$(1)/route.odb
eco-$(1): build/$(1)/eco.odb
final-$(1): build/$(1)/final.odb

$(call stamp_rule,$(1),synth,flow/synth.tcl flow/kit.tcl $(call level_settings,$(1)) $(call design_file,$(1)) $(call rtl_files,$(1)),$(call grade_sources,$(1)))
$(call stamp_rule,$(1),floorplan,flow/floorplan.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(call level_settings,$(1)) $(call sdc_inputs,$(1)) $(call block_abstract,$(1)),$(call block_abstract_target,$(1)))
$(call stamp_rule,$(1),pdn,flow/pdn.tcl $(FLOW_COMMON) $(call level_settings,$(1)))
$(call stamp_rule,$(1),global_place,flow/global_place.tcl flow/ports.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(call level_settings,$(1)) $(call sdc_inputs,$(1)))
$(call stamp_rule,$(1),place,flow/place.tcl $(FLOW_COMMON) $(call level_settings,$(1)) $(call sdc_inputs,$(1)))
$(call stamp_rule,$(1),cts,flow/cts.tcl $(FLOW_COMMON) $(call level_settings,$(1)) $(call sdc_inputs,$(1)) $(call block_views,$(1)),$(call block_views_target,$(1)))
$(call stamp_rule,$(1),route,flow/route.tcl $(FLOW_COMMON) $(call level_settings,$(1)) $(call sdc_inputs,$(1)) $(call block_views,$(1)),$(call block_views_target,$(1)))
$(call stamp_rule,$(1),eco,flow/eco.tcl flow/eco_markers.tcl $(FLOW_COMMON) $(call level_settings,$(1)) $(call sdc_inputs,$(1)) $(call shift_sdc,$(1)) $(call block_views,$(1)),$(call block_views_target,$(1)))
$(call stamp_rule,$(1),final,flow/finish.tcl $(FLOW_COMMON) $(call level_settings,$(1)) $(call sdc_inputs,$(1)) $(call block_views,$(1)),$(call block_views_target,$(1)))

build/$(1)/synth.v: build/$(1)/synth.inputs
	LEVEL=$(1) RTL_FILES="$(call rtl_files,$(1))" yosys -q -l build/$(1)/synth.log -c flow/synth.tcl > /dev/null
	grep -E "cells$$$$|Chip area" build/$(1)/synth_stat.txt

build/$(1)/floorplan.odb: build/$(1)/synth.v build/$(1)/floorplan.inputs
build/$(1)/pdn.odb: build/$(1)/floorplan.odb build/$(1)/pdn.inputs
build/$(1)/global_place.odb: build/$(1)/pdn.odb build/$(1)/global_place.inputs
build/$(1)/place.odb: build/$(1)/global_place.odb build/$(1)/place.inputs
build/$(1)/cts.odb: build/$(1)/place.odb build/$(1)/cts.inputs
build/$(1)/route.odb: build/$(1)/cts.odb build/$(1)/route.inputs
# Functional repair, hold repair under the shift constraints at every
# corner, then both modes again on the result, editing only for a real miss.
# The second shift pass answers a repair that met its margin on estimates
# and missed on the extraction (-0.1 ps at SS on the top's trial with its
# output buffers at their pins).
build/$(1)/eco.odb: build/$(1)/route.odb build/$(1)/eco.inputs
	$(call eco_pass,$(1),func,route,eco_func,$(call sdc_file,$(1)))
	$(call eco_pass,$(1),shift,eco_func,eco_shift,$(call shift_sdc,$(1)),CORNERS="ss tt ff")
	$(call eco_pass,$(1),shift,eco_shift,eco_shift_check,$(call shift_sdc,$(1)),CORNERS="ss tt ff" ECO_TRIGGER=0)
	$(call eco_pass,$(1),func,eco_shift_check,eco,$(call sdc_file,$(1)),ECO_TRIGGER=0)

build/$(1)/final.odb: build/$(1)/eco.odb build/$(1)/final.inputs
	LEVEL=$(1) SDC_FILE=$(call sdc_file,$(1)) $(call block_views_env,$(1)) $(OPENROAD) flow/finish.tcl > build/$(1)/finish.log 2>&1 || { tail -20 build/$(1)/finish.log; exit 1; }
	cat build/$(1)/final.rpt

build/$(1)/%.odb:
	LEVEL=$(1) SDC_FILE=$(call sdc_file,$(1)) $$(if $$(filter cts route eco,$$*),$(call block_views_env,$(1))) $(OPENROAD) flow/$$*.tcl > build/$(1)/$$*.log 2>&1 || { tail -20 build/$(1)/$$*.log; exit 1; }
	cat build/$(1)/$$*.rpt

check_floorplan-$(1): build/$(1)/place.odb
	LEVEL=$(1) ODB=build/$(1)/place.odb $(OPENROAD) scripts/check_floorplan.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION ABSTRACT AND VIEWS
# Each corner's Liberty is written in a session of its own, since with
# several corners loaded the fast view takes the slow clock-to-output. The
# placement abstract lets the top's floorplan start before the partition is
# routed.
PARTITION_BUILD := build/$(PARTITION)
abstract-$(PARTITION): $(PARTITION_BUILD)/abstract/subcarrier_cpe.lef
$(PARTITION_BUILD)/abstract/subcarrier_cpe.lef: $(PARTITION_BUILD)/place.odb flow/abstract.tcl
	mkdir -p $(PARTITION_BUILD)/abstract
	for corner in ss ff; do \
	  LEVEL=$(PARTITION) CORNER=$$corner SDC_FILE=$(call view_sdc,subcarrier_cpe) $(OPENROAD) flow/abstract.tcl > $(PARTITION_BUILD)/abstract/$$corner.log 2>&1 || { tail -20 $(PARTITION_BUILD)/abstract/$$corner.log; exit 1; }; \
	done

views-$(PARTITION): $(PARTITION_BUILD)/views/subcarrier_cpe.lef
$(PARTITION_BUILD)/views/subcarrier_cpe.lef: $(PARTITION_BUILD)/final.odb flow/abstract.tcl
	mkdir -p $(PARTITION_BUILD)/views
	for corner in ff tt ss; do \
	  LEVEL=$(PARTITION) CORNER=$$corner ABSTRACT_STAGE=final VIEW_DIR=$(PARTITION_BUILD)/views SDC_FILE=$(call view_sdc,subcarrier_cpe) \
	    $(OPENROAD) flow/abstract.tcl > $(PARTITION_BUILD)/views/$$corner.log 2>&1 || { tail -20 $(PARTITION_BUILD)/views/$$corner.log; exit 1; }; \
	done

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF for each corner and the
# constraints of both modes, for each level. The partition's LEF and Liberty
# are those the top was built with, and the top's are written here from the
# database of SIGNOFF_TOP, each corner in a session of its own.
# Each level's copy of its SDC files sets clock_period in its first line and
# holds the port budgets in place of the line that sources them.
VIEWS_DIR := build/views$(grade_suffix)
stage_dir = build/$(if $(filter $(TOP),$(1)),$(SIGNOFF_TOP),$(1))
views: $(PARTITION_BUILD)/views/subcarrier_cpe.lef $(PARTITION_BUILD)/final.odb build/$(SIGNOFF_TOP)/final.odb flow/abstract.tcl flow/views.tcl
	mkdir -p $(VIEWS_DIR)/subcarrier_cpe $(VIEWS_DIR)/bagual_cpe
	for corner in ff tt ss; do \
	  LEVEL=$(SIGNOFF_TOP) STAGE_DIR=$(call stage_dir,$(TOP)) CORNER=$$corner ABSTRACT_STAGE=final VIEW_DIR=$(VIEWS_DIR)/bagual_cpe BLOCK_VIEWS=views \
	    SDC_FILE=$(call view_sdc,bagual_cpe) $(OPENROAD) flow/abstract.tcl > $(VIEWS_DIR)/bagual_cpe/$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/bagual_cpe/$$corner.log; exit 1; }; \
	done
	cp $(PARTITION_BUILD)/views/subcarrier_cpe.lef $(PARTITION_BUILD)/views/subcarrier_cpe_*.lib $(PARTITION_BUILD)/views/views.sdc $(VIEWS_DIR)/subcarrier_cpe/
	$(foreach level,$(LEVELS),\
	  LEVEL=$(if $(filter $(TOP),$(level)),$(SIGNOFF_TOP),$(level)) STAGE_DIR=$(call stage_dir,$(level)) VIEW_DIR=$(VIEWS_DIR)/$(call module_of,$(level)) BLOCK_VIEWS=views \
	    SDC_FILE=$(call view_sdc,$(level)) $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/$(call module_of,$(level))/extraction.log 2>&1 || { tail -20 $(VIEWS_DIR)/$(call module_of,$(level))/extraction.log; exit 1; }; \
	  cp $(call stage_dir,$(level))/final.gds $(VIEWS_DIR)/$(call module_of,$(level))/$(call module_of,$(level)).gds && \
	  cp $(call stage_dir,$(level))/final.v $(VIEWS_DIR)/$(call module_of,$(level))/$(call module_of,$(level)).v || exit 1; \
	  for mode in func shift; do \
	    { echo "set clock_period $(CLOCK_PERIOD_PS)"; \
	      sed -e '/^source constraints\/port_budgets.tcl$$/{r constraints/port_budgets.tcl' -e 'd}' constraints/$(call module_of,$(level)).$$mode.sdc; } \
	      > $(VIEWS_DIR)/$(call module_of,$(level))/$(call module_of,$(level)).$$mode.sdc || exit 1; \
	  done;)
	ls -l $(VIEWS_DIR)/*

# SRAM VIEWS FOR SIGN-OFF
# The kit's SRAM views with their power set to zero. Sign-off adds the
# specification's estimate for each instance instead.
SRAM_MACROS := fakeregfile_128x64 fakeram_256x64 fakeram7_256x32
SRAM_VIEWS := $(addprefix build/macro_views/,$(addsuffix .lib,$(SRAM_MACROS)))
.PHONY: macro-views
macro-views: $(SRAM_VIEWS)
$(SRAM_VIEWS) &: scripts/macro_power_views.py
	$(PYTHON) scripts/macro_power_views.py --out build/macro_views $(SRAM_MACROS)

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
# The own checks take the partition and the top that SIGNOFF_TOP names:
# bagual_cpe_eco1, the frozen top with ECO 1 applied, or bagual_cpe, the
# frozen top alone. The ECO'd top's RTL and bench are the patched copy that
# eco/design.json names, and its results go to folders ending in _eco1.
TOP_BUILD := build/$(SIGNOFF_TOP)
ifeq ($(SIGNOFF_TOP),bagual_cpe)
TOP_DESIGN := design.json
TOP_SOURCES :=
CHECKS_SUFFIX :=
else ifeq ($(SIGNOFF_TOP),bagual_cpe_eco1)
TOP_DESIGN := eco/design.json
TOP_SOURCES := eco1-sources
CHECKS_SUFFIX := _eco1
else ifeq ($(SIGNOFF_TOP),bagual_cpe_1200)
TOP_DESIGN := designs/bagual_cpe_1200.json
TOP_SOURCES := eco1-sources
CHECKS_SUFFIX := _1200
else
$(error SIGNOFF_TOP is bagual_cpe or bagual_cpe_eco1, or bagual_cpe_1200 at GRADE=1200, not $(SIGNOFF_TOP))
endif

.PHONY: xcheck xcheck-fails scan-shift scan-shift-final scan-shift-fails bist-netlist check-physical check-physical-fails flat-sta flat-sta-fails
check-physical: $(PARTITION_BUILD)/final.odb $(TOP_BUILD)/final.odb
	for level in $(PARTITION) $(SIGNOFF_TOP); do \
	  LEVEL=$$level ODB=build/$$level/final.odb $(OPENROAD) scripts/check_physical.tcl > build/$$level/check_physical.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|INFO)" build/$$level/check_physical.log; [ $$status -eq 0 ] || exit 1; \
	done

# The physical check must fail on a top with a wide channel, a stretched die
# and 40% of its cells SLVT (under 32% of the area), and at each level on an
# output port wire with ten times its resistance (sts_phase_x[7] at the
# partition, scan_out[4] at the top).
# The top's faults edit the frozen top's placement, and the port wire is
# stretched in the extraction of SIGNOFF_TOP.
check-physical-fails: build/$(TOP)/place.odb $(PARTITION_BUILD)/final.odb $(TOP_BUILD)/final.odb
	! LEVEL=$(TOP) ODB=build/$(TOP)/place.odb EDIT=tests/cases/physical/top_faults.tcl \
	  $(OPENROAD) scripts/check_physical.tcl > build/$(TOP)/check_physical_faults.log 2>&1
	for check in slvt_count_share channel_um/ aspect_ratio; do \
	  grep -q "^FAIL $$check" build/$(TOP)/check_physical_faults.log || { echo "check_physical passed $$check on a faulty database"; exit 1; }; \
	done
	grep -qE "^INFO slvt_area_share 0\.([0-2][0-9]|3[01])" build/$(TOP)/check_physical_faults.log || \
	  { echo "the SLVT fault does not keep the area share under the limit"; exit 1; }
	for fault in '$(PARTITION) sts_phase_x[7]' '$(SIGNOFF_TOP) scan_out[4]'; do \
	  set -- $$fault; \
	  $(PYTHON) tests/cases/physical/stretch_port_wire.py build/$$1/final.spef build/$$1/port_wire_fault.spef "$$2" || exit 1; \
	  ! LEVEL=$$1 ODB=build/$$1/final.odb SPEF=build/$$1/port_wire_fault.spef \
	    $(OPENROAD) scripts/check_physical.tcl > build/$$1/check_physical_port_faults.log 2>&1 || exit 1; \
	  for check in output_port_resistance_ohm "output_port_wire/$$2"; do \
	    grep -qF "FAIL $$check " build/$$1/check_physical_port_faults.log || { echo "check_physical passed $$check on a faulty $$1"; exit 1; }; \
	  done; \
	done

# Flat timing, then the same sessions on the partition views, as the top's
# sign-off reads them, and the two compared pin by pin at the boundary.
FLAT_DIR := build/flat_sta$(CHECKS_SUFFIX)
flat-sta: $(TOP_BUILD)/final.odb $(PARTITION_BUILD)/final.odb
	mkdir -p $(FLAT_DIR)
	status=0; \
	export FLAT_LEVEL=$(SIGNOFF_TOP) TOP_NETLIST=$(TOP_BUILD)/final.v TOP_SPEF=$(TOP_BUILD)/final.spef; \
	export PARTITION_NETLIST=$(PARTITION_BUILD)/final.v PARTITION_SPEF=$(PARTITION_BUILD)/final.spef; \
	FLAT_STA_DIR=$(FLAT_DIR) sta -no_init -no_splash -exit scripts/flat_sta.tcl > $(FLAT_DIR)/flat.log 2>&1 & flat=$$!; \
	FLAT_VIEWS=$(PARTITION_BUILD)/views FLAT_STA_DIR=$(FLAT_DIR)/views sta -no_init -no_splash -exit scripts/flat_sta.tcl > $(FLAT_DIR)/views.log 2>&1 & views=$$!; \
	wait $$flat || status=1; wait $$views; cat $(FLAT_DIR)/flat.log; \
	$(PYTHON) scripts/boundary_agreement.py $(FLAT_DIR) $(FLAT_DIR)/views || status=1; \
	exit $$status

# Flat timing must fail when a partition's parasitics are missing.
flat-sta-fails: build/bagual_cpe/final.odb build/subcarrier_cpe/final.odb
	! FLAT_STA_DIR=build/flat_sta_fails FLAT_MODES=func FLAT_CORNERS=ss PARTITION_SPEF=build/subcarrier_cpe/missing.spef \
	  sta -no_init -no_splash -exit scripts/flat_sta.tcl
	grep -q "cannot run, missing build/subcarrier_cpe/missing.spef" build/flat_sta_fails/func_ss.log

XCHECK = $(PYTHON) scripts/xcheck_reset.py --top-design $(TOP_DESIGN) --out build/xcheck$(CHECKS_SUFFIX)
xcheck: $(TOP_SOURCES)
	$(XCHECK)

# The reset check must fail when an output register loses its reset.
xcheck-fails: $(TOP_SOURCES)
	$(XCHECK) --patch tests/cases/xcheck/output_valid_no_reset.patch --expect-fail

# The top alone, with its partitions as wires, is what the faults below edit.
scan-shift: build/subcarrier_cpe/place.odb build/bagual_cpe/place.odb
	$(PYTHON) scripts/scan_shift.py subcarrier_cpe
	$(PYTHON) scripts/scan_shift.py bagual_cpe
	$(PYTHON) scripts/scan_shift.py bagual_cpe --flat

# The shift through the final netlists, the top with its partitions
scan-shift-final: $(PARTITION_BUILD)/final.odb $(TOP_BUILD)/final.odb
	$(PYTHON) scripts/scan_shift.py subcarrier_cpe --stage final --build $(PARTITION_BUILD)
	$(PYTHON) scripts/scan_shift.py bagual_cpe --flat --stage final --build $(TOP_BUILD) --partition-build $(PARTITION_BUILD)

# The shift check must fail on a broken chain, a cut scan enable, a missing
# end latch or lockup latch, a wrong lockup latch, and a segment that ends on
# a synchronizer.
scan-shift-fails: build/subcarrier_cpe/place.odb build/bagual_cpe/place.odb
	$(PYTHON) scripts/scan_shift.py subcarrier_cpe --edit tests/cases/scan/broken_chain.tcl --expect-fail
	$(PYTHON) scripts/scan_shift.py subcarrier_cpe --edit tests/cases/scan/scan_enable_cut.tcl --expect-fail
	$(PYTHON) scripts/scan_shift.py subcarrier_cpe --edit tests/cases/scan/missing_lockup.tcl --expect-fail
	$(PYTHON) scripts/scan_shift.py bagual_cpe --edit tests/cases/scan/missing_tree_lockup.tcl --expect-fail
	$(PYTHON) scripts/scan_shift.py bagual_cpe --edit tests/cases/scan/lockup_polarity.tcl --expect-fail
	$(PYTHON) scripts/scan_shift.py bagual_cpe --edit tests/cases/scan/synchronizer_end.tcl --expect-fail

top_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
bench_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(TOP_DESIGN))

# $(call own_bench,FOLDER,TOP MODULE,FILES,RUNS): builds a bench of the top's RTL
# with Verilator and runs it once for each +test= name of RUNS. Every run is run,
# and a run whose log has no line BENCH PASS, or has BENCH FAIL, fails the target.
define own_bench
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique --build-jobs $(THREADS) --Mdir $(1)/obj \
	  --top-module $(2) -o bench $(3) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	status=0; \
	for run in $(4); do \
	  $(1)/obj/bench +test=$$run +period_ns=$(PERIOD_NS) > $(1)/$$run.log 2>&1; \
	  if grep -qx "BENCH PASS" $(1)/$$run.log && ! grep -q "BENCH FAIL" $(1)/$$run.log; then \
	    echo "$$run: BENCH PASS"; \
	  else \
	    status=1; echo "$$run: failed"; grep -E "ERROR|BENCH" $(1)/$$run.log; \
	  fi; \
	done; \
	exit $$status
endef

# Memory tests on the RTL in which one macro fails the first test and passes the
# next. The stuck bit is forced from a module bound into the macro model, which
# sign-off's bench may not do, so these runs are built here with the kit cells of
# tb/kit_cells.sv.
RETEST_RUNS := bist_retest bist_retest_reset
RETEST_DIR ?= build/bench_retest$(CHECKS_SUFFIX)
.PHONY: bench-retest
bench-retest: $(TOP_SOURCES)
	$(call own_bench,$(RETEST_DIR),bagual_cpe_tb,tb/kit_cells.sv $(top_files) $(bench_files) tb/sram_fault.sv,$(RETEST_RUNS))

# Cases of the frequency controller at the ports of bagual_cpe that the top bench
# does not run, in the controller bench tests/controller_tb.sv. Sign-off's
# coverage and mutants of the top count them too, as its extra bench; this target
# runs them on their own, and the top's faults check plants a fault that must
# fail it.
CONTROLLER_RUNS := search_dropped
CONTROLLER_DIR ?= build/bench_controller$(CHECKS_SUFFIX)
.PHONY: controller-bench
controller-bench: $(TOP_SOURCES)
	$(call own_bench,$(CONTROLLER_DIR),controller_tb,tb/kit_cells.sv $(top_files) $(filter-out %bagual_cpe_tb.sv,$(bench_files)) tests/controller_tb.sv,$(CONTROLLER_RUNS))

# Memory test on the final netlists, with the stuck bits of tests/cases/bist/
bist-netlist: $(PARTITION_BUILD)/final.odb $(TOP_BUILD)/final.odb
	$(PYTHON) scripts/bist_netlist.py --stage final --top $(TOP_BUILD)/final.v --partition $(PARTITION_BUILD)/final.v --out build/bist$(CHECKS_SUFFIX)

# RELEASE FLOORPLANS
# A grade's sign-off and footprint check compare its layouts with the
# floorplan and grid databases of the 1.125 GHz levels, which a sub-make
# builds or finds up to date.
.PHONY: release-floorplans
release-floorplans:
	$(MAKE) GRADE=1125 pdn-subcarrier_cpe pdn-bagual_cpe

# FOOTPRINT
# A speed grade keeps the die, core, pins and macro places of the 1.125 GHz
# levels. Each final database is compared with the 1.125 GHz grid database,
# whose supply pins the grid adds, and the check must fail on a moved macro
# and a moved pin.
.PHONY: footprint footprint-fails
footprint: $(PARTITION_BUILD)/final.odb $(TOP_BUILD)/final.odb release-floorplans
	status=0; \
	for pair in 'subcarrier_cpe $(PARTITION)' 'bagual_cpe $(SIGNOFF_TOP)'; do \
	  set -- $$pair; \
	  START=build/$$1/pdn.odb ODB=build/$$2/final.odb $(OPENROAD) scripts/compare_footprint.tcl > build/$$2/footprint.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)|compare_footprint" build/$$2/footprint.log; \
	done; \
	exit $$status

footprint-fails: $(PARTITION_BUILD)/final.odb release-floorplans
	! START=build/subcarrier_cpe/pdn.odb ODB=$(PARTITION_BUILD)/final.odb EDIT=tests/cases/footprint_faults.tcl \
	  $(OPENROAD) scripts/compare_footprint.tcl > $(PARTITION_BUILD)/footprint_faults.log 2>&1
	for check in pins macros; do \
	  grep -q "^FAIL $$check" $(PARTITION_BUILD)/footprint_faults.log || { echo "compare_footprint passed $$check on a faulty database"; exit 1; }; \
	done

# POWER
# The bump feed points come from the top's grid, and the IR maps from the
# sign-off runs' node voltages.
.PHONY: bumps ir-maps ir-hot-spots
bumps: build/bagual_cpe/pdn.odb | python-packages
	$(OPENROAD_PYTHON) -exit scripts/bump_sources.py build/bagual_cpe/pdn.odb signoff/bagual_cpe.bumps.toml \
	  --picture doc/images/bagual_cpe_bumps.png

ir-maps: python-packages
	$(OPENROAD_PYTHON) -exit scripts/ir_map.py build/signoff/$(PARTITION) $(PARTITION_BUILD)/final.odb \
	  doc/images/$(PARTITION)_ir --bin 0.54 --limit 1.0
	$(OPENROAD_PYTHON) -exit scripts/ir_map.py build/signoff/$(SIGNOFF_TOP) $(TOP_BUILD)/final.odb \
	  doc/images/$(TOP)_ir --sources signoff/bagual_cpe.bumps.toml --bin 2 --limit 1.4

# The worst bins of power and drop, with the cells in them
ir-hot-spots: python-packages
	$(OPENROAD_PYTHON) -exit scripts/ir_hot_spots.py build/signoff/subcarrier_cpe build/subcarrier_cpe/final.odb \
	  signoff/subcarrier_cpe.limits.toml --bin 5 --picture doc/images/subcarrier_cpe_ir_bins.png
	$(OPENROAD_PYTHON) -exit scripts/ir_hot_spots.py build/signoff/bagual_cpe build/bagual_cpe/final.odb \
	  signoff/bagual_cpe.limits.toml --bin 10 --picture doc/images/bagual_cpe_ir_bins.png \
	  --block-run subcarrier_cpe=build/signoff/subcarrier_cpe=signoff/subcarrier_cpe.limits.toml

# PYTHON PACKAGES
# The own checks' scripts under $(PYTHON) need only the standard library. The
# IR and bump pictures run under openroad -python, whose interpreter is the
# system's (sys.base_prefix). make python-packages installs the pinned wheels
# of scripts/requirements.txt for that interpreter with pip from PyPI into
# build/python/site, again whenever the file's content changes, and
# OPENROAD_PYTHON puts that folder first on the path. The check then imports,
# under OPENROAD_PYTHON, every module that those scripts import.
PYTHON_SITE := build/python
OPENROAD_PYTHON = PYTHONPATH=$(CURDIR)/$(PYTHON_SITE)/site$${PYTHONPATH:+:$$PYTHONPATH} MPLBACKEND=Agg openroad -python
OPENROAD_PYTHON_PACKAGES := odb numpy matplotlib matplotlib.pyplot matplotlib.patches
python_check = for package in $(2); do \
  $(1) -c "import $$package" > /dev/null 2>&1 || { echo "missing Python package $$package for $(1)"; status=1; }; \
  done

.PHONY: python-packages python-packages-fails
python-packages:
	@if ! cmp -s scripts/requirements.txt $(PYTHON_SITE)/requirements.txt; then \
	  base=$$(openroad -no_splash -python -c "import sys; print('BASE_PYTHON=%s/bin/python%d.%d' % ((sys.base_prefix,) + sys.version_info[:2]))" 2>&1 | sed -n 's/^BASE_PYTHON=//p'); \
	  [ -x "$$base" ] || { echo "openroad -python names no interpreter of its own (read: '$$base')"; exit 1; }; \
	  $$base -m pip --version > /dev/null 2>&1 || { echo "pip is missing for $$base, which installs scripts/requirements.txt (Debian: python3-pip)"; exit 1; }; \
	  echo "installing scripts/requirements.txt for $$base into $(PYTHON_SITE)/site"; \
	  rm -rf $(PYTHON_SITE) && mkdir -p $(PYTHON_SITE) && \
	  $$base -m pip install --quiet --disable-pip-version-check --root-user-action=ignore --no-cache-dir \
	    --only-binary=:all: --no-deps --target $(PYTHON_SITE)/site -r scripts/requirements.txt && \
	  cp scripts/requirements.txt $(PYTHON_SITE)/requirements.txt || exit 1; \
	fi
	@status=0; \
	$(call python_check,$(OPENROAD_PYTHON),$(OPENROAD_PYTHON_PACKAGES)); \
	exit $$status

# The check must fail on a module that no package gives.
python-packages-fails: python-packages
	@status=0; \
	$(call python_check,$(OPENROAD_PYTHON),numpy no_such_package) > $(PYTHON_SITE)/fails.log; \
	cat $(PYTHON_SITE)/fails.log; \
	[ $$status = 1 ] && grep -q "^missing Python package no_such_package " $(PYTHON_SITE)/fails.log \
	  && ! grep -q "package numpy " $(PYTHON_SITE)/fails.log \
	  || { echo "the package check passed a missing module or failed a present one"; exit 1; }

# SIGN-OFF
# Every level rebuilt to GDS, ECO 1 applied to the frozen top, signoff at the
# partition and then at SIGNOFF_TOP, each recorded, the views and the own
# checks. The partition's run goes on beside the top's layout. A failing step does not stop the rest, and fails the target. The
# package check runs alone first, so that a missing package stops the run
# before any stage starts, with -j too.
.PHONY: signoff own-checks signoff-$(PARTITION) signoff-bagual_cpe signoff-bagual_cpe_eco1 signoff-bagual_cpe_1200
own-checks: python-packages
	$(MAKE) xcheck bench-retest controller-bench scan-shift-final flat-sta bist-netlist check-physical check-physical-fails ir-maps $(if $(grade_suffix),footprint footprint-fails)

signoff-$(PARTITION): $(PARTITION_BUILD)/final.odb $(PARTITION_BUILD)/views/subcarrier_cpe.lef macro-views $(if $(grade_suffix),release-floorplans)
	signoff run signoff/$(PARTITION).toml --record -j $(SIGNOFF_JOBS) > $(PARTITION_BUILD)/signoff.log 2>&1; \
	  echo $$? > $(PARTITION_BUILD)/signoff.status; tail -3 $(PARTITION_BUILD)/signoff.log

signoff-bagual_cpe: build/bagual_cpe/final.odb | signoff-subcarrier_cpe
	signoff run signoff/bagual_cpe.toml --record -j $(SIGNOFF_JOBS) > build/bagual_cpe/signoff.log 2>&1; \
	  echo $$? > build/bagual_cpe/signoff.status; tail -3 build/bagual_cpe/signoff.log

signoff-bagual_cpe_eco1: $(ECO1_OUT)/final.odb eco1-sources | signoff-subcarrier_cpe
	signoff run signoff/bagual_cpe_eco1.toml --record -j $(SIGNOFF_JOBS) > $(ECO1_OUT)/signoff.log 2>&1; \
	  echo $$? > $(ECO1_OUT)/signoff.status; tail -3 $(ECO1_OUT)/signoff.log

signoff-bagual_cpe_1200: build/bagual_cpe_1200/final.odb eco1-sources release-floorplans | signoff-subcarrier_cpe_1200
	signoff run signoff/bagual_cpe_1200.toml --record -j $(SIGNOFF_JOBS) > build/bagual_cpe_1200/signoff.log 2>&1; \
	  echo $$? > build/bagual_cpe_1200/signoff.status; tail -3 build/bagual_cpe_1200/signoff.log

signoff: python-packages
	$(MAKE) signoff-$(PARTITION) signoff-$(SIGNOFF_TOP) views
	status=0; \
	for level in $(PARTITION) $(SIGNOFF_TOP); do [ "$$(cat build/$$level/signoff.status)" = 0 ] || status=1; done; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# The release bars, on the databases of make signoff, in folders of their own
.PHONY: release $(addprefix release-,$(LEVELS) bagual_cpe_eco1)
release: release-$(PARTITION) release-$(SIGNOFF_TOP)
$(addprefix release-,$(LEVELS) bagual_cpe_eco1): release-%:
	signoff run signoff/$*.toml --release -j $(SIGNOFF_JOBS) --out build/release/$* > build/$*/release.log 2>&1; \
	  status=$$?; tail -3 build/$*/release.log; exit $$status

# TESTS
# The checks CI runs on every landing: models, the sign-off function checks at
# both levels with the planted faults of the top, the early constraint checks,
# the partition flow through global placement with its floorplan check, the own
# checks with their bad inputs, and the install of the pictures' packages with
# their check.
.PHONY: test test-model test-function test-early test-eco1 test-grade
test: test-model test-function test-early test-eco1 test-grade ci-flow check-floorplan-fails xcheck xcheck-fails \
  python-packages-fails controller-bench

test-model:
	python3 -m pytest -q model

test-function: macro-views
	signoff run signoff/subcarrier_cpe.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/subcarrier_cpe
	signoff run signoff/bagual_cpe.toml --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_JOBS) --out build/ci/bagual_cpe

# The ECO's configuration on the patched sources: the lock, its design and its bench
test-eco1: macro-views eco1-sources
	signoff run signoff/bagual_cpe_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/ci/bagual_cpe_eco1

test-early: macro-views build/subcarrier_cpe/place.odb build/bagual_cpe/synth.v
	signoff run signoff/subcarrier_cpe.toml --early build/subcarrier_cpe/place.odb --out build/ci/subcarrier_cpe.early
	signoff run signoff/bagual_cpe.toml --early build/bagual_cpe/synth.v --out build/ci/bagual_cpe.early

# The 1.2 GHz grade's configurations on their synthesized netlists: the lock,
# the designs, the benches at the grade's period and the early constraint checks
test-grade: macro-views eco1-sources
	$(MAKE) GRADE=1200 synth-subcarrier_cpe_1200 synth-bagual_cpe_1200
	signoff run signoff/subcarrier_cpe_1200.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/ci/subcarrier_cpe_1200
	signoff run signoff/bagual_cpe_1200.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/ci/bagual_cpe_1200
	signoff run signoff/subcarrier_cpe_1200.toml --early build/subcarrier_cpe_1200/synth.v --out build/ci/subcarrier_cpe_1200.early
	signoff run signoff/bagual_cpe_1200.toml --early build/bagual_cpe_1200/synth.v --out build/ci/bagual_cpe_1200.early

# ECO 1
# The frozen rtl/, tb/ and model/ are copied to $(ECO1_DIR)/src and the patches
# of eco/ are applied to the copy with patch -p1, so the frozen files still
# build the frozen top. A patch must apply without fuzz. The bench
# patch is applied after the others when it exists. The stamp holds the
# checksums of the frozen files and the patches, and the copy is made again
# only when one of them changes. eco/design.json names the patched copy.
ECO1_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO1_FROZEN = $(shell find rtl tb model -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' | sort)

.PHONY: eco1-sources eco1-model
eco1-sources: $(ECO1_DIR)/src.stamp

$(ECO1_DIR)/src.inputs: FORCE
	@mkdir -p $(ECO1_DIR)
	@md5sum $(ECO1_FROZEN) $(ECO1_PATCHES) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(ECO1_DIR)/src.stamp: $(ECO1_DIR)/src.inputs
	rm -rf $(ECO1_DIR)/src $@
	mkdir -p $(ECO1_DIR)/src
	cp --parents $(ECO1_FROZEN) $(ECO1_DIR)/src/
	for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -F 0 --no-backup-if-mismatch -d $(ECO1_DIR)/src -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

eco1-model: eco1-sources
	cd $(ECO1_DIR)/src/model && python3 -m pytest -q -p no:cacheprovider

# ECO 1 LAYOUT
# The patched RTL is synthesized by the top's own script under a level name
# of its own, whose settings are the top's. The stage works on a copy of the
# routed top and its extraction, then the timing-repair passes of the eco
# stage and the finish stage run on its result as they do for the top.
ECO1_SDC := constraints/bagual_cpe.flow.sdc
eco1_rtl_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/design.json)
eco1_env = LEVEL=bagual_cpe_eco1 BLOCK_VIEWS=views

.PHONY: eco1-synth eco1-layout
eco1-synth: $(ECO1_OUT)/synth.v
eco1-layout: $(ECO1_OUT)/final.odb

$(ECO1_OUT)/synth.v: $(ECO1_DIR)/src.stamp flow/synth.tcl flow/kit.tcl flow/bagual_cpe.tcl flow/bagual_cpe_eco1.tcl eco/design.json
	mkdir -p $(ECO1_OUT)
	LEVEL=bagual_cpe_eco1 RTL_FILES="$(eco1_rtl_files)" yosys -q -l $(ECO1_OUT)/synth.log -c flow/synth.tcl > /dev/null
	grep -E "cells$$|Chip area" $(ECO1_OUT)/synth_stat.txt

$(ECO1_OUT)/start.odb: build/bagual_cpe/final.odb
	mkdir -p $(ECO1_OUT)
	cp build/bagual_cpe/final.spef $(ECO1_OUT)/start.spef
	cp build/bagual_cpe/final.odb $@

$(ECO1_OUT)/eco1.odb: $(ECO1_OUT)/start.odb $(ECO1_OUT)/synth.v flow/eco1.tcl flow/eco1_lib.tcl flow/eco_markers.tcl $(FLOW_COMMON) flow/bagual_cpe_eco1.tcl $(ECO1_SDC)
	$(eco1_env) SDC_FILE=$(ECO1_SDC) $(OPENROAD) flow/eco1.tcl > $(ECO1_OUT)/eco1.log 2>&1 || { tail -20 $(ECO1_OUT)/eco1.log; exit 1; }
	$(eco1_env) ECO_OUTPUT=eco1 SDC_FILE=$(ECO1_SDC) $(OPENROAD) flow/eco_markers.tcl > $(ECO1_OUT)/eco1_markers.log 2>&1 || { tail -20 $(ECO1_OUT)/eco1_markers.log; exit 1; }
	cat $(ECO1_OUT)/eco1.rpt

# Repair of the new paths, on placement estimates under the extraction
$(ECO1_OUT)/eco1_repair.odb: $(ECO1_OUT)/eco1.odb flow/eco1_repair.tcl flow/eco1_lib.tcl
	$(eco1_env) SDC_FILE=$(ECO1_SDC) $(OPENROAD) flow/eco1_repair.tcl > $(ECO1_OUT)/eco1_repair.log 2>&1 || { tail -20 $(ECO1_OUT)/eco1_repair.log; exit 1; }
	$(eco1_env) ECO_OUTPUT=eco1_repair SDC_FILE=$(ECO1_SDC) $(OPENROAD) flow/eco_markers.tcl > $(ECO1_OUT)/eco1_repair_markers.log 2>&1 || { tail -20 $(ECO1_OUT)/eco1_repair_markers.log; exit 1; }
	cat $(ECO1_OUT)/eco1_repair.rpt

# The top's eco stage, then two functional passes that edit only for a real
# miss and repair setup to 15 ps (see flow/eco.tcl), since each pass runs one
# round and a round's edits moved a patched path by 9.9 ps. The first
# functional pass keeps 5 ps: at 15 ps its setup repair reached a patched net
# with a load pin across a global-route cell's edge (RSZ-0074), which stops the
# session.
ECO1_SETUP_MARGIN := 15.0
$(ECO1_OUT)/eco.odb: $(ECO1_OUT)/eco1_repair.odb flow/eco.tcl constraints/bagual_cpe.shift.sdc
	$(call eco_pass,bagual_cpe_eco1,func,eco1_repair,eco_func,$(ECO1_SDC),BLOCK_VIEWS=views)
	$(call eco_pass,bagual_cpe_eco1,shift,eco_func,eco_shift,constraints/bagual_cpe.shift.sdc,BLOCK_VIEWS=views CORNERS="ss tt ff")
	$(call eco_pass,bagual_cpe_eco1,shift,eco_shift,eco_shift_check,constraints/bagual_cpe.shift.sdc,BLOCK_VIEWS=views CORNERS="ss tt ff" ECO_TRIGGER=0)
	$(call eco_pass,bagual_cpe_eco1,func,eco_shift_check,eco_func_check,$(ECO1_SDC),BLOCK_VIEWS=views ECO_TRIGGER=0 ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN))
	$(call eco_pass,bagual_cpe_eco1,func,eco_func_check,eco,$(ECO1_SDC),BLOCK_VIEWS=views ECO_TRIGGER=0 ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN))

$(ECO1_OUT)/final.odb: $(ECO1_OUT)/eco.odb flow/finish.tcl
	$(eco1_env) SDC_FILE=$(ECO1_SDC) $(OPENROAD) flow/finish.tcl > $(ECO1_OUT)/finish.log 2>&1 || { tail -20 $(ECO1_OUT)/finish.log; exit 1; }
	cat $(ECO1_OUT)/final.rpt
