# Sonar receive block

THREADS ?= 8
BUILD := build
LEVELS := channel_slice sonar_rx
export THREADS

include tools/tools.mk

.PHONY: all $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) groute-$(level) views-$(level)) clean FORCE
all: finish-channel_slice finish-sonar_rx

rtl_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
bench_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['bench']['files']))")

# Refresh a stamp only when the hash of its inputs changes, so that stages follow content rather than dates
STAMP = mkdir -p $(@D) && { sha256sum $(filter-out FORCE,$^); echo "$(STAMP_NOTE)"; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi

FLOW_COMMON := tools/tools.mk flow/libraries.tcl flow/wires.tcl flow/macro_pins.tcl $(BUDGET_PATHS) constraints/channel_slice_budgets.tsv
WIRE_RULES := flow/wire_rules.tcl flow/wire_rule_nets.tcl

# Stages of one level
define level_rules
$(BUILD)/$(1)/synth.stamp: private STAMP_NOTE = clock gates: $(5)
$(BUILD)/$(1)/synth.stamp: $(call rtl_files,$(1)) tools/synth.tcl constraints/$(1)_func.sdc $(2) FORCE
	@$$(STAMP)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $$(@D)
	@printf '%s\n' $(call rtl_files,$(1)) > $$(@D)/files.txt
	@echo "synth: $(1)"
	@rm -rf $$(@D)/stages $$(@D)/hints
	$$(SYNTH) $(1) $$(@D) constraints/$(1)_func.sdc $$(@D)/files.txt "$(3)" $$(THREADS) $(5) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
	@grep -E '$$(SYNTH_SUMMARY)' $$(@D)/synth.log

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth/$(1).v flow/floorplan.tcl flow/scan_swap.tcl flow/tracks.tcl \
		flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl $(wildcard flow/$(1)/straps.tcl) $(FLOW_COMMON) $(4) FORCE
	@$$(STAMP)

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	@echo "floorplan: $(1)"
	LEVEL=$(1) $$(PNR) $(BUILD)/$(1)/1_floorplan.log flow/floorplan.tcl > /dev/null

$(BUILD)/$(1)/grid.stamp: $(BUILD)/$(1)/1_floorplan.odb flow/power_grid.tcl flow/$(1)/grid.tcl \
		$(wildcard flow/$(1)/grid_additions.tcl flow/$(1)/straps.tcl) $(FLOW_COMMON) FORCE
	@$$(STAMP)

$(BUILD)/$(1)/2_grid.odb: $(BUILD)/$(1)/grid.stamp
	@echo "grid: $(1)"
	LEVEL=$(1) $$(PNR) $(BUILD)/$(1)/2_grid.log flow/power_grid.tcl > /dev/null

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/2_grid.odb flow/place.tcl flow/place_captures.tcl flow/reset_tree.tcl flow/scan_stitch.tcl flow/first_stages.tcl flow/report_timing.tcl \
		flow/spare_cells.tcl flow/$(1)/settings.tcl constraints/$(1)_func.sdc constraints/$(1)_scan.sdc $(FLOW_COMMON) FORCE
	@$$(STAMP)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/place.stamp
	@echo "place: $(1)"
	LEVEL=$(1) $$(PNR) $(BUILD)/$(1)/3_place.log flow/place.tcl > /dev/null
	@grep -E '^(worst slack|tns)' $(BUILD)/$(1)/reports/place_slack.rpt
	LEVEL=$(1) MODE=scan $$(PNR) $(BUILD)/$(1)/3_place_scan.log flow/report_timing.tcl > /dev/null
	@sed 's/^/scan: /' $(BUILD)/$(1)/reports/place_scan_slack.rpt

$(BUILD)/$(1)/groute.stamp: $(BUILD)/$(1)/3_place.odb flow/global_route.tcl flow/$(1)/settings.tcl \
		constraints/$(1)_func.sdc $(FLOW_COMMON) FORCE
	@$$(STAMP)

$(BUILD)/$(1)/4_groute.odb: $(BUILD)/$(1)/groute.stamp
	@echo "groute: $(1)"
	LEVEL=$(1) $$(PNR) $(BUILD)/$(1)/4_groute.log flow/global_route.tcl > /dev/null
	@sed -n '/Final congestion report/,/^Total/p' $(BUILD)/$(1)/4_groute.log > $(BUILD)/$(1)/reports/groute_layers.rpt
	@cat $(BUILD)/$(1)/reports/groute_layers.rpt
	@grep -E '^(worst slack|tns)' $(BUILD)/$(1)/reports/groute_slack.rpt

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
floorplan-$(1): $(BUILD)/$(1)/2_grid.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
groute-$(1): $(BUILD)/$(1)/4_groute.odb
endef

# Slice abstract and timing views from placement
SLICE_VIEWS := $(BUILD)/channel_slice/views/channel_slice.lef \
	$(foreach corner,slow typ fast,$(BUILD)/channel_slice/views/channel_slice_$(corner).lib)

# The top reads the slice's routed hand-off views, which sign-off reads too
SLICE_HANDOFF := $(BUILD)/channel_slice/final/channel_slice.lef \
	$(foreach corner,slow typ fast,$(BUILD)/channel_slice/final/channel_slice_$(corner).lib)

# Neither level takes inferred clock gates, since they saved no area or slack once placed
$(eval $(call level_rules,channel_slice,,,,plain))
$(eval $(call level_rules,sonar_rx,$(BUILD)/channel_slice/final/channel_slice_slow.lib,channel_slice,$(SLICE_HANDOFF),plain))

# Slice views, one session a corner
$(BUILD)/channel_slice/views.stamp: $(BUILD)/channel_slice/3_place.odb flow/views.tcl constraints/channel_slice_func.sdc $(FLOW_COMMON) FORCE
	@$(STAMP)

$(SLICE_VIEWS) &: $(BUILD)/channel_slice/views.stamp
	@mkdir -p $(BUILD)/channel_slice/views
	@for corner in slow typ fast; do \
		echo "views: channel_slice $$corner"; \
		LEVEL=channel_slice CORNER=$$corner $(PNR) $(BUILD)/channel_slice/views/$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done

views-channel_slice: $(SLICE_VIEWS)
views-sonar_rx:
	@echo "views: sonar_rx is the top and has no views of its own"

# Slice back end: clock tree, detailed routing, routed repair and hand-off views
# Each stage runs at the slow and fast corners together.
SLICE := $(BUILD)/channel_slice
SLICE_BACK_END := flow/clock_report.tcl flow/channel_slice/settings.tcl constraints/channel_slice_func.sdc $(FLOW_COMMON)
SLICE_FINAL := $(addprefix $(SLICE)/final/channel_slice,.def .gds .lef .v _func.sdc _scan.sdc) \
	$(foreach corner,slow typ fast,$(SLICE)/final/channel_slice_$(corner).lib $(SLICE)/final/channel_slice_$(corner).spef \
	$(SLICE)/final/channel_slice_$(corner).latency)

$(SLICE)/cts.stamp: $(SLICE)/4_groute.odb flow/clock_tree.tcl $(SLICE_BACK_END) FORCE
	@$(STAMP)

$(SLICE)/5_cts.odb: $(SLICE)/cts.stamp
	@echo "cts: channel_slice"
	LEVEL=channel_slice CORNERS="slow fast" $(PNR) $(SLICE)/5_cts.log flow/clock_tree.tcl > /dev/null
	@grep -E '^cts: ' $(SLICE)/5_cts.log
	@cat $(SLICE)/reports/cts_clocks.rpt

$(SLICE)/route.stamp: $(SLICE)/5_cts.odb flow/route.tcl $(WIRE_RULES) $(SLICE_BACK_END) FORCE
	@$(STAMP)

$(SLICE)/6_route.odb: $(SLICE)/route.stamp
	@echo "route: channel_slice"
	LEVEL=channel_slice CORNERS="slow fast" $(PNR) $(SLICE)/6_route.log flow/route.tcl > /dev/null
	@sed -n '/Final congestion report/,/^Total/p' $(SLICE)/6_route.log
	@grep -E '^route: |Number of violations|ANT-000[12]' $(SLICE)/6_route.log | tail -5

$(SLICE)/eco.stamp: $(SLICE)/6_route.odb flow/eco.tcl flow/parasitics.tcl $(WIRE_RULES) $(SLICE_BACK_END) FORCE
	@$(STAMP)

$(SLICE)/7_eco.odb: $(SLICE)/eco.stamp
	@echo "eco: channel_slice"
	LEVEL=channel_slice CORNERS="slow fast" $(PNR) $(SLICE)/7_eco.log flow/eco.tcl > /dev/null
	@grep -E '^eco: |Number of violations|ANT-000[12]' $(SLICE)/7_eco.log | tail -7

$(SLICE)/finish.stamp: $(SLICE)/7_eco.odb flow/finish.tcl flow/parasitics.tcl flow/merge_gds.py constraints/channel_slice_scan.sdc \
		$(SLICE_BACK_END) FORCE
	@$(STAMP)

# Views and parasitics one corner a session, then the stream of the final DEF with the kit's cells and SRAM
$(SLICE_FINAL) &: $(SLICE)/finish.stamp
	@mkdir -p $(SLICE)/final
	@for corner in slow typ fast; do \
		echo "finish: channel_slice $$corner"; \
		LEVEL=channel_slice CORNER=$$corner $(PNR) $(SLICE)/final/$$corner.log flow/finish.tcl > /dev/null || exit 1; \
	done
	python3 flow/merge_gds.py channel_slice $(SLICE)/final/channel_slice.def $(SLICE)/final/channel_slice.gds

.PHONY: cts-channel_slice route-channel_slice eco-channel_slice finish-channel_slice picture-final-channel_slice
cts-channel_slice: $(SLICE)/5_cts.odb
route-channel_slice: $(SLICE)/6_route.odb
eco-channel_slice: $(SLICE)/7_eco.odb
finish-channel_slice: $(SLICE_FINAL)

# Layout picture of the final slice
picture-final-channel_slice: $(SLICE)/final/channel_slice.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=channel_slice DEF=$(SLICE)/final/channel_slice.def PICTURE=$(SLICE)/reports/final.png \
		openroad -exit -no_splash scripts/layout_picture.tcl > $(SLICE)/final_picture.log 2>&1 || (tail -3 $(SLICE)/final_picture.log; exit 1)
	@grep '^picture:' $(SLICE)/final_picture.log

# Top back end: clock tree, detailed routing, routed repair, hand-off views and GDS
# Each stage runs at the slow and fast corners together.
TOP := $(BUILD)/sonar_rx
TOP_BACK_END := flow/clock_report.tcl flow/sonar_rx/settings.tcl constraints/sonar_rx_func.sdc $(FLOW_COMMON) $(SLICE_HANDOFF) \
	$(foreach corner,slow fast,$(SLICE)/final/channel_slice_$(corner).latency)
TOP_FINAL := $(addprefix $(TOP)/final/sonar_rx,.def .gds .lef .v _func.sdc _scan.sdc) \
	$(foreach corner,slow typ fast,$(TOP)/final/sonar_rx_$(corner).lib $(TOP)/final/sonar_rx_$(corner).spef)

$(TOP)/cts.stamp: $(TOP)/4_groute.odb flow/clock_tree.tcl flow/slice_clock.tcl $(TOP_BACK_END) FORCE
	@$(STAMP)

$(TOP)/5_cts.odb: $(TOP)/cts.stamp
	@echo "cts: sonar_rx"
	LEVEL=sonar_rx CORNERS="slow fast" $(PNR) $(TOP)/5_cts.log flow/clock_tree.tcl > /dev/null
	@grep -E '^cts: ' $(TOP)/5_cts.log
	@cat $(TOP)/reports/cts_clocks.rpt

$(TOP)/route.stamp: $(TOP)/5_cts.odb flow/route.tcl $(WIRE_RULES) $(TOP_BACK_END) FORCE
	@$(STAMP)

$(TOP)/6_route.odb: $(TOP)/route.stamp
	@echo "route: sonar_rx"
	LEVEL=sonar_rx CORNERS="slow fast" $(PNR) $(TOP)/6_route.log flow/route.tcl > /dev/null
	@sed -n '/Final congestion report/,/^Total/p' $(TOP)/6_route.log
	@grep -E '^route: |Number of violations|ANT-000[12]' $(TOP)/6_route.log | tail -5

$(TOP)/eco.stamp: $(TOP)/6_route.odb flow/eco.tcl flow/parasitics.tcl $(WIRE_RULES) $(TOP_BACK_END) FORCE
	@$(STAMP)

$(TOP)/7_eco.odb: $(TOP)/eco.stamp
	@echo "eco: sonar_rx"
	LEVEL=sonar_rx CORNERS="slow fast" $(PNR) $(TOP)/7_eco.log flow/eco.tcl > /dev/null
	@grep -E '^eco: |Number of violations|ANT-000[12]' $(TOP)/7_eco.log | tail -7

# The top's last routed stage
TOP_ROUTED_STAGE := 7_eco
TOP_ROUTED := $(TOP)/$(TOP_ROUTED_STAGE).odb

$(TOP)/finish.stamp: $(TOP_ROUTED) flow/finish.tcl flow/parasitics.tcl flow/merge_gds.py constraints/sonar_rx_scan.sdc \
		$(SLICE)/final/channel_slice.gds $(TOP_BACK_END) FORCE
	@$(STAMP)

# Views and parasitics one corner a session, then the stream of the final DEF with the kit's cells and SRAMs and the
# slice's GDS
$(TOP_FINAL) &: $(TOP)/finish.stamp
	@mkdir -p $(TOP)/final
	@for corner in slow typ fast; do \
		echo "finish: sonar_rx $$corner"; \
		LEVEL=sonar_rx STAGE=$(TOP_ROUTED_STAGE) CORNER=$$corner $(PNR) $(TOP)/final/$$corner.log flow/finish.tcl > /dev/null || exit 1; \
	done
	python3 flow/merge_gds.py sonar_rx $(TOP)/final/sonar_rx.def $(TOP)/final/sonar_rx.gds \
		$(SLICE)/final/channel_slice.lef $(SLICE)/final/channel_slice.gds

.PHONY: cts-sonar_rx route-sonar_rx eco-sonar_rx finish-sonar_rx
cts-sonar_rx: $(TOP)/5_cts.odb
route-sonar_rx: $(TOP)/6_route.odb
eco-sonar_rx: $(TOP)/7_eco.odb
finish-sonar_rx: $(TOP_FINAL)

clean:
	rm -rf $(BUILD)/channel_slice $(BUILD)/sonar_rx

# Floorplan and scan check of the placed design
.PHONY: $(foreach level,$(LEVELS),check-floorplan-$(level) early-$(level)) check-floorplan-bad
$(foreach level,$(LEVELS),check-floorplan-$(level)): check-floorplan-%: $(BUILD)/%/3_place.odb scripts/check_floorplan.tcl scripts/spares.tcl \
		flow/first_stages.tcl
	LEVEL=$* $(PNR) $(BUILD)/$*/check_floorplan.log scripts/check_floorplan.tcl > /dev/null || (grep '^check:' $(BUILD)/$*/check_floorplan.log; exit 1)
	@grep '^check:' $(BUILD)/$*/check_floorplan.log

# The check must refuse a slice with a turned SRAM, a stray pin, an open chain, a design flop named as a spare and a
# layer too many
check-floorplan-bad: $(BUILD)/channel_slice/3_place.odb scripts/check_floorplan.tcl scripts/spares.tcl tests/cases/floorplan_bad_slice.tcl
	@if LEVEL=channel_slice CASE=tests/cases/floorplan_bad_slice.tcl $(PNR) $(BUILD)/channel_slice/check_floorplan_bad.log \
		scripts/check_floorplan.tcl > /dev/null; then \
		grep '^check:' $(BUILD)/channel_slice/check_floorplan_bad.log; echo "check-floorplan-bad: the broken case passed"; exit 1; \
	elif grep -Eq '^check: [1-9][0-9]* failed' $(BUILD)/channel_slice/check_floorplan_bad.log && \
		grep -q '^check: FAIL check_floorplan.channel_slice.spares ' $(BUILD)/channel_slice/check_floorplan_bad.log; then \
		grep '^check:' $(BUILD)/channel_slice/check_floorplan_bad.log; echo "check-floorplan-bad: refused as it should be"; \
	else tail -3 $(BUILD)/channel_slice/check_floorplan_bad.log; echo "check-floorplan-bad: the check did not run"; exit 1; fi

# Lists of the spare cells in the final layouts
.PHONY: spare-lists $(foreach level,$(LEVELS),spare-list-$(level))
spare-lists: $(foreach level,$(LEVELS),spare-list-$(level))
spare-list-channel_slice: $(SLICE)/final/channel_slice.def scripts/spare_list.py
	python3 scripts/spare_list.py channel_slice $(SLICE)/final/channel_slice.def runs/spare_cells_channel_slice.txt
spare-list-sonar_rx: $(TOP)/final/sonar_rx.def scripts/spare_list.py
	python3 scripts/spare_list.py sonar_rx $(TOP)/final/sonar_rx.def runs/spare_cells_sonar_rx.txt

# Layout picture after global route
.PHONY: $(foreach level,$(LEVELS),picture-$(level))
$(foreach level,$(LEVELS),picture-$(level)): picture-%: $(BUILD)/%/4_groute.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF=$(BUILD)/$*/4_groute.def PICTURE=$(BUILD)/$*/reports/layout.png \
		openroad -exit -no_splash scripts/layout_picture.tcl > $(BUILD)/$*/picture.log 2>&1 || (tail -3 $(BUILD)/$*/picture.log; exit 1)
	@grep '^picture:' $(BUILD)/$*/picture.log

# Pictures for the run record, drawn from the final DEFs
.PHONY: run-pictures
run-pictures: $(SLICE)/final/channel_slice.def $(TOP)/final/sonar_rx.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=channel_slice DEF=$(SLICE)/final/channel_slice.def WIDTH=480 \
		PICTURE=runs/channel_slice_final.png openroad -exit -no_splash scripts/layout_picture.tcl > $(BUILD)/run_pictures.log 2>&1
	QT_QPA_PLATFORM=offscreen LEVEL=sonar_rx DEF=$(TOP)/final/sonar_rx.def WIDTH=900 \
		PICTURE=runs/sonar_rx_final.png openroad -exit -no_splash scripts/layout_picture.tcl >> $(BUILD)/run_pictures.log 2>&1

# Constraint and tap checks of the sign-off command on the placed DEF
$(foreach level,$(LEVELS),early-$(level)): early-%: $(BUILD)/%/3_place.odb
	signoff run signoff/$*.toml --early $(BUILD)/$*/3_place.def --out $(BUILD)/flow/early_$*

# Scan shift simulation through every chain, and the four-state reset simulation
.PHONY: scan-shift-channel_slice scan-shift-sonar_rx scan-shift-bad four-state four-state-bad
export SIM_NETLIST_OPTIONS
scan-shift-channel_slice: $(BUILD)/channel_slice/3_place.odb
	scripts/scan_shift.sh channel_slice
scan-shift-sonar_rx: $(BUILD)/channel_slice/3_place.odb $(BUILD)/sonar_rx/3_place.odb
	scripts/scan_shift.sh sonar_rx
four-state: $(BUILD)/channel_slice/3_place.odb $(BUILD)/sonar_rx/3_place.odb
	scripts/four_state.sh

# Each check must refuse its broken case with exit 1, since 2 means that it could not run
scan-shift-bad: $(BUILD)/channel_slice/3_place.odb
	@CASE=tests/cases/scan_open_link.tcl scripts/scan_shift.sh channel_slice; status=$$?; \
	if [ $$status -eq 1 ]; then echo "scan-shift-bad: refused as it should be"; \
	elif [ $$status -eq 0 ]; then echo "scan-shift-bad: the broken case passed"; exit 1; \
	else echo "scan-shift-bad: the check did not run"; exit 1; fi
four-state-bad: $(BUILD)/channel_slice/3_place.odb $(BUILD)/sonar_rx/3_place.odb
	@CASE=tests/cases/four_state_no_reset.tcl scripts/four_state.sh; status=$$?; \
	if [ $$status -eq 1 ]; then echo "four-state-bad: refused as it should be"; \
	elif [ $$status -eq 0 ]; then echo "four-state-bad: the broken case passed"; exit 1; \
	else echo "four-state-bad: the check did not run"; exit 1; fi

# Equivalence of the slice's last netlist with its RTL, and a swapped gate that it must refuse
.PHONY: equiv-channel_slice equiv-bad
equiv-channel_slice: $(SLICE_FINAL)
	$(EQUIV_LEVEL) channel_slice $(BUILD)/channel_slice/final/channel_slice.v sonar_clk ""
equiv-bad: $(SLICE_FINAL) tests/cases/equiv_swapped_gate.py
	@python3 tests/cases/equiv_swapped_gate.py $(BUILD)/channel_slice/final/channel_slice.v $(BUILD)/equiv_bad.v
	@if $(EQUIV_LEVEL) channel_slice $(BUILD)/equiv_bad.v sonar_clk ""; then \
		echo "equiv-bad: the swapped gate passed"; exit 1; \
	else echo "equiv-bad: refused as it should be"; fi

# The crossbar's queue assertion must fire on a copy of the RTL whose every push repeats a cycle later
KIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v) \
	$(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
QUEUE_BAD := $(BUILD)/own/queue_free_bad

.PHONY: queue-free-bad
queue-free-bad: tests/cases/xbar_second_push.py
	@rm -rf $(QUEUE_BAD) && mkdir -p $(QUEUE_BAD)
	@python3 tests/cases/xbar_second_push.py rtl/tile_xbar.sv $(QUEUE_BAD)/tile_xbar.sv
	@printf '%s\n' $(KIT_MODELS) $(subst rtl/tile_xbar.sv,$(QUEUE_BAD)/tile_xbar.sv,$(call rtl_files,sonar_rx)) \
		$(call bench_files,sonar_rx) > $(QUEUE_BAD)/files.f
	@echo "queue-free-bad: running the skew run on the copy"
	@$(SIM) -f $(QUEUE_BAD)/files.f --top sonar_rx_tb --seed 1 $(SIM_RTL_OPTIONS) +define+FUNCTIONAL \
		+test=skew +period_ns=7.692 > $(QUEUE_BAD)/skew.log 2>&1; status=$$?; \
	failures=$$(grep -c 'Scope: .*\.queue_free' $(QUEUE_BAD)/skew.log); \
	if [ $$status -ne 0 ] && [ $$failures -gt 0 ]; then echo "queue-free-bad: refused as it should be ($$failures assertion failures)"; \
	elif [ $$status -eq 0 ]; then echo "queue-free-bad: the broken case passed"; exit 1; \
	else tail -3 $(QUEUE_BAD)/skew.log; echo "queue-free-bad: the bench did not run"; exit 1; fi

# The output and history-write assertions must fire on a copy of the slice that reports each output twice and lets
# its newest tap change during the schedule
HOLD_BAD := $(BUILD)/own/output_hold_bad

.PHONY: output-hold-bad
output-hold-bad: tests/cases/output_hold_broken.py
	@rm -rf $(HOLD_BAD) && mkdir -p $(HOLD_BAD)
	@python3 tests/cases/output_hold_broken.py rtl/slice_output.sv rtl/slice_fir_ctrl.sv $(HOLD_BAD)
	@printf '%s\n' $(KIT_MODELS) $(subst rtl/slice_fir_ctrl.sv,$(HOLD_BAD)/slice_fir_ctrl.sv,$(subst \
		rtl/slice_output.sv,$(HOLD_BAD)/slice_output.sv,$(call rtl_files,sonar_rx))) $(call bench_files,sonar_rx) \
		> $(HOLD_BAD)/files.f
	@echo "output-hold-bad: running the workload run on the copy"
	@$(SIM) -f $(HOLD_BAD)/files.f --top sonar_rx_tb --seed 1 $(SIM_RTL_OPTIONS) +define+FUNCTIONAL \
		+test=workload +period_ns=7.692 > $(HOLD_BAD)/workload.log 2>&1; status=$$?; \
	missing=""; for name in output_spacing newest_held write_held; do \
		grep -q "Scope: .*\.$$name" $(HOLD_BAD)/workload.log || missing="$$missing $$name"; \
	done; \
	if [ $$status -ne 0 ] && [ -z "$$missing" ]; then echo "output-hold-bad: refused as it should be by all three assertions"; \
	elif [ $$status -eq 0 ]; then echo "output-hold-bad: the broken case passed"; exit 1; \
	else tail -3 $(HOLD_BAD)/workload.log; echo "output-hold-bad: no failure of$$missing"; exit 1; fi

# Flow gate on the last routed database: macros, supplies, unrouted nets, router markers, wire rule, slack at both corners
.PHONY: $(foreach level,$(LEVELS),gate-$(level)) gate-bad gate-rule-bad gate-overflow-bad
$(foreach level,$(LEVELS),gate-$(level)): gate-%: $(BUILD)/%/7_eco.odb scripts/flow_gate.tcl flow/wire_rule_nets.tcl $(ROUTE_LOG)
	@for corner in slow fast; do \
		LEVEL=$* CORNER=$$corner $(PNR) $(BUILD)/$*/gate_$$corner.log scripts/flow_gate.tcl > /dev/null; status=$$?; \
		grep '^gate:' $(BUILD)/$*/gate_$$corner.log || { echo "gate: $* $$corner did not run"; exit 1; }; \
		[ $$status -eq 0 ] || exit 1; \
	done

# The gate must refuse a slice with a cut wire and a floating supply pin
gate-bad: $(BUILD)/channel_slice/7_eco.odb scripts/flow_gate.tcl tests/cases/gate_cut_wire.tcl
	@if LEVEL=channel_slice CORNER=slow CASE=tests/cases/gate_cut_wire.tcl $(PNR) $(BUILD)/channel_slice/gate_bad.log \
		scripts/flow_gate.tcl > /dev/null; then \
		grep '^gate:' $(BUILD)/channel_slice/gate_bad.log; echo "gate-bad: the broken case passed"; exit 1; \
	elif grep -Eq '^gate: [1-9][0-9]* failed' $(BUILD)/channel_slice/gate_bad.log; then \
		grep '^gate:' $(BUILD)/channel_slice/gate_bad.log; echo "gate-bad: refused as it should be"; \
	else tail -3 $(BUILD)/channel_slice/gate_bad.log; echo "gate-bad: the check did not run"; exit 1; fi

# The gate must refuse a slice with one net off its wire rule
gate-rule-bad: $(BUILD)/channel_slice/7_eco.odb scripts/flow_gate.tcl flow/wire_rule_nets.tcl tests/cases/gate_rule_dropped.tcl
	@if LEVEL=channel_slice CORNER=slow CASE=tests/cases/gate_rule_dropped.tcl $(PNR) $(BUILD)/channel_slice/gate_rule_bad.log \
		scripts/flow_gate.tcl > /dev/null; then \
		grep '^gate:' $(BUILD)/channel_slice/gate_rule_bad.log; echo "gate-rule-bad: the broken case passed"; exit 1; \
	elif grep -q '^gate: FAIL flow_gate.channel_slice.wire_rule ' $(BUILD)/channel_slice/gate_rule_bad.log; then \
		grep '^gate:' $(BUILD)/channel_slice/gate_rule_bad.log; echo "gate-rule-bad: refused as it should be"; \
	else tail -3 $(BUILD)/channel_slice/gate_rule_bad.log; echo "gate-rule-bad: the check did not run"; exit 1; fi

# The gate must refuse a routing log whose global route ended over capacity (an excerpt of such a log)
gate-overflow-bad: $(BUILD)/channel_slice/7_eco.odb scripts/flow_gate.tcl $(ROUTE_LOG) $(ROUTE_OVERFLOW_EXCERPT)
	@if LEVEL=channel_slice CORNER=slow ROUTE_LOG_FILE=$(ROUTE_OVERFLOW_EXCERPT) PENDING_FILE=/dev/null $(PNR) \
		$(BUILD)/channel_slice/gate_overflow_bad.log scripts/flow_gate.tcl > /dev/null; then \
		grep '^gate:' $(BUILD)/channel_slice/gate_overflow_bad.log; echo "gate-overflow-bad: the broken case passed"; exit 1; \
	elif grep -q '^gate: FAIL flow_gate.channel_slice.route_overflow  *4 gcell edges ' $(BUILD)/channel_slice/gate_overflow_bad.log; then \
		grep '^gate:.*route_overflow' $(BUILD)/channel_slice/gate_overflow_bad.log; echo "gate-overflow-bad: refused as it should be"; \
	else tail -3 $(BUILD)/channel_slice/gate_overflow_bad.log; echo "gate-overflow-bad: the check did not run"; exit 1; fi

# Static drop at the typical corner, by default on the last routed database
# POWER may name a sign-off run's power/instances.tsv, whose instance powers then replace the timer's.
DROP_STAGE ?= 7_eco
.PHONY: $(foreach level,$(LEVELS),drop-$(level))
$(foreach level,$(LEVELS),drop-$(level)): drop-%: $(BUILD)/%/$(DROP_STAGE).odb scripts/static_drop.tcl
	@LEVEL=$* CORNER=typ STAGE=$(DROP_STAGE) POWER=$(POWER) $(PNR) $(BUILD)/$*/static_drop.log scripts/static_drop.tcl \
		> /dev/null || (tail -3 $(BUILD)/$*/static_drop.log; exit 1)
	@grep '^drop:' $(BUILD)/$*/static_drop.log

# Flat timing of both levels, one session for each mode and corner
FLAT := $(BUILD)/flat_timing
FLAT_RUNS := func_slow func_fast scan_slow scan_fast
SIGNOFF_OUT ?= $(BUILD)/signoff
flat_runs = status=0; for run in $(FLAT_RUNS); do \
		$(2) OUT=$(1) MODE=$${run%_*} CORNER=$${run\#*_} $(PNR) $(1)/$$run.log scripts/flat_timing.tcl > /dev/null; result=$$?; \
		grep -E '^flat_timing: (FAIL|OPEN|note|cannot|func |scan )' $(1)/$$run.log; \
		[ $$result -le $$status ] || status=$$result; \
	done; exit $$status

.PHONY: flat-timing flat-timing-signoff flat-timing-bad
flat-timing: $(SLICE_FINAL) $(TOP_FINAL) scripts/flat_timing.tcl
	@mkdir -p $(FLAT)
	@$(call flat_runs,$(FLAT),)

# The same on both levels' sign-off runs, with parasitics extracted at each corner
flat-timing-signoff: scripts/flat_timing.tcl
	@mkdir -p $(FLAT)/signoff
	@$(call flat_runs,$(FLAT)/signoff,TOP_NETLIST=$(SIGNOFF_OUT)/sonar_rx/layout/final.v \
		TOP_SPEF='$(SIGNOFF_OUT)/sonar_rx/parasitics/{corner}.spef' SLICE_NETLIST=$(SIGNOFF_OUT)/channel_slice/layout/final.v \
		SLICE_SPEF='$(SIGNOFF_OUT)/channel_slice/parasitics/{corner}.spef')

# Flat timing must refuse the fast corner at half the clock period
flat-timing-bad: $(SLICE_FINAL) $(TOP_FINAL) scripts/flat_timing.tcl \
		tests/cases/flat_timing_half_period.tcl
	@mkdir -p $(FLAT)/bad
	@CASE=tests/cases/flat_timing_half_period.tcl OUT=$(FLAT)/bad MODE=func CORNER=fast \
		$(PNR) $(FLAT)/bad/func_fast.log scripts/flat_timing.tcl > /dev/null; status=$$?; \
	grep -E '^flat_timing: (FAIL|cannot|func )' $(FLAT)/bad/func_fast.log; \
	if [ $$status -eq 1 ] && grep -q '^flat_timing: FAIL flat_timing.flow.func.fast.setup' $(FLAT)/bad/func_fast.log; then \
		echo "flat-timing-bad: refused as it should be"; \
	elif [ $$status -eq 0 ]; then echo "flat-timing-bad: the broken case passed"; exit 1; \
	else echo "flat-timing-bad: the check did not run or failed elsewhere"; exit 1; fi

# Setup margins behind latch borrowing: each level alone and both flat, at the slow corner in both modes
# Every latch word borrows, so the worst setup slack of each run reads 0. Each run reports the worst endpoint that is
# no latch data pin, the largest borrow in each latch store and the worst path out of it.
MARGINS := $(BUILD)/setup_margins
MARGIN_RUNS := channel_slice_func channel_slice_scan sonar_rx_func sonar_rx_scan flat_func flat_scan
.PHONY: setup-margins setup-margins-bad
setup-margins: $(SLICE_FINAL) $(TOP_FINAL) scripts/setup_margins.tcl
	@mkdir -p $(MARGINS)
	@status=0; failed=""; for run in $(MARGIN_RUNS); do \
		{ LEVEL=$${run%_*} MODE=$${run##*_} CORNER=slow OUT=$(MARGINS) $(PNR) $(MARGINS)/$$run.log \
			scripts/setup_margins.tcl; echo $$? > $(MARGINS)/$$run.status; } | grep --line-buffered '^setup_margins:'; \
		result=$$(cat $(MARGINS)/$$run.status); \
		[ $$result -eq 0 ] || failed="$$failed $$run"; \
		[ $$result -le $$status ] || status=$$result; \
	done; \
	if [ -n "$$failed" ]; then echo "setup-margins: not passed:$$failed (exit $$status)"; else echo "setup-margins: every run passed"; fi; \
	exit $$status

# The margins must refuse the slice with its clock cut to 7 ns, where its worst flop path misses
setup-margins-bad: $(SLICE_FINAL) scripts/setup_margins.tcl tests/cases/setup_margins_short_period.tcl
	@mkdir -p $(MARGINS)/bad
	@CASE=tests/cases/setup_margins_short_period.tcl LEVEL=channel_slice MODE=func CORNER=slow OUT=$(MARGINS)/bad \
		$(PNR) $(MARGINS)/bad/channel_slice_func.log scripts/setup_margins.tcl > /dev/null; status=$$?; \
	grep -E '^setup_margins: (flops|worst|cannot|channel_slice func)' $(MARGINS)/bad/channel_slice_func.log; \
	if [ $$status -eq 1 ] && grep -Eq '^setup_margins: flops .* FAIL$$' $(MARGINS)/bad/channel_slice_func.log; then \
		echo "setup-margins-bad: refused as it should be"; \
	elif [ $$status -eq 0 ]; then echo "setup-margins-bad: the broken case passed"; exit 1; \
	else echo "setup-margins-bad: the check did not run or did not refuse a flop"; exit 1; fi

# Slice budgets at the four slice positions of the top, one session for each mode and corner
# The top must meet the slice's own constraint set at every position, late and early, with no margin negative.
BUDGETS := $(BUILD)/slice_budgets
BUDGET_RUNS := func_slow func_fast scan_slow scan_fast
.PHONY: slice-budgets slice-budgets-bad slice-constraints slice-constraints-check slice-constraints-bad
slice-budgets: $(SLICE_FINAL) $(TOP_FINAL) scripts/slice_budgets.tcl scripts/slice_budget_table.py
	@mkdir -p $(BUDGETS)
	@status=0; for run in $(BUDGET_RUNS); do \
		OUT=$(BUDGETS) MODE=$${run%_*} CORNER=$${run#*_} $(PNR) $(BUDGETS)/$$run.log scripts/slice_budgets.tcl > /dev/null; result=$$?; \
		grep -E '^slice_budgets: (FAIL|OPEN|cannot|func |scan |u_slice[0-3] facing)' $(BUDGETS)/$$run.log || result=2; \
		[ $$result -le $$status ] || status=$$result; \
	done; \
	python3 scripts/slice_budget_table.py $(addprefix $(BUDGETS)/,$(addsuffix .tsv,$(BUDGET_RUNS))) > $(BUDGETS)/margins.txt || status=2; \
	cat $(BUDGETS)/margins.txt; exit $$status

# Write the slice's constraints of both modes from its budget table
slice-constraints:
	python3 scripts/slice_constraints.py

# The committed constraints and the sign-off configuration must match the budget table
slice-constraints-check:
	@python3 scripts/slice_constraints.py --check

# The comparison must refuse a copy of the constraints with one budget changed
slice-constraints-bad: tests/cases/slice_constraints_edited.py
	@rm -rf $(BUILD)/own/slice_constraints_bad && mkdir -p $(BUILD)/own/slice_constraints_bad
	@python3 tests/cases/slice_constraints_edited.py constraints $(BUILD)/own/slice_constraints_bad
	@python3 scripts/slice_constraints.py --check --out $(BUILD)/own/slice_constraints_bad; status=$$?; \
	if [ $$status -eq 1 ]; then echo "slice-constraints-bad: refused as it should be"; \
	elif [ $$status -eq 0 ]; then echo "slice-constraints-bad: the edited copy passed"; exit 1; \
	else echo "slice-constraints-bad: the check did not run"; exit 1; fi

# The budget check must refuse configuration inputs held to 1 ns, which pass with their own budget
slice-budgets-bad: $(SLICE_FINAL) $(TOP_FINAL) scripts/slice_budgets.tcl tests/cases/slice_budgets_short_config.tcl
	@mkdir -p $(BUDGETS)/bad
	@CASE=tests/cases/slice_budgets_short_config.tcl OUT=$(BUDGETS)/bad MODE=func CORNER=slow \
		$(PNR) $(BUDGETS)/bad/func_slow.log scripts/slice_budgets.tcl > /dev/null; status=$$?; \
	grep -E '^slice_budgets: (FAIL .*cfg_|cannot|func )' $(BUDGETS)/bad/func_slow.log; \
	if [ $$status -eq 1 ] && grep -q '^slice_budgets: FAIL func slow u_slice[0-3] cfg_\* late' $(BUDGETS)/bad/func_slow.log; then \
		echo "slice-budgets-bad: refused as it should be"; \
	elif [ $$status -eq 0 ]; then echo "slice-budgets-bad: the broken case passed"; exit 1; \
	else echo "slice-budgets-bad: the check did not run or did not refuse the configuration inputs"; exit 1; fi

# DC current density from the current files of a sign-off run
.PHONY: $(foreach level,$(LEVELS),current-density-$(level)) current-density-bad
current-density-channel_slice:
	python3 scripts/current_density.py $(SIGNOFF_OUT)/channel_slice
current-density-sonar_rx:
	python3 scripts/current_density.py $(SIGNOFF_OUT)/sonar_rx --macro-lef $(SLICE)/final/channel_slice.lef

# The current density check must refuse a segment at ten times its limit
current-density-bad:
	@python3 scripts/current_density.py $(SIGNOFF_OUT)/channel_slice --current tests/cases/current_density_over.csv; status=$$?; \
	if [ $$status -eq 1 ]; then echo "current-density-bad: refused as it should be"; \
	elif [ $$status -eq 0 ]; then echo "current-density-bad: the broken case passed"; exit 1; \
	else echo "current-density-bad: the check did not run"; exit 1; fi

# Antenna check of the top's merged GDS, slices included, on a stricter reading of the kit's antenna rules
.PHONY: strict-antenna strict-antenna-bad
strict-antenna: $(TOP)/final/sonar_rx.gds scripts/strict_antenna.sh
	@THREADS=$(THREADS) scripts/strict_antenna.sh $(TOP)/final/sonar_rx.gds sonar_rx $(BUILD)/strict_antenna

# The antenna check must refuse a gate on a 500 um Metal1 wire with no diode
strict-antenna-bad: scripts/strict_antenna.sh tests/cases/antenna_long_wire.py
	@mkdir -p $(BUILD)/strict_antenna_bad
	@python3 tests/cases/antenna_long_wire.py $(BUILD)/strict_antenna_bad/antenna_long_wire.gds
	@THREADS=2 scripts/strict_antenna.sh $(BUILD)/strict_antenna_bad/antenna_long_wire.gds antenna_long_wire \
		$(BUILD)/strict_antenna_bad; status=$$?; \
	if [ $$status -eq 1 ]; then echo "strict-antenna-bad: refused as it should be"; \
	elif [ $$status -eq 0 ]; then echo "strict-antenna-bad: the broken case passed"; exit 1; \
	else echo "strict-antenna-bad: the check did not run"; exit 1; fi

# Function checks of the sign-off command: lock, design, bench and coverage, and the mutant check apart
.PHONY: $(foreach level,$(LEVELS),function-$(level) mutants-$(level)) lanes ci
$(foreach level,$(LEVELS),function-$(level)): function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage --out $(BUILD)/ci/function_$*

$(foreach level,$(LEVELS),mutants-$(level)): mutants-%:
	signoff run signoff/$*.toml --only mutants --out $(BUILD)/ci/mutants_$*

# Bench and model at one, two and three MAC lanes
lanes:
	JOBS=$$(nproc) scripts/run_lanes.sh

# Everything that CI runs on a landing
# Five branches run side by side, each in order: each level's mutant check, which takes longest, the top's other
# function checks and the bench's broken cases, the slice's with the MAC lane counts, and the layout with its checks.
# The function checks read no layout.
.PHONY: ci-function-top ci-function-slice ci-layout
ci:
	@$(MAKE) --no-print-directory -j5 mutants-sonar_rx mutants-channel_slice ci-function-top ci-function-slice ci-layout
	@echo "ci: every check passed or is listed in signoff/pending"

ci-function-top:
	@$(MAKE) --no-print-directory -j1 function-sonar_rx queue-free-bad output-hold-bad

ci-function-slice:
	@$(MAKE) --no-print-directory -j1 function-channel_slice lanes

ci-layout:
	@$(MAKE) --no-print-directory -j1 all check-floorplan-channel_slice check-floorplan-sonar_rx \
		check-floorplan-bad early-channel_slice early-sonar_rx scan-shift-channel_slice scan-shift-sonar_rx \
		scan-shift-bad four-state four-state-bad finish-channel_slice gate-channel_slice gate-bad gate-rule-bad gate-overflow-bad \
		equiv-channel_slice equiv-bad finish-sonar_rx gate-sonar_rx slice-budgets-bad slice-budgets slice-constraints-check \
		slice-constraints-bad setup-margins-bad strict-antenna-bad

# Every level from synthesis to GDS, the sign-off command on each, and the own checks; failures are listed at the end
# The own checks that read no sign-off output run beside the levels' runs, into own_checks.log, to save their hour.
# Flat timing on sign-off's parasitics and current density read the runs' outputs, so they follow the runs.
# Each chain writes the list of its failures last, so a chain that stops early leaves none and fails.
# A level named in RECORD_LEVELS writes its figures to runs/signoff.csv instead of comparing them.
SIGNOFF_LEVELS ?= $(LEVELS)
RECORD_LEVELS ?=
OWN_CHECKS := strict-antenna check-floorplan-channel_slice check-floorplan-sonar_rx scan-shift-channel_slice \
	scan-shift-sonar_rx four-state gate-channel_slice gate-sonar_rx flat-timing setup-margins slice-budgets

.PHONY: signoff signoff-levels signoff-own
signoff: finish-channel_slice finish-sonar_rx
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/levels.failed $(SIGNOFF_OUT)/own.failed $(SIGNOFF_OUT)/own_checks.log
	@$(MAKE) --no-print-directory -j2 signoff-levels signoff-own; \
	echo "signoff: own checks ($(SIGNOFF_OUT)/own_checks.log)"; \
	grep '^own: ' $(SIGNOFF_OUT)/own_checks.log; \
	failed=""; \
	for chain in levels own; do \
		if [ -f $(SIGNOFF_OUT)/$$chain.failed ]; then failed="$$failed$$(cat $(SIGNOFF_OUT)/$$chain.failed)"; \
		else failed="$$failed signoff-$$chain-unfinished"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every own check passed"

signoff-levels:
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
		record=""; \
		case " $(RECORD_LEVELS) " in *" $$level "*) record=--record;; esac; \
		signoff run signoff/$$level.toml $$record --out $(SIGNOFF_OUT)/$$level || failed="$$failed signoff-$$level"; \
	done; \
	for check in flat-timing-signoff $(foreach level,$(LEVELS),current-density-$(level)); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	printf '%s' "$$failed" > $(SIGNOFF_OUT)/levels.failed

signoff-own:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "own: $$check" >> $(SIGNOFF_OUT)/own_checks.log; \
		if $(MAKE) --no-print-directory $$check >> $(SIGNOFF_OUT)/own_checks.log 2>&1; then \
			echo "own: $$check passed" >> $(SIGNOFF_OUT)/own_checks.log; \
		else echo "own: $$check failed" >> $(SIGNOFF_OUT)/own_checks.log; failed="$$failed $$check"; fi; \
	done; \
	printf '%s' "$$failed" > $(SIGNOFF_OUT)/own.failed
