# Clock tree, routing, layout checks and hand-off views, included by the Makefile

PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_GDS := $(foreach m,512x64 512x32 256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(m)_c2_bm_bist.gds)
VIEWS := $(B)/views

.PHONY: cts global_route detail_route route gds views clock-report slice-check

# Clock tree
$(B)/cts.stamp: $(SCRIPTS)/cts.tcl $(SCRIPTS)/tree_levels.tcl $(SCRIPTS)/post_place.tcl $(COMMON) $(B)/3_4_place_detail.odb FORCE
	$(stamp)

$(B)/4_1_cts.odb: $(B)/cts.stamp
	$(call openroad_stage,cts.tcl)

cts: $(B)/4_1_cts.odb

# Routing
$(B)/global_route.stamp: $(SCRIPTS)/global_route.tcl $(SCRIPTS)/post_place.tcl $(COMMON) $(B)/4_1_cts.odb FORCE
	$(stamp)

$(B)/5_1_grt.odb: $(B)/global_route.stamp
	$(call openroad_stage,global_route.tcl)

$(B)/detail_route.stamp: $(SCRIPTS)/detail_route.tcl $(COMMON) $(B)/5_1_grt.odb FORCE
	$(stamp)

$(B)/6_final.odb $(B)/6_final.def $(B)/6_final.v &: $(B)/detail_route.stamp
	$(call openroad_stage,detail_route.tcl)

global_route: $(B)/5_1_grt.odb
detail_route: $(B)/6_final.odb
route: detail_route

# GDS
# The technology file is written next to the DEF, because KLayout finds the LEF files relative
# to the DEF's folder and loses the vias without an error otherwise.
$(B)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach m,512x64 512x32 256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(m)_c2_bm_bist.lef) \
	  --reference-dir $(B) --map-files $(PLATFORM_DIR)/sg13g2.map

# The SRAM layouts hold empty bit-cell placeholders, which the merge is told to accept.
$(B)/6_final.gds: $(B)/6_final.def $(B)/klayout.lyt $(SRAM_GDS)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	$(TIME) $(KLAYOUT) -zz -rd design_name=mps -rd in_def=$< \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(B)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(B)/logs/6_gds.log

gds: $(B)/6_final.gds

# Layout checks
# Each writes its report only when it passes, so make runs it again until it does.
$(B)/reports/clock_report_cts.txt: $(SCRIPTS)/clock_report.tcl $(SCRIPTS)/tree_levels.tcl $(SCRIPTS)/post_place.tcl $(COMMON) $(B)/4_1_cts.odb
	CLOCK_INPUT=$(B)/4_1_cts.odb $(OPENROAD) -exit -no_init -threads $(THREADS) $< 2>&1 | tee $@.log
	mv $@.log $@

$(B)/reports/clock_report_final.txt: $(SCRIPTS)/clock_report.tcl $(SCRIPTS)/tree_levels.tcl $(SCRIPTS)/post_place.tcl $(COMMON) $(B)/6_final.odb
	CLOCK_INPUT=$(B)/6_final.odb $(OPENROAD) -exit -no_init -threads $(THREADS) $< 2>&1 | tee $@.log
	mv $@.log $@

$(B)/reports/slice_check_place.txt: $(SCRIPTS)/slice_check.tcl flow/slices.tcl $(B)/3_4_place_detail.odb
	SLICE_INPUT=$(B)/3_4_place_detail.odb $(OPENROAD) -exit -no_init $< 2>&1 | tee $@.log
	mv $@.log $@

$(B)/reports/slice_check_route.txt: $(SCRIPTS)/slice_check.tcl flow/slices.tcl $(B)/6_final.odb
	SLICE_INPUT=$(B)/6_final.odb $(OPENROAD) -exit -no_init $< 2>&1 | tee $@.log
	mv $@.log $@

# The routed design is checked too once it exists.
# Both reports are written even when the first one fails, and the target fails if either did.
clock-report:
	status=0; \
	$(MAKE) --no-print-directory $(B)/reports/clock_report_cts.txt || status=1; \
	$(if $(wildcard $(B)/6_final.odb),$(MAKE) --no-print-directory $(B)/reports/clock_report_final.txt || status=1;) \
	exit $$status

slice-check: $(B)/reports/slice_check_place.txt $(if $(wildcard $(B)/6_final.odb),$(B)/reports/slice_check_route.txt)

# Hand-off views
# Each corner's timing model is written in a session that loads only that corner, because with
# both loaded the fast model takes the slow clock-to-output delays.
$(VIEWS)/mps_slow.lib $(VIEWS)/mps_slow.spef &: $(SCRIPTS)/views.tcl $(SCRIPTS)/post_place.tcl $(SDC) $(B)/6_final.odb
	@mkdir -p $(VIEWS) $(B)/logs
	MPS_VIEW=slow $(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) $< 2>&1 | tee $(B)/logs/views_slow.log

$(VIEWS)/mps_fast.lib $(VIEWS)/mps_fast.spef &: $(SCRIPTS)/views.tcl $(SCRIPTS)/post_place.tcl $(SDC) $(B)/6_final.odb
	@mkdir -p $(VIEWS) $(B)/logs
	MPS_VIEW=fast $(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) $< 2>&1 | tee $(B)/logs/views_fast.log

$(VIEWS)/mps.lef $(VIEWS)/mps.v &: $(SCRIPTS)/views.tcl $(SCRIPTS)/setup.tcl $(B)/6_final.odb $(B)/6_final.v
	@mkdir -p $(VIEWS) $(B)/logs
	MPS_VIEW=abstract $(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) $< 2>&1 | tee $(B)/logs/views_abstract.log

# One SDC for each mode, each written in a session of its own and checked to stand alone
$(VIEWS)/mps_%.sdc: $(SCRIPTS)/views.tcl $(COMMON) flow/mps_%.sdc $(B)/6_final.odb $(VIEWS)/mps_slow.spef $(VIEWS)/mps_fast.spef
	@mkdir -p $(VIEWS) $(B)/logs
	MPS_VIEW=$* MPS_SDC=$(abspath flow/mps_$*.sdc) $(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) $< 2>&1 | tee $(B)/logs/views_$*.log
	tests/views/check_sdc.sh $@ || { rm -f $@; exit 1; }

$(VIEWS)/mps.gds: $(B)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

views: $(foreach f,mps.gds mps.lef mps.v mps_func.sdc mps_shift.sdc mps_slow.lib mps_fast.lib mps_slow.spef mps_fast.spef,$(VIEWS)/$(f))

# Reports for the run record
# The cell table counts each stage's cells by class and origin, the endpoint lists come from the
# views' parasitics with one corner loaded, and the picture is drawn from the routed database.
CELL_STAGES := 1_synth:synthesis 2_1_floorplan:floorplan 3_4_place_detail:placement 4_1_cts:clock_tree 6_final:route

$(B)/reports/cell_table.rst: $(SCRIPTS)/cell_classes.tcl flow/cell_table.py $(foreach s,$(CELL_STAGES),$(B)/$(word 1,$(subst :, ,$(s))).odb)
	rm -f $(B)/reports/cell_table.tsv
	for stage in $(CELL_STAGES); do \
	  CELL_INPUT=$(B)/$${stage%%:*}.odb CELL_STAGE=$${stage##*:} CELL_TABLE=$(B)/reports/cell_table.tsv \
	    $(OPENROAD) -exit -no_init $< > $(B)/logs/cell_table_$${stage##*:}.log 2>&1 || exit 1; \
	done
	$(PYTHON) flow/cell_table.py $(B)/reports/cell_table.tsv > $@

$(B)/reports/endpoints_func_slow_setup.txt: $(SCRIPTS)/endpoints.tcl flow/mps_func.sdc $(B)/6_final.odb $(VIEWS)/mps_slow.spef
	MPS_CORNER=slow MPS_SDC=$(abspath flow/mps_func.sdc) $(OPENROAD) -exit -no_init -threads $(THREADS) $< > $(B)/logs/endpoints_slow.log 2>&1

$(B)/reports/endpoints_func_fast_hold.txt: $(SCRIPTS)/endpoints.tcl flow/mps_func.sdc $(B)/6_final.odb $(VIEWS)/mps_fast.spef
	MPS_CORNER=fast MPS_SDC=$(abspath flow/mps_func.sdc) $(OPENROAD) -exit -no_init -threads $(THREADS) $< > $(B)/logs/endpoints_fast.log 2>&1

$(B)/reports/congestion.txt: $(B)/5_1_grt.odb
	grep -A10 'Final congestion report' $(B)/logs/5_1_grt.log > $@

$(B)/6_final.png: $(SCRIPTS)/route_boxes.py $(SCRIPTS)/layout_picture.py $(B)/6_final.odb
	$(OPENROAD) -python -exit $(SCRIPTS)/route_boxes.py 2>&1 | tee $(B)/logs/route_boxes.log
	$(KLAYOUT) -zz -r $(SCRIPTS)/layout_picture.py -rd boxes_file=$(B)/6_final_boxes.tsv \
	  -rd png_file=$@ -rd width=1200 -rd height=756

.PHONY: reports
reports: $(B)/reports/cell_table.rst $(B)/reports/endpoints_func_slow_setup.txt $(B)/reports/endpoints_func_fast_hold.txt \
  $(B)/reports/congestion.txt $(B)/6_final.png

# Integration tables
# Written into doc/ from the views of a finished run; RUN names that run in the file's first line.
.PHONY: integration-tables
integration-tables: $(foreach f,mps.lef mps_slow.lib mps_fast.lib mps_func.sdc mps_shift.sdc,$(VIEWS)/$(f)) $(B)/reports/clock_report_final.txt
	@test -n "$(RUN)" || { echo "integration-tables: set RUN to the run that built the views"; exit 1; }
	$(PYTHON) flow/integration_tables.py $(B) doc/integration_tables.rst --run "$(RUN)"

# Outline, pins, pin shapes and pin order of the views' abstract against an earlier release's
.PHONY: compare-lef
compare-lef: $(VIEWS)/mps.lef
	@test -n "$(OLD_LEF)" || { echo "compare-lef: set OLD_LEF to the earlier release's mps.lef"; exit 1; }
	$(PYTHON) flow/compare_lef.py $(OLD_LEF) $(VIEWS)/mps.lef

# Layers and top-level placements of two GDS files, the mask list of a metal-only ECO
GDS_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech

.PHONY: compare-gds
compare-gds:
	@test -n "$(OLD)" -a -n "$(NEW)" -a -n "$(OUT)" || { echo "compare-gds: set OLD and NEW to the GDS files and OUT to the table"; exit 1; }
	@test -n "$(KLAYOUT_PYTHON)" || { echo "compare-gds: no Python here imports the klayout module"; exit 1; }
	$(KLAYOUT_PYTHON) flow/compare_gds.py $(OLD) $(NEW) --out $(OUT) --tech $(GDS_TECH) --threads $(THREADS)

# Spare-cell list of the routed database; RUN names the run that built it
.PHONY: spare-list
spare-list: $(B)/6_final.odb
	@test -n "$(RUN)" || { echo "spare-list: set RUN to the run that built the database"; exit 1; }
	MPS_BUILD=$(B) SPARE_OUT=doc/spare_cells.rst SPARE_RUN="$(RUN)" $(OPENROAD) -python -exit $(SCRIPTS)/spare_list.py

# Register activity in the sustained workload
# The RTL's registers come from Yosys, their value changes from the bench's workload run in
# Verilator with a VCD of the whole design; flow/activity/activity.py counts, for each register
# group, the clk cycles in which it takes a new value.
ACTIVITY := $(B)/activity
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MODELS := $(foreach m,512x64 512x32 256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(m)_c2_bm_bist.v) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_LIBS := $(foreach m,512x64 512x32 256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_typ_1p20V_25C.lib)

$(B)/reports/activity.rst: flow/activity/activity.py flow/activity/activity_top.sv tests/scan/clock_gate_cells.v tb/mps_tb.sv $(RTL)
	@mkdir -p $(ACTIVITY) $(B)/reports
	yosys -q -p "read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -lib $(SRAM_LIBS); read_slang $(DESIGN_FILES) --top mps; hierarchy -top mps; proc; opt_clean; \
	  memory -nomap; write_json $(ACTIVITY)/rtl.json" > $(ACTIVITY)/yosys.log 2>&1
	verilator --binary --timing --timescale 1ns/1ps --trace -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module activity_top \
	  -Mdir $(ACTIVITY)/obj -j $(THREADS) tests/scan/clock_gate_cells.v $(SRAM_MODELS) $(DESIGN_FILES) \
	  tb/mps_tb.sv flow/activity/activity_top.sv > $(ACTIVITY)/verilator.log 2>&1
	$(ACTIVITY)/obj/Vactivity_top +verilator+seed+1 +test=workload +vcd=$(ACTIVITY)/workload.vcd \
	  +period_ns=8.68 > $(ACTIVITY)/workload.log 2>&1
	grep -q "^BENCH PASS" $(ACTIVITY)/workload.log
	$(PYTHON) flow/activity/activity.py $(ACTIVITY)/rtl.json $(ACTIVITY)/workload.vcd $@.new \
	  --run "the workload run at $$(git rev-parse --short HEAD 2>/dev/null || echo 'an unknown commit')"
	rm -f $(ACTIVITY)/workload.vcd
	mv $@.new $@

.PHONY: activity
activity: $(B)/reports/activity.rst

# Power breakdown
# The sign-off's power report of the whole run, summed by register group and by the tree's
# levels and cells
POWER_REPORT ?= $(CI_OUT)/full/power/instances.tsv

$(B)/reports/tree_levels.tsv: $(SCRIPTS)/write_tree_levels.tcl $(SCRIPTS)/tree_levels.tcl $(B)/6_final.odb
	@mkdir -p $(B)/reports
	TREE_INPUT=$(B)/6_final.odb TREE_OUTPUT=$@.new $(OPENROAD) -exit -no_init $< > $(B)/logs/tree_levels.log 2>&1
	mv $@.new $@

.PHONY: power-table
power-table: $(B)/reports/tree_levels.tsv
	@test -f $(POWER_REPORT) || { echo "power-table: $(POWER_REPORT) does not exist"; exit 1; }
	$(PYTHON) flow/power_table.py $(POWER_REPORT) $< $(B)/reports/power_table.rst \
	  --run "$(POWER_REPORT) at $$(git rev-parse --short HEAD 2>/dev/null || echo 'an unknown commit')"

# Hold repair cells by the pin that each chain of them ends on
$(B)/reports/hold_cells.rst: $(SCRIPTS)/hold_cells.tcl $(B)/6_final.odb
	@mkdir -p $(B)/reports
	HOLD_INPUT=$(B)/6_final.odb HOLD_OUTPUT=$@.new \
	  HOLD_RUN="Database of the build at $$(git rev-parse --short HEAD 2>/dev/null || echo 'an unknown commit')." \
	  $(OPENROAD) -exit -no_init $(SCRIPTS)/hold_cells.tcl > $(B)/logs/hold_cells.log 2>&1
	mv $@.new $@

.PHONY: hold-cells
hold-cells: $(B)/reports/hold_cells.rst

# Electrical repair buffers by repair and by the root driver of their net
$(B)/reports/repair_buffers.rst: $(SCRIPTS)/repair_buffers.tcl $(B)/6_final.odb
	@mkdir -p $(B)/reports
	REPAIR_INPUT=$(B)/6_final.odb REPAIR_OUTPUT=$@.new \
	  REPAIR_RUN="Database of the build at $$(git rev-parse --short HEAD 2>/dev/null || echo 'an unknown commit')." \
	  $(OPENROAD) -exit -no_init $(SCRIPTS)/repair_buffers.tcl > $(B)/logs/repair_buffers.log 2>&1
	mv $@.new $@

.PHONY: repair-buffers
repair-buffers: $(B)/reports/repair_buffers.rst
