# Saltpeter-MPS build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
BUILD ?= build/flow
RTL ?= $(sort $(wildcard rtl/*.sv))
SDC ?= flow/mps_func.sdc
OPENROAD ?= openroad
KLAYOUT ?= klayout

# A Python that imports the klayout module: the shell's python3 where it does, else the tools' own
KLAYOUT_PYTHON ?= $(shell for python in python3 $(PYTHON_EXE); do $$python -c 'import klayout.db' 2>/dev/null && { echo $$python; break; }; done)

B := $(abspath $(BUILD))
export FLOW_HOME
export MPS_BUILD := $(B)
export MPS_SDC := $(abspath $(SDC))

SCRIPTS := flow/scripts
COMMON := $(SCRIPTS)/setup.tcl $(SCRIPTS)/timing.tcl $(SDC) $(wildcard flow/*.sdc)
TIME = /usr/bin/time -f '$(@F): %e s, %M kB'

# The platform bars sg13g2_slgcp_1, which the RTL instantiates, so its list is replaced here.
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(B)/orfs RESULTS_DIR=$(B) LOG_DIR=$(B)/logs REPORTS_DIR=$(B)/reports OBJECTS_DIR=$(B)/objects \
  NUM_CORES=$(THREADS) \
  VERILOG_FILES="$(abspath $(RTL))" SDC_FILE=$(abspath $(SDC)) \
  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2"

.PHONY: all synth floorplan scan pdn place_global slice scan_stitch spares place_detail place check-floorplan clean FORCE
all: place

# Content stamps
# A stamp holds the sha256 of a stage's inputs and is rewritten only when they change, so a stage
# reruns on new content and never on a new date alone. Only the digests are hashed, not the
# files' paths, so a checkout laid anew in another folder keeps its stages.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) | cut -d ' ' -f 1 | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One OpenROAD stage: script, log and run time
define openroad_stage
@mkdir -p $(B)/logs $(B)/reports
$(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) $(SCRIPTS)/$(1) 2>&1 | tee $(B)/logs/$(basename $(@F)).log
endef

# Synthesis
$(B)/synth.stamp: flow/config.mk $(RTL) $(SDC) FORCE
	$(stamp)

$(B)/1_synth.odb: $(B)/synth.stamp
	$(ORFS) clean_synth
	$(TIME) $(ORFS) synth

$(B)/1_2_yosys.v: $(B)/1_synth.odb

synth: $(B)/1_synth.odb

# Floorplan, scan flops and power grid
$(B)/floorplan.stamp: $(SCRIPTS)/floorplan.tcl $(COMMON) $(B)/1_2_yosys.v FORCE
	$(stamp)

$(B)/2_1_floorplan.odb: $(B)/floorplan.stamp
	$(call openroad_stage,floorplan.tcl)

$(B)/scan.stamp: $(SCRIPTS)/scan.tcl $(COMMON) $(B)/2_1_floorplan.odb FORCE
	$(stamp)

$(B)/2_2_scan.odb: $(B)/scan.stamp
	$(call openroad_stage,scan.tcl)

$(B)/pdn.stamp: $(SCRIPTS)/pdn.tcl $(SCRIPTS)/setup.tcl $(B)/2_2_scan.odb FORCE
	$(stamp)

$(B)/2_3_pdn.odb: $(B)/pdn.stamp
	$(call openroad_stage,pdn.tcl)

floorplan: $(B)/2_1_floorplan.odb
scan: $(B)/2_2_scan.odb
pdn: $(B)/2_3_pdn.odb

# Placement
$(B)/place_global.stamp: $(SCRIPTS)/place_global.tcl $(COMMON) $(B)/2_3_pdn.odb FORCE
	$(stamp)

$(B)/3_1_place_global.odb: $(B)/place_global.stamp
	$(call openroad_stage,place_global.tcl)

$(B)/slice.stamp: $(SCRIPTS)/slice.tcl $(SCRIPTS)/ties.tcl flow/slices.tcl rtl/mps_pkg.sv $(COMMON) $(B)/3_1_place_global.odb FORCE
	$(stamp)

$(B)/3_2_slice.odb: $(B)/slice.stamp
	$(call openroad_stage,slice.tcl)

$(B)/scan_stitch.stamp: $(SCRIPTS)/scan_stitch.tcl $(COMMON) $(B)/3_2_slice.odb FORCE
	$(stamp)

$(B)/3_3_scan_stitch.odb: $(B)/scan_stitch.stamp
	$(call openroad_stage,scan_stitch.tcl)

# Spare cells on a grid, out of the scan chains, before legal placement
$(B)/spares.stamp: $(SCRIPTS)/spares.tcl flow/slices.tcl $(SCRIPTS)/setup.tcl $(B)/3_3_scan_stitch.odb FORCE
	$(stamp)

$(B)/3_3_spares.odb: $(B)/spares.stamp
	$(call openroad_stage,spares.tcl)

$(B)/place_detail.stamp: $(SCRIPTS)/place_detail.tcl $(SCRIPTS)/layout_picture.py $(COMMON) $(B)/3_3_spares.odb FORCE
	$(stamp)

$(B)/3_4_place_detail.odb: $(B)/place_detail.stamp
	$(call openroad_stage,place_detail.tcl)
	$(KLAYOUT) -zz -r $(SCRIPTS)/layout_picture.py -rd boxes_file=$(B)/3_4_place_detail_boxes.tsv \
	  -rd png_file=$(B)/3_4_place_detail.png -rd width=800 -rd height=504

place_global: $(B)/3_1_place_global.odb
slice: $(B)/3_2_slice.odb
scan_stitch: $(B)/3_3_scan_stitch.odb
spares: $(B)/3_3_spares.odb
place_detail: $(B)/3_4_place_detail.odb
place: place_detail

# Floorplan and scan targets on the placed design
CHECK_INPUT ?= $(B)/3_4_place_detail.odb
CHECK_GROUPS ?= outline macros keepouts pins grid chains slices spares
check-floorplan: $(if $(filter $(B)/%,$(abspath $(CHECK_INPUT))),$(CHECK_INPUT))
	CHECK_INPUT=$(abspath $(CHECK_INPUT)) CHECK_GROUPS="$(CHECK_GROUPS)" \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/check_floorplan.tcl

clean:
	rm -rf $(B)

# Back end: clock tree, routing, GDS and hand-off views
-include flow/backend.mk

# ECO stages on the released database
-include flow/eco.mk

# Continuous integration
# The test command of the README. Every step must pass; the wrong-sides DEF must
# fail the floorplan check, and the model's self-test must fail on its wrong input.
SIGNOFF ?= signoff
CI_OUT := build/signoff

.PHONY: ci ci-model ci-function ci-flow
ci: ci-model ci-function ci-flow
	@echo "CI PASS"

ci-model:
	mkdir -p $(B)
	python3 -m model.selftest
	! python3 -m model.selftest --wrong-input > $(B)/selftest_wrong.log 2>&1 || { echo "self-test passed a wrong input"; exit 1; }
	rm -rf $(B)/cases && python3 -m model.gen_cases --out $(B)/cases > /dev/null
	diff -r -q tests/cases $(B)/cases --exclude=floorplan --exclude=power --exclude=eco --exclude=unit --exclude=lef --exclude=gds --exclude=resetrace
	! tests/views/check_sdc.sh flow/mps_func.sdc > $(B)/check_sdc_wrong.log 2>&1 || { echo "SDC check passed a sourced file"; exit 1; }
	python3 flow/compare_lef.py tests/cases/lef/base.lef tests/cases/lef/base.lef
	! python3 flow/compare_lef.py tests/cases/lef/base.lef tests/cases/lef/moved_pin.lef > $(B)/compare_lef_wrong.log 2>&1 \
	  || { echo "LEF comparison passed a moved pin"; exit 1; }
	python3 flow/power_table.py tests/cases/power/instances.tsv tests/cases/power/levels.tsv $(B)/power_table_case.rst
	! python3 flow/power_table.py tests/cases/power/instances.tsv tests/cases/power/levels_unknown_stage.tsv \
	  $(B)/power_table_wrong.rst > $(B)/power_table_wrong.log 2>&1 || { echo "power table passed a missing stage"; exit 1; }
	@test -n "$(KLAYOUT_PYTHON)" || { echo "no Python here imports the klayout module"; exit 1; }
	rm -rf $(B)/gds_cases && $(KLAYOUT_PYTHON) tests/cases/gds/make_cases.py $(B)/gds_cases
	$(KLAYOUT_PYTHON) flow/compare_gds.py $(B)/gds_cases/base.gds $(B)/gds_cases/metal2_wire.gds --tech $(GDS_TECH) > $(B)/compare_gds_wire.log
	grep -q '^compare_gds: PASS, masks to remake: Metal1, Via1, Metal2$$' $(B)/compare_gds_wire.log \
	  || { echo "GDS comparison did not list the Metal2 wire's masks"; exit 1; }
	! $(KLAYOUT_PYTHON) flow/compare_gds.py $(B)/gds_cases/base.gds $(B)/gds_cases/moved_cell.gds --tech $(GDS_TECH) \
	  > $(B)/compare_gds_wrong.log 2>&1 || { echo "GDS comparison passed a moved cell"; exit 1; }
	grep -q '^spare_inverter_0 .* moved$$' $(B)/compare_gds_wrong.log || { echo "GDS comparison did not name the moved cell"; exit 1; }

# The metal-only ECO's netlist difference: a register added and read through a released net that
# feeds two registers must map when both registers take the change, and must stop when one of
# them would take it unasked
ECO_CASE := tests/cases/eco/shared_load
ECO_CASE_ARGS = $(ECO_CASE)/cells.txt --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --def $(ECO_CASE)/released.def --high-nets $(B)/eco_case_high.txt --work $(B)

ci-function:
	mkdir -p $(B)
	python3 $(SCRIPTS)/eco_patch.py $(ECO_CASE)/released.v $(ECO_CASE)/patched_both.v $(ECO_CASE_ARGS) > $(B)/eco_case.tcl
	! python3 $(SCRIPTS)/eco_patch.py $(ECO_CASE)/released.v $(ECO_CASE)/patched.v $(ECO_CASE_ARGS) \
	  > $(B)/eco_case_wrong.log 2>&1 || { echo "the ECO's netlist difference moved a load whose register must not change"; exit 1; }
	$(SIGNOFF) run signoff/mps.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_function -j $(THREADS)
	! $(MAKE) --no-print-directory eco-src ECO_DIR=$(abspath build/eco_stale) ECO_PATCHES=tests/cases/eco/stale_context.patch \
	  > $(B)/eco_stale.log 2>&1 || { echo "a patch with stale context was applied"; exit 1; }
	$(MAKE) --no-print-directory unit-cancel
	$(MAKE) --no-print-directory eco-cases
	$(SIGNOFF) run $(ECO_CONFIG) --only design,bench,coverage,mutants --out $(CI_OUT)/ci_eco_function -j $(THREADS)
	tests/fourstate/run.sh
	tests/formal/run.sh
	! tests/formal/run.sh --fault > $(B)/formal_fault.log 2>&1 || { echo "a unit proof passed its fault task"; exit 1; }

ci-flow: place
	$(MAKE) --no-print-directory resetrace
	$(MAKE) --no-print-directory resetrace-fault
	$(SIGNOFF) run signoff/mps.toml --early $(B)/3_4_place_detail.odb --out $(CI_OUT)/ci_early -j $(THREADS)
	$(MAKE) --no-print-directory check-floorplan
	! $(MAKE) --no-print-directory check-floorplan CHECK_INPUT=tests/cases/floorplan/wrong_sides.def \
	  CHECK_GROUPS="macros pins" > $(B)/check_wrong_sides.log 2>&1 || { echo "floorplan check passed a bad input"; exit 1; }
	! $(MAKE) --no-print-directory check-floorplan CHECK_INPUT=tests/cases/floorplan/wrong_sides.def \
	  CHECK_GROUPS="spares" > $(B)/check_no_spares.log 2>&1 || { echo "floorplan check passed a layout without spare cells"; exit 1; }

# Sign-off
# Rebuilds every result that the configuration reads, runs the whole sign-off
# and then the project's own checks. A miss stands in signoff/pending.
.PHONY: signoff own-checks
signoff: gds views reports
	status=0; \
	$(SIGNOFF) run signoff/mps.toml --record --out $(CI_OUT)/full -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory power-table || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Each check runs even when an earlier one fails, and the target fails if any did.
OWN_CHECKS := "tests/scan/run.sh $(B)/6_final.odb" \
  "tests/fourstate/run.sh" \
  "tests/resetrace/run.sh $(B)/3_4_place_detail.odb" \
  "$(MAKE) --no-print-directory check-floorplan CHECK_INPUT=$(B)/6_final.odb" \
  "$(MAKE) --no-print-directory clock-report" \
  "$(MAKE) --no-print-directory slice-check" \
  "$(MAKE) --no-print-directory unit-cancel"

# Unit bench of the cancel unit: the clipped-hypothesis count up to all 256 hypotheses, which no
# input at the ports can reach. It must fail on a copy whose counter is one bit short.
UNIT_RTL ?= rtl
UNIT_BUILD ?= $(abspath build/unit)
.PHONY: unit-cancel
unit-cancel:
	UNIT_BUILD=$(UNIT_BUILD) tests/unit/run_cancel_clip.sh $(UNIT_RTL)
	rm -rf $(UNIT_BUILD)/fault && mkdir -p $(UNIT_BUILD)/fault && cp -r $(UNIT_RTL) $(UNIT_BUILD)/fault/rtl
	patch -d $(UNIT_BUILD)/fault -p1 --batch --fuzz=0 < tests/cases/unit/clip_count_8bit.patch > /dev/null
	! UNIT_BUILD=$(UNIT_BUILD)/fault_run tests/unit/run_cancel_clip.sh $(UNIT_BUILD)/fault/rtl > $(UNIT_BUILD)/unit_8bit.log 2>&1 \
	  || { echo "the unit bench passed an 8-bit counter"; exit 1; }

# Reset race check of a gate-level netlist (tests/resetrace): a reset pin unknown for a whole cycle
# around a tail write, records on the report port and a frame passing the ring node. CI runs it on
# the synthesized netlist, and on a copy synthesized with release 1.5's synchronizer, whose second
# stage the pin cleared at once, where every scenario must fail. The own checks run it on the placed
# netlist, before the clock tree, whose buffers a zero-delay simulation turns into races.
# resetrace-metastable leaves a metastable synchronizer flop unknown for 2 ns: a listed miss of this
# synchronizer, which needs a further stage and one more edge of release to pass.
RESETRACE_FAULT := $(abspath build/resetrace_fault)
.PHONY: resetrace resetrace-fault
resetrace: $(B)/1_2_yosys.v
	BUILD_DIR=$(abspath build/resetrace) tests/resetrace/run.sh $(B)/1_2_yosys.v

.PHONY: resetrace-metastable
resetrace-metastable: $(B)/1_2_yosys.v
	RESETRACE_META_NS=2 BUILD_DIR=$(abspath build/resetrace_metastable) tests/resetrace/run.sh $(B)/1_2_yosys.v

# resetrace_fault_run,PATCH,SCENARIOS THAT MUST FAIL
define resetrace_fault_run
	rm -rf $(RESETRACE_FAULT)/$(1) && mkdir -p $(RESETRACE_FAULT)/$(1) && cp -r rtl $(RESETRACE_FAULT)/$(1)/rtl
	patch -d $(RESETRACE_FAULT)/$(1) -p1 --batch --fuzz=0 < tests/cases/resetrace/$(1).patch > /dev/null
	$(MAKE) --no-print-directory BUILD=$(RESETRACE_FAULT)/$(1)/flow RTL="$$(echo $(RESETRACE_FAULT)/$(1)/rtl/*.sv)" \
	  synth > $(RESETRACE_FAULT)/$(1)/synth.log 2>&1 || { tail -n 20 $(RESETRACE_FAULT)/$(1)/synth.log; exit 1; }
	! BUILD_DIR=$(RESETRACE_FAULT)/$(1)/run tests/resetrace/run.sh $(RESETRACE_FAULT)/$(1)/flow/1_2_yosys.v \
	  > $(RESETRACE_FAULT)/$(1)/run.log 2>&1 || { echo "the reset race check passed $(1)"; exit 1; }
	for scenario in $(2); do \
	  grep -qx "resetrace: scenario $$scenario FAIL" $(RESETRACE_FAULT)/$(1)/run.log \
	    || { tail -n 30 $(RESETRACE_FAULT)/$(1)/run.log; echo "the reset race check passed $(1) in the $$scenario scenario"; exit 1; }; \
	done
endef

resetrace-fault:
	$(call resetrace_fault_run,clear_at_once,tail report ring)

# The kit's extra DRC rules, which the whole run leaves out, on their own cores
.PHONY: drc-extra
drc-extra: gds
	$(SIGNOFF) run signoff/mps_drc_extra.toml --only drc --out $(CI_OUT)/drc_extra -j $(THREADS)

own-checks: $(B)/6_final.odb
	failed=0; \
	for check in $(OWN_CHECKS); do \
	  if bash -c "$$check"; then echo "OWN PASS $$check"; else echo "OWN FAIL $$check"; failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$failed failed"; \
	test $$failed = 0
