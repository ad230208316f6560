SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD_DIR ?= build/lect
DESIGN_JSON ?= design.json
export BUILD_DIR DESIGN_JSON
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
YOSYS := yosys -c
PYTHON := python3
PYTHON_EXE ?= python3
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
FLOW_COMMON := flow/settings/common.tcl flow/load.tcl
# Each stage reads the common settings, its own and those of earlier stages that its script sources.
SETTINGS_SYNTH := flow/settings/common.tcl flow/settings/synth.tcl
SETTINGS_FLOORPLAN := flow/settings/synth.tcl flow/settings/floorplan.tcl
SETTINGS_POWER := flow/settings/power.tcl
SETTINGS_PLACE := flow/settings/synth.tcl flow/settings/floorplan.tcl flow/settings/power.tcl flow/settings/place.tcl
SETTINGS_CTS := flow/settings/floorplan.tcl flow/settings/place.tcl flow/settings/cts.tcl
SETTINGS_GROUTE := flow/settings/floorplan.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl
SETTINGS_DROUTE := flow/settings/floorplan.tcl flow/settings/route.tcl
SETTINGS_REPAIR := flow/settings/floorplan.tcl flow/settings/cts.tcl flow/settings/route.tcl
SETTINGS_FINISH := flow/settings/power.tcl flow/settings/route.tcl
SETTINGS_ECO := flow/settings/floorplan.tcl flow/settings/power.tcl flow/settings/cts.tcl flow/settings/route.tcl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# CONTENT STAMPS
# A stage depends on stamps of its inputs, and a stamp is rewritten only when the file's content changes, so an edit that changes nothing redoes nothing.
# A stamp is checked only when its file is newer. Forced checks made every stamp look remade in a dry run, so make -n listed the whole flow after any edit.
HASH := $(BUILD_DIR)/hash
hashed = $(patsubst %,$(HASH)/%.md5,$(1))
$(HASH)/%.md5: %
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: flow synth floorplan power power-feed place cts route route-repair final gds handoff reports routed-reports check-clock check-clock-selftest ci-flow check-flow check-flow-selftest check-floorplan check-floorplan-selftest early clean-flow

flow: place

# SYNTHESIS
synth: $(BUILD_DIR)/1_synth.v
# Synthesis reads only the top, the sources and the defines of design.json, so the bench's entries don't redo it.
$(HASH)/design_synth.json: $(DESIGN_JSON)
	@mkdir -p $(dir $@)
	@$(PYTHON) -c 'import json, sys; d = json.load(open("$<")); print(json.dumps({k: d.get(k) for k in ("top", "files", "inc", "defines")}))' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD_DIR)/1_synth.v: $(HASH)/design_synth.json $(call hashed,$(RTL) flow/synth.tcl $(SETTINGS_SYNTH) flow/abc_speed.script flow/scan_map.v)
	mkdir -p $(LOGS) $(REPORTS)
	$(YOSYS) flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log > /dev/null

# FLOORPLAN, GRID AND PLACEMENT
floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(call hashed,flow/floorplan.tcl $(SETTINGS_FLOORPLAN) $(FLOW_COMMON))
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log > /dev/null

power: $(BUILD_DIR)/3_power.odb
$(BUILD_DIR)/3_power.odb: $(BUILD_DIR)/2_floorplan.odb $(call hashed,flow/power.tcl $(SETTINGS_POWER) $(FLOW_COMMON))
	$(OPENROAD) flow/power.tcl 2>&1 | tee $(LOGS)/3_power.log > /dev/null

place: $(BUILD_DIR)/4_place.odb
$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_power.odb $(call hashed,flow/place.tcl flow/rebuffer_chains.tcl flow/estimates.tcl flow/scan.tcl constraints/lect_func.sdc $(SETTINGS_PLACE) $(FLOW_COMMON))
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log > /dev/null

# CLOCK TREE, ROUTING AND FINAL VIEWS
cts: $(BUILD_DIR)/5_cts.odb
$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/4_place.odb $(call hashed,flow/cts.tcl flow/rebuffer_chains.tcl flow/estimates.tcl constraints/lect_func.sdc $(SETTINGS_CTS) $(FLOW_COMMON))
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log > /dev/null

route: $(BUILD_DIR)/6_2_route.odb
$(BUILD_DIR)/6_1_groute.odb: $(BUILD_DIR)/5_cts.odb $(call hashed,flow/route.tcl flow/rebuffer_chains.tcl flow/estimates.tcl flow/route_estimates.tcl constraints/lect_func.sdc $(SETTINGS_GROUTE) $(FLOW_COMMON))
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/6_route.log > /dev/null

$(BUILD_DIR)/6_2_route.odb: $(BUILD_DIR)/6_1_groute.odb $(call hashed,flow/droute.tcl $(SETTINGS_DROUTE) $(FLOW_COMMON))
	$(OPENROAD) flow/droute.tcl 2>&1 | tee $(LOGS)/6_droute.log > /dev/null

route-repair: $(BUILD_DIR)/6_3_repair.odb
$(BUILD_DIR)/6_2_route.spef: $(BUILD_DIR)/6_2_route.odb $(call hashed,flow/extract.tcl flow/parasitics.tcl constraints/lect_func.sdc $(FLOW_COMMON))
	EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/6_extract.log > /dev/null

$(BUILD_DIR)/6_3_repair.odb: $(BUILD_DIR)/6_2_route.spef $(call hashed,flow/route_repair.tcl flow/estimates.tcl flow/route_estimates.tcl flow/parasitics.tcl constraints/lect_func.sdc $(SETTINGS_REPAIR) $(FLOW_COMMON))
	$(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/6_route_repair.log > /dev/null

# The base level is finished from the routed repair round. FINISH_FROM=$(BUILD_DIR)/6_2_route.odb finishes
# from the detailed route without it.
final: $(BUILD_DIR)/6_final.odb
FINISH_FROM ?= $(BUILD_DIR)/6_3_repair.odb
$(BUILD_DIR)/6_final.odb: $(FINISH_FROM) $(call hashed,flow/finish.tcl $(SETTINGS_FINISH) $(FLOW_COMMON))
	FINISH_DB=$(FINISH_FROM) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log > /dev/null

gds: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(call hashed,flow/stream_gds.py)
	$(PYTHON_EXE) flow/stream_gds.py --def $(BUILD_DIR)/6_final.def --top lect_top \
	    --technology $(PLATFORM_DIR)/sg13g2.lyt --layer-map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    $(foreach sram,$(SRAMS),--lef $(KIT)/sg13g2_sram/lef/$(sram).lef) \
	    --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),--gds $(KIT)/sg13g2_sram/gds/$(sram).gds) \
	    --allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    --out $@ 2>&1 | tee $(LOGS)/6_gds.log

# ECO TO 138 MHZ
# The rounds work on a copy of the routed base, so that the base still rebuilds from its frozen RTL and
# scripts. Round N reads eco_(N-1) with its per-corner SPEFs and writes eco_N; eco/round_N.tcl holds
# the round's own settings. ECO_BASE_SPEF names a prefix of existing SPEFs of the base (PREFIX_slow.spef
# and PREFIX_fast.spef, such as the sign-off's), else the base is extracted here.
ECO_DIR ?= build/lect_eco
ECO_BASE ?= $(BUILD_DIR)/6_final.odb
ECO_BASE_SPEF ?=
ECO_ROUNDS := $(sort $(patsubst eco/round_%.tcl,%,$(wildcard eco/round_*.tcl)))
ECO_LAST := $(lastword $(ECO_ROUNDS))
ECO_FLOW := flow/eco_settings.tcl flow/eco_common.tcl flow/parasitics.tcl flow/estimates.tcl flow/route_estimates.tcl constraints/lect_func.sdc $(SETTINGS_ECO) $(FLOW_COMMON)
export ECO_DIR

.PHONY: eco eco-cells eco-macros eco-selftest eco-macros-database-selftest

eco: $(ECO_DIR)/6_final.odb $(ECO_DIR)/eco_$(ECO_LAST)_timing.json
	$(MAKE) --no-print-directory eco-cells eco-macros

$(ECO_DIR)/eco_0.odb: $(ECO_BASE)
	mkdir -p $(ECO_DIR)/logs
	cp $< $@

ifneq ($(ECO_BASE_SPEF),)
$(ECO_DIR)/eco_0_slow.spef $(ECO_DIR)/eco_0_fast.spef: $(ECO_DIR)/eco_0.odb
	cp $(ECO_BASE_SPEF)_$(if $(findstring slow,$@),slow,fast).spef $@
endif

# Extraction runs in a session of its own, as for the base, and also times the stage at 7.246 ns.
# Given SPEFs of the base are only read and timed.
.PRECIOUS: $(ECO_DIR)/eco_%_slow.spef $(ECO_DIR)/eco_%_fast.spef $(ECO_DIR)/eco_%_timing.json
$(ECO_DIR)/eco_%_slow.spef $(ECO_DIR)/eco_%_fast.spef $(ECO_DIR)/eco_%_timing.json: $(ECO_DIR)/eco_%.odb $(call hashed,flow/eco_extract.tcl $(ECO_FLOW))
	ECO_STAGE=$* $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(ECO_DIR)/logs/eco_$*_extract.log > /dev/null

ifneq ($(ECO_BASE_SPEF),)
$(ECO_DIR)/eco_0_timing.json: $(ECO_DIR)/eco_0_slow.spef $(ECO_DIR)/eco_0_fast.spef $(call hashed,flow/eco_extract.tcl $(ECO_FLOW))
	ECO_STAGE=0 $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(ECO_DIR)/logs/eco_0_timing.log > /dev/null
endif

define eco_round
$(ECO_DIR)/eco_$(1).odb: $(ECO_DIR)/eco_$(2)_slow.spef $(ECO_DIR)/eco_$(2)_fast.spef $(call hashed,eco/round_$(1).tcl flow/eco_round.tcl $(ECO_FLOW))
	ECO_ROUND=$(1) $(OPENROAD) flow/eco_round.tcl 2>&1 | tee $(ECO_DIR)/logs/eco_$(1).log > /dev/null
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(shell expr $(round) - 1))))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/eco_$(ECO_LAST).odb
	cp $< $@
	cp $(ECO_DIR)/eco_$(ECO_LAST).def $(ECO_DIR)/6_final.def
	cp $(ECO_DIR)/eco_$(ECO_LAST).v $(ECO_DIR)/6_final.v

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(call hashed,flow/stream_gds.py)
	$(PYTHON_EXE) flow/stream_gds.py --def $(ECO_DIR)/6_final.def --top lect_top \
	    --technology $(PLATFORM_DIR)/sg13g2.lyt --layer-map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    $(foreach sram,$(SRAMS),--lef $(KIT)/sg13g2_sram/lef/$(sram).lef) \
	    --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),--gds $(KIT)/sg13g2_sram/gds/$(sram).gds) \
	    --allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    --out $@ 2>&1 | tee $(ECO_DIR)/logs/eco_gds.log

# ECO CHECKS
# Cells touched per round and in all against the cap, with the round table for runs/; macro places,
# orientations and Metal5 straps of every round against the base.
ECO_TABLE ?= runs/eco_rounds.rst
ECO_BASE_NAME ?=
eco-cells: $(ECO_DIR)/eco_0_timing.json $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/eco_$(round)_timing.json)
	$(PYTHON) flow/checks/check_eco_cells.py $(ECO_DIR) --table $(ECO_TABLE) --base-name "$(ECO_BASE_NAME)"

eco-macros: $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/eco_$(round).odb)
	for round in $(ECO_ROUNDS); do \
	    $(PYTHON) flow/checks/check_eco_macros.py $(ECO_DIR)/eco_0_layout.json $(ECO_DIR)/eco_$${round}_layout.json || exit 1; \
	done

eco-selftest: $(ECO_DIR)/eco_0_timing.json $(ECO_DIR)/eco_1.odb
	rm -rf $(ECO_DIR)/selftest && $(PYTHON) flow/checks/spoil_eco.py $(ECO_DIR) $(ECO_DIR)/selftest
	for spoiled in cells_over_cap cells_flop_added; do \
	    if $(PYTHON) flow/checks/check_eco_cells.py $(ECO_DIR)/selftest/$$spoiled > $(ECO_DIR)/selftest/$$spoiled.log; then \
	        echo "cell count check passed $$spoiled"; exit 1; fi; \
	    echo "cell count check rejects $$spoiled: $$(grep -m1 '^FAIL' $(ECO_DIR)/selftest/$$spoiled.log)"; \
	done
	for spoiled in layout_macro_moved layout_macro_turned layout_strap_missing; do \
	    if $(PYTHON) flow/checks/check_eco_macros.py $(ECO_DIR)/eco_0_layout.json $(ECO_DIR)/selftest/$$spoiled.json > $(ECO_DIR)/selftest/$$spoiled.log; then \
	        echo "macro check passed $$spoiled"; exit 1; fi; \
	    echo "macro check rejects $$spoiled: $$(grep -m1 '^FAIL' $(ECO_DIR)/selftest/$$spoiled.log)"; \
	done

# The same check on a copy of the base database with one SRAM moved by 1 um, written by OpenROAD.
ECO_SPOIL_MACRO ?= u_plane_1.u_channel_table.u_bank_even.u_macro
eco-macros-database-selftest: $(ECO_DIR)/eco_0.odb
	mkdir -p $(ECO_DIR)/selftest
	ECO_LAYOUT_DB=$< ECO_LAYOUT_JSON=$(ECO_DIR)/selftest/layout_database_moved.json ECO_SPOIL_MACRO=$(ECO_SPOIL_MACRO) \
	    $(OPENROAD) flow/eco_layout.tcl 2>&1 | tee $(ECO_DIR)/logs/eco_layout_selftest.log > /dev/null
	if $(PYTHON) flow/checks/check_eco_macros.py $(ECO_DIR)/eco_0_layout.json $(ECO_DIR)/selftest/layout_database_moved.json > $(ECO_DIR)/selftest/layout_database_moved.log; then \
	    echo "macro check passed a database with $(ECO_SPOIL_MACRO) moved"; exit 1; fi
	echo "macro check rejects the moved database: $$(grep -m1 '^FAIL' $(ECO_DIR)/selftest/layout_database_moved.log)"

# A global route of the placed database with ideal clocks and no repair, timed with the global-route
# estimate. It shows the detours round macro rows that the placement estimate reads as straight wires.
.PHONY: place-route-check
place-route-check: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) flow/place_route_check.tcl 2>&1 | tee $(LOGS)/place_route_check.log | grep -e '^worst slack' -e '^tns'

# GLOBAL-ROUTE ESTIMATE AGAINST THE DETAILED ROUTE
# Times the global route at each Metal5 factor and the extracted detailed route of the same build, and
# compares them endpoint by endpoint (flow/route_estimates.tcl holds the factor that the flow uses).
ESTIMATE_FACTORS ?= 1.0 2.0 2.5 2.7
.PHONY: estimate-check
estimate-check: $(BUILD_DIR)/6_2_route.spef $(BUILD_DIR)/6_1_groute.odb
	ESTIMATE_CHECK=routed $(OPENROAD) flow/route_estimate_check.tcl 2>&1 | tee $(LOGS)/estimate_check_routed.log > /dev/null
	for factor in $(ESTIMATE_FACTORS); do \
	    ESTIMATE_CHECK=groute ESTIMATE_FACTOR=$$factor $(OPENROAD) flow/route_estimate_check.tcl 2>&1 \
	        | tee $(LOGS)/estimate_check_groute_$$factor.log > /dev/null || exit 1; \
	done
	$(PYTHON) flow/route_estimate_check.py $(REPORTS)/estimate_check | tee $(REPORTS)/estimate_check.txt

# IR FEED POINTS
power-feed: $(BUILD_DIR)/3_power.odb
	FEED_DB=$< FEED_TOML=signoff/lect.feed.toml $(OPENROAD) flow/power_feed.tcl 2>&1 | tee $(LOGS)/3_power_feed.log

# HAND-OFF VIEWS
# Both revisions, each from its own final database and at its own core period. The corners run one
# after the other, one session each, and a last session writes the shift mode's constraints.
.PHONY: handoff-lect handoff-lect_eco
handoff: handoff-lect handoff-lect_eco
handoff-lect: $(BUILD_DIR)/handoff/lect_top_shift.sdc $(BUILD_DIR)/6_final.gds
handoff-lect_eco: $(ECO_DIR)/handoff/lect_top_shift.sdc $(ECO_DIR)/6_final.gds

HANDOFF_FLOW := flow/handoff.tcl flow/parasitics.tcl constraints/lect_func.sdc constraints/lect_shift.sdc flow/settings/common.tcl flow/settings/route.tcl
define handoff_views
$(1)/handoff/lect_top_slow.lib: $(1)/6_final.odb $(call hashed,$(HANDOFF_FLOW))
	mkdir -p $(1)/handoff $(1)/logs
	HANDOFF_DB=$(1)/6_final.odb HANDOFF_DIR=$(1)/handoff HANDOFF_CORNER=slow CORE_PERIOD=$(2) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(1)/logs/8_handoff_slow.log > /dev/null

$(1)/handoff/lect_top_typical.lib: $(1)/handoff/lect_top_slow.lib
	HANDOFF_DB=$(1)/6_final.odb HANDOFF_DIR=$(1)/handoff HANDOFF_CORNER=typical CORE_PERIOD=$(2) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(1)/logs/8_handoff_typical.log > /dev/null

$(1)/handoff/lect_top_fast.lib: $(1)/handoff/lect_top_typical.lib
	HANDOFF_DB=$(1)/6_final.odb HANDOFF_DIR=$(1)/handoff HANDOFF_CORNER=fast CORE_PERIOD=$(2) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(1)/logs/8_handoff_fast.log > /dev/null

$(1)/handoff/lect_top_shift.sdc: $(1)/handoff/lect_top_fast.lib
	HANDOFF_DB=$(1)/6_final.odb HANDOFF_DIR=$(1)/handoff HANDOFF_CORNER=slow HANDOFF_MODE=shift $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(1)/logs/8_handoff_shift.log > /dev/null
endef
$(eval $(call handoff_views,$(BUILD_DIR),7.518))
$(eval $(call handoff_views,$(ECO_DIR),7.246))

# CLOCK TREE TARGETS
CLOCK_STAGE ?= 5_cts

$(REPORTS)/clock_%.txt: $(BUILD_DIR)/%.odb $(call hashed,flow/clock_report.tcl flow/estimates.tcl flow/parasitics.tcl flow/settings/common.tcl constraints/lect_func.sdc)
	CLOCK_DB=$< CLOCK_REPORT=$@ $(OPENROAD) flow/clock_report.tcl 2>&1 | tee $(LOGS)/clock_$*.log > /dev/null

check-clock: $(REPORTS)/clock_$(CLOCK_STAGE).txt
	$(PYTHON) flow/checks/check_clock.py $<

check-clock-selftest: $(REPORTS)/clock_$(CLOCK_STAGE).txt
	mkdir -p $(BUILD_DIR)/selftest/clock
	$(PYTHON) flow/checks/check_clock.py $< --selftest $(BUILD_DIR)/selftest/clock
	if CLOCK_DB=$(BUILD_DIR)/selftest/clock/none.odb CLOCK_REPORT=$(BUILD_DIR)/selftest/clock/none.txt \
	    $(OPENROAD) flow/clock_report.tcl > $(BUILD_DIR)/selftest/clock/none.log 2>&1; then \
	    echo "clock report ran without a database"; exit 1; fi
	echo "clock report refuses a missing database: $$(grep -m1 '^Error' $(BUILD_DIR)/selftest/clock/none.log)"

# REPORTS
reports: $(REPORTS)/slack_7p518.txt $(REPORTS)/slack_7p246.txt $(REPORTS)/placed.png
$(REPORTS)/slack_%.txt: $(BUILD_DIR)/4_place.odb $(call hashed,flow/report.tcl flow/estimates.tcl constraints/lect_func.sdc $(FLOW_COMMON))
	CORE_PERIOD=$(subst p,.,$*) $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/5_report_$*.log > /dev/null

routed-reports: $(REPORTS)/slack_routed_7p518.txt $(REPORTS)/slack_routed_7p246.txt $(REPORTS)/routed.png
$(REPORTS)/slack_routed_%.txt: $(BUILD_DIR)/6_final.odb $(call hashed,flow/report.tcl flow/estimates.tcl flow/parasitics.tcl constraints/lect_func.sdc $(FLOW_COMMON))
	REPORT_STAGE=routed CORE_PERIOD=$(subst p,.,$*) $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/7_report_$*.log > /dev/null

$(REPORTS)/slack_tree_%.txt: $(BUILD_DIR)/5_cts.odb $(call hashed,flow/report.tcl flow/estimates.tcl constraints/lect_func.sdc $(FLOW_COMMON))
	REPORT_STAGE=tree CORE_PERIOD=$(subst p,.,$*) $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/5_report_tree_$*.log > /dev/null

# The global route is timed with its own routes' parasitics, for a margin count before detailed routing.
$(REPORTS)/slack_groute_%.txt: $(BUILD_DIR)/6_1_groute.odb $(call hashed,flow/report.tcl flow/estimates.tcl flow/route_estimates.tcl constraints/lect_func.sdc $(FLOW_COMMON))
	REPORT_STAGE=groute CORE_PERIOD=$(subst p,.,$*) $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/6_report_groute_$*.log > /dev/null

$(REPORTS)/routed.png: $(BUILD_DIR)/6_final.odb $(call hashed,flow/layout_image.py)
	$(PYTHON_EXE) flow/layout_image.py $(BUILD_DIR)/6_final.def $@ 2>&1 | tee $(LOGS)/7_image.log

$(REPORTS)/placed.png: $(BUILD_DIR)/4_place.odb $(call hashed,flow/layout_image.tcl flow/layout_image.py)
	DUMP_DB=$< $(OPENROAD) flow/layout_image.tcl 2>&1 | tee $(LOGS)/5_image.log > /dev/null
	$(PYTHON_EXE) flow/layout_image.py $(BUILD_DIR)/placed.def $@ 2>&1 | tee -a $(LOGS)/5_image.log

# ECO MARGIN
# The base timed at 7.246 ns, with its failing endpoints and the standard cells on their worst paths held
# to 6% of the standard cells. ECO_MARGIN_STAGE=groute (or tree, placed) counts an earlier stage.
ECO_MARGIN_STAGE ?= routed
ECO_MARGIN_TAG := $(if $(filter placed,$(ECO_MARGIN_STAGE)),7p246,$(ECO_MARGIN_STAGE)_7p246)
.PHONY: eco-margin eco-margin-selftest
eco-margin: $(REPORTS)/slack_$(ECO_MARGIN_TAG).txt
	$(PYTHON) flow/checks/check_eco_margin.py $(REPORTS)/eco_reach_$(ECO_MARGIN_TAG).txt

eco-margin-selftest: $(REPORTS)/slack_$(ECO_MARGIN_TAG).txt
	rm -rf $(BUILD_DIR)/selftest/eco_margin
	$(PYTHON) flow/checks/check_eco_margin.py $(REPORTS)/eco_reach_$(ECO_MARGIN_TAG).txt --selftest $(BUILD_DIR)/selftest/eco_margin

# CLOCK DELAY TRIAL
# Failing capture registers clocked through delay cells on the global route's database, timed and
# then hold-repaired in memory; only $(REPORTS)/capture_trial.txt is written.
.PHONY: capture-trial
capture-trial: $(BUILD_DIR)/6_1_groute.odb
	$(OPENROAD) flow/capture_trial.tcl 2>&1 | tee $(LOGS)/6_capture_trial.log > /dev/null
	cat $(REPORTS)/capture_trial.txt | grep -v '^  '

# UNIT AND CONGESTION PICTURES
# make $(REPORTS)/units_4_place.png or $(REPORTS)/congestion_6_1_groute.png, for any stage's database.
$(REPORTS)/map_%.txt: $(BUILD_DIR)/%.odb $(call hashed,flow/layout_map.tcl)
	MAP_DB=$< MAP_TEXT=$@ $(OPENROAD) flow/layout_map.tcl 2>&1 | tee $(LOGS)/map_$*.log > /dev/null

$(REPORTS)/units_%.png: $(REPORTS)/map_%.txt $(call hashed,flow/layout_map.py)
	$(PYTHON_EXE) flow/layout_map.py $< --units $@

$(REPORTS)/congestion_%.png: $(REPORTS)/map_%.txt $(call hashed,flow/layout_map.py)
	$(PYTHON_EXE) flow/layout_map.py $< --congestion $@

# CHECKS
$(BUILD_DIR)/%.json: $(BUILD_DIR)/%.odb $(call hashed,flow/dump_layout.tcl flow/scan.tcl)
	DUMP_DB=$< DUMP_JSON=$@ $(OPENROAD) flow/dump_layout.tcl 2>&1 | tee $(LOGS)/dump_$*.log > /dev/null

check-floorplan: $(BUILD_DIR)/2_floorplan.json $(BUILD_DIR)/4_place.json
	$(PYTHON) flow/checks/check_floorplan.py --floorplan $(BUILD_DIR)/2_floorplan.json --placed $(BUILD_DIR)/4_place.json --report $(REPORTS)/floorplan_check.txt

check-floorplan-selftest: $(BUILD_DIR)/2_floorplan.json $(BUILD_DIR)/4_place.json
	$(PYTHON) flow/checks/spoil_layout.py $(BUILD_DIR)/4_place.json $(BUILD_DIR)/selftest/layout
	for spoiled in $(BUILD_DIR)/selftest/layout/*.json; do \
	    if $(PYTHON) flow/checks/check_floorplan.py --floorplan $(BUILD_DIR)/2_floorplan.json --placed $$spoiled > $$spoiled.log; then \
	        echo "floorplan check passed the spoiled $$spoiled"; exit 1; \
	    else \
	        echo "floorplan check rejects $$(basename $$spoiled): $$(grep -m1 '^FAIL' $$spoiled.log)"; \
	    fi; \
	done
	sed 's/^set frozen_die {\([0-9.]*\) /set frozen_die {1\1 /' flow/settings/floorplan.tcl > $(BUILD_DIR)/selftest/layout/settings_outline.tcl
	if $(PYTHON) flow/checks/check_floorplan.py --floorplan $(BUILD_DIR)/2_floorplan.json --placed $(BUILD_DIR)/4_place.json \
	        --settings $(filter-out flow/settings/floorplan.tcl,$(wildcard flow/settings/*.tcl)) $(BUILD_DIR)/selftest/layout/settings_outline.tcl > $(BUILD_DIR)/selftest/layout/settings_outline.log; then \
	    echo "floorplan check passed a die off the frozen outline"; exit 1; \
	else \
	    echo "floorplan check rejects settings_outline.tcl: $$(grep -m1 '^FAIL' $(BUILD_DIR)/selftest/layout/settings_outline.log)"; \
	fi

check-flow: reports
	$(PYTHON) flow/checks/check_flow.py --logs $(LOGS) --reports $(REPORTS)

check-flow-selftest: reports
	rm -rf $(BUILD_DIR)/selftest/flow && mkdir -p $(BUILD_DIR)/selftest/flow
	cp -r $(LOGS) $(REPORTS) $(BUILD_DIR)/selftest/flow/
	echo "[WARNING STA-0366] port 'tp_spare' not found." >> $(BUILD_DIR)/selftest/flow/logs/4_place.log
	if $(PYTHON) flow/checks/check_flow.py --logs $(BUILD_DIR)/selftest/flow/logs --reports $(BUILD_DIR)/selftest/flow/reports; then \
	    echo "flow check passed a constraint that matches nothing"; exit 1; fi
	cp $(LOGS)/4_place.log $(BUILD_DIR)/selftest/flow/logs/4_place.log
	echo "Warning: There is 1 unconstrained endpoint." > $(BUILD_DIR)/selftest/flow/reports/check_setup_7p518.txt
	if $(PYTHON) flow/checks/check_flow.py --logs $(BUILD_DIR)/selftest/flow/logs --reports $(BUILD_DIR)/selftest/flow/reports; then \
	    echo "flow check passed an unconstrained endpoint"; exit 1; fi
	echo "flow check rejects both spoiled runs"

early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/lect.toml --early $(BUILD_DIR)/4_place.odb --out build/signoff/early 2>&1 | tee $(LOGS)/6_early.log

ci-flow: check-flow check-flow-selftest check-floorplan check-floorplan-selftest early
	$(MAKE) --no-print-directory -j1 scan-shift scan-shift-selftest SCAN_NETLIST=$(BUILD_DIR)/4_place.v

clean-flow:
	rm -rf $(BUILD_DIR)

# SIGN-OFF
# Every own check runs and each miss is printed, then the sign-off command judges the base and the ECO level.
# Every sign-off job holds the whole layout. Run 12 needed a 24 GB swap file at six jobs, so two are used
# to stay inside 48 GiB; no full run has tried two yet.
SIGNOFF_JOBS ?= 2
OWN_CHECKS := check-floorplan check-floorplan-selftest check-clock check-clock-selftest eco-margin eco-margin-selftest scan-shift scan-shift-selftest xcheck xcheck-selftest eco-cells eco-macros eco-selftest
.PHONY: signoff scan-shift scan-shift-selftest
signoff: gds routed-reports handoff
	status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CLOCK_STAGE=6_final || { echo "OWN CHECK FAILED: $$check"; status=1; }; \
	done; \
	signoff run signoff/lect.toml -j $(SIGNOFF_JOBS) 2>&1 | tee $(LOGS)/9_signoff.log || { echo "SIGN-OFF FAILED: lect"; status=1; }; \
	signoff run signoff/lect_eco.toml -j $(SIGNOFF_JOBS) 2>&1 | tee $(ECO_DIR)/logs/9_signoff.log || { echo "SIGN-OFF FAILED: lect_eco"; status=1; }; \
	exit $$status

# SCAN SHIFT
# The final netlist is written with the database. The placed one, which already has the chains, serves CI.
SCAN_NETLIST ?= $(BUILD_DIR)/6_final.v
$(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.odb

$(BUILD_DIR)/4_place.v: $(BUILD_DIR)/4_place.odb $(call hashed,tests/scan/write_netlist.tcl)
	SCAN_DB=$< SCAN_NETLIST=$@ $(OPENROAD) tests/scan/write_netlist.tcl 2>&1 | tee $(LOGS)/4_place_netlist.log > /dev/null

scan-shift: $(SCAN_NETLIST)
	SCAN_BUILD=$(BUILD_DIR)/scan tests/scan/run.sh $(SCAN_NETLIST)

scan-shift-selftest: $(SCAN_NETLIST)
	SCAN_BUILD=$(BUILD_DIR)/scan tests/scan/run.sh --selftest $(SCAN_NETLIST)

# FUNCTION
.PHONY: ci proofs proof-horizon docs-check docs-check-selftest model-test cases-check unit-tests bench bench-selftest bench-runs bin-close parasitics-selftest function xcheck xcheck-selftest

model-test:
	$(PYTHON) model/test_model.py
	if $(PYTHON) model/test_model.py --selftest-bad; then echo "model test passed a wrong expectation"; exit 1; fi

cases-check:
	$(PYTHON) model/make_cases.py --check
	if $(PYTHON) model/make_cases.py --selftest-bad; then echo "case check passed a changed case"; exit 1; fi

unit-tests:
	tests/unit/run_plane.sh 48
	tests/unit/run_plane.sh 48 bad
	tests/unit/run_plane.sh 48 badgate
	tests/unit/run_plane.sh 48 spoil corner_without_record
	tests/unit/run_plane.sh 64
	tests/unit/run_ingress.sh
	tests/unit/run_ingress.sh --selftest
	tests/unit/run_burst.sh
	tests/unit/run_output.sh
	if tests/unit/run_output.sh --mutant 1; then echo "output test passed a broken FIFO"; exit 1; fi
	status=0; \
	tests/unit/run_coincidence.sh || status=1; \
	tests/unit/run_output_reset.sh framing || status=1; \
	tests/unit/run_output_reset.sh macro || status=1; \
	exit $$status

bench:
	tb/run.sh all

xcheck:
	tests/xcheck/run.sh

xcheck-selftest:
	tests/xcheck/run.sh --selftest

bench-selftest:
	tb/run.sh selftest

# Every bench run outside the sign-off's twelve that must pass, and the bin-close streams against the model
bench-runs:
	tb/run.sh tests

bin-close:
	tests/unit/run_bin_close.sh 40

# The routed parasitics check of flow/parasitics.tcl must stop a netlist without parasitics.
parasitics-selftest:
	SELFTEST_DIR=build/selftest/parasitics $(OPENROAD) tests/parasitics/selftest.tcl

function:
	signoff run signoff/lect.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

docs-check:
	for file in doc/*.rst runs/*.rst; do $(PYTHON) -m docutils --halt=2 $$file /dev/null || exit 1; done

# A document with an unknown directive must fail the check.
docs-check-selftest:
	mkdir -p build/selftest && printf 'Title\n=====\n\n.. unknown-directive::\n' > build/selftest/bad.rst
	if $(PYTHON) -m docutils --halt=2 build/selftest/bad.rst /dev/null 2> /dev/null; then echo "document check passed a bad document"; exit 1; fi

# The due tick's copies in the closer, proven by induction, and the proof's self-test on a spoiled copy.
proofs:
	EQUIV_BUILD=build/equiv tests/equiv/prove_due_copies.sh
	EQUIV_BUILD=build/equiv tests/equiv/prove_due_copies.sh --selftest

# The plane FIFO rules that the horizon run assumes, proven by induction, then the horizon choice of
# one plane engine, bounded from the channel-table clear. Each has a spoiled copy that must fail. The
# bounded run takes tens of minutes on one thread, so this stays outside CI.
proof-horizon:
	FORMAL_BUILD=build/formal tests/formal/prove_fifo_rules.sh
	FORMAL_BUILD=build/formal tests/formal/prove_fifo_rules.sh --selftest
	FORMAL_BUILD=build/formal tests/formal/prove_horizon.sh
	FORMAL_BUILD=build/formal tests/formal/prove_horizon.sh --selftest

# CONTINUOUS INTEGRATION
# The function checks and the flow share no files, so they run side by side, each logged as a whole.
ci: docs-check docs-check-selftest model-test cases-check unit-tests bench-selftest bench-runs bin-close parasitics-selftest xcheck xcheck-selftest proofs
	$(MAKE) --no-print-directory -j2 --output-sync=recurse function ci-flow
