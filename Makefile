# utx block: synthesis in OpenROAD-flow-scripts, then our own Tcl stages

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD := build/flow
ROOT := $(CURDIR)
UTX_BUILD := $(ROOT)/$(BUILD)

# Placement and routing give the same database only at the same thread count, so every stage
# runs at eight whatever NUM_CORES says, and CI's placement is the sign-off run's.
FLOW_THREADS := 8
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
SIGNOFF_CORES ?= $(NUM_CORES)

export FLOW_HOME NUM_CORES UTX_BUILD
include flow/config.mk
include $(PLATFORM_HOME)/sky130hd/config.mk
export PLATFORM_DIR = $(PLATFORM_HOME)/sky130hd

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
       WORK_HOME=$(UTX_BUILD)/orfs FLOW_VARIANT=base
ORFS_RESULTS = $(UTX_BUILD)/orfs/results/sky130hd/utx/base

.PHONY: bench-llid8 synth floorplan place cts route post-route antenna-eco closing-eco eco eco-timing eco-checks signoff-eco signoff-frozen final views signoff count clock-tree-bad pin-order pin-order-bad kit-update kit-update-bad formal scan-chains-bad scan-placed scan-placed-bad xprop xprop-bad early check check-bad ci-flow clean-flow ci
.DELETE_ON_ERROR:

# Sources enter the stages through content stamps: a stage is redone when a source's content changes,
# not its date, so a fresh checkout over a kept build folder redoes only what changed.
STAMP = $(patsubst %,$(BUILD)/stamps/%.md5,$(patsubst $(ROOT)/%,%,$(1)))
$(BUILD)/stamps/%.md5: FORCE
	@mkdir -p $(@D); md5sum $* > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PHONY: FORCE
FORCE:

# The platform copy is made from flow/platform.sh; the rule follows STAMP, which make expands as it
# reads the rule.
$(PLATFORM_HOME)/sky130hd/config.mk: $(call STAMP,flow/platform.sh)
	flow/platform.sh $(PLATFORM_HOME)

# synthesis
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(call STAMP,$(VERILOG_FILES) flow/config.mk flow/synth_names.tcl $(SDC_FILE)) $(PLATFORM_HOME)/sky130hd/config.mk
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

count: $(BUILD)/1_synth.v
	tclsh scripts/count_cells.tcl $<

# floorplan stages, each saving its database
STAGE = mkdir -p $(BUILD)/logs && $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log; test $${PIPESTATUS[0]} -eq 0
SHELL := /bin/bash
FLOW_TCL = flow/common.tcl flow/plan.tcl constraints/utx_func.sdc

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(call STAMP,flow/floorplan.tcl $(FLOW_TCL))
	$(call STAGE,floorplan)
$(BUILD)/2_2_pins.odb: $(BUILD)/2_1_floorplan.odb $(call STAMP,flow/pins.tcl $(FLOW_TCL))
	$(call STAGE,pins)
$(BUILD)/2_3_macros.odb: $(BUILD)/2_2_pins.odb $(call STAMP,flow/macros.tcl $(FLOW_TCL))
	$(call STAGE,macros)
$(BUILD)/2_4_grid.odb: $(BUILD)/2_3_macros.odb $(call STAMP,flow/grid.tcl $(FLOW_TCL))
	$(call STAGE,grid)
$(BUILD)/2_5_taps.odb: $(BUILD)/2_4_grid.odb $(call STAMP,flow/taps.tcl $(FLOW_TCL))
	$(call STAGE,taps)
$(BUILD)/2_6_scan_swap.odb: $(BUILD)/2_5_taps.odb $(call STAMP,flow/scan_swap.tcl $(FLOW_TCL))
	$(call STAGE,scan_swap)
floorplan: $(BUILD)/2_6_scan_swap.odb

# placement stages
$(BUILD)/3_1_global_place.odb: $(BUILD)/2_6_scan_swap.odb $(call STAMP,flow/global_place.tcl $(FLOW_TCL))
	$(call STAGE,global_place)
$(BUILD)/3_2_scan_chains.odb: $(BUILD)/3_1_global_place.odb $(call STAMP,flow/scan_chains.tcl $(FLOW_TCL))
	$(call STAGE,scan_chains)
$(BUILD)/3_3_repair.odb: $(BUILD)/3_2_scan_chains.odb $(call STAMP,flow/repair.tcl flow/fanout_tree.tcl flow/scan_timing.tcl $(FLOW_TCL))
	$(call STAGE,repair)
$(BUILD)/3_4_detail_place.odb: $(BUILD)/3_3_repair.odb $(call STAMP,flow/detail_place.tcl $(FLOW_TCL))
	$(call STAGE,detail_place)
place: $(BUILD)/3_4_detail_place.odb

# clock trees and the repair that follows them
$(BUILD)/4_1_cts.odb: $(BUILD)/3_4_detail_place.odb $(call STAMP,flow/cts.tcl flow/clock_gates.tcl $(FLOW_TCL))
	$(call STAGE,cts)
$(BUILD)/4_2_cts_repair.odb: $(BUILD)/4_1_cts.odb $(call STAMP,flow/cts_repair.tcl flow/scan_timing.tcl $(FLOW_TCL))
	$(call STAGE,cts_repair)
$(BUILD)/4_3_shift_hold.odb: $(BUILD)/4_2_cts_repair.odb $(call STAMP,flow/shift_hold.tcl constraints/utx_shift.sdc $(FLOW_TCL))
	$(call STAGE,shift_hold)
cts: $(BUILD)/4_3_shift_hold.odb

# routing
$(BUILD)/4_4_clock_slew.odb: $(BUILD)/4_3_shift_hold.odb $(call STAMP,flow/clock_slew.tcl flow/clock_split.tcl flow/clock_gates.tcl flow/eco_common.tcl flow/corner_rc.tcl $(FLOW_TCL))
	$(call STAGE,clock_slew)
$(BUILD)/5_1_global_route.odb: $(BUILD)/4_4_clock_slew.odb $(call STAMP,flow/global_route.tcl flow/eco_common.tcl constraints/utx_shift.sdc flow/corner_rc.tcl flow/mux4_margin.tcl flow/scan_timing.tcl $(FLOW_TCL))
	$(call STAGE,global_route)
$(BUILD)/5_2_detail_route.odb: $(BUILD)/5_1_global_route.odb $(call STAMP,flow/detail_route.tcl $(FLOW_TCL))
	$(call STAGE,detail_route)

# Post-route repair on the routed block's own extraction: slew, capacitance, setup, hold in both
# modes and antenna diodes, then every signal net routed again from its guides (an incremental route
# stalled on shorts), and diode rounds for what the new wires leave over an antenna rule
POST_ROUTE_EXTRACT = ECO_STAGE=5_2_detail_route ECO_CORNER=$(1) $(OPENROAD) flow/eco_extract.tcl > $(BUILD)/logs/eco_extract_$(1).log 2>&1
$(BUILD)/eco_5_2_detail_route_slow.spef: $(BUILD)/5_2_detail_route.odb $(call STAMP,flow/eco_extract.tcl flow/cut_resistance.tcl $(FLOW_TCL))
	mkdir -p $(BUILD)/logs && $(call POST_ROUTE_EXTRACT,slow)
$(BUILD)/eco_5_2_detail_route_fast.spef: $(BUILD)/5_2_detail_route.odb $(call STAMP,flow/eco_extract.tcl flow/cut_resistance.tcl $(FLOW_TCL))
	mkdir -p $(BUILD)/logs && $(call POST_ROUTE_EXTRACT,fast)
$(BUILD)/5_3_eco_repair.odb: $(BUILD)/5_2_detail_route.odb $(BUILD)/eco_5_2_detail_route_slow.spef $(BUILD)/eco_5_2_detail_route_fast.spef \
    $(call STAMP,flow/eco.tcl flow/eco_common.tcl flow/eco_guides.tcl flow/eco_antenna_buffers.tcl flow/clock_split.tcl flow/clock_trim_routed.tcl flow/clock_gates.tcl flow/mux4_margin.tcl constraints/utx_shift.sdc constraints/utx_func_scan_inputs.sdc $(FLOW_TCL))
	$(call STAGE,eco)
POST_ROUTE_ALL ?= 0
$(BUILD)/5_4_post_route.odb: export ECO_ROUTE_ALL = $(POST_ROUTE_ALL)
$(BUILD)/5_4_post_route.odb: $(BUILD)/5_3_eco_repair.odb $(call STAMP,flow/eco_route.tcl flow/eco_common.tcl flow/eco_guides.tcl flow/eco_antenna_buffers.tcl $(FLOW_TCL))
	$(call STAGE,eco_route)
post-route: $(BUILD)/5_4_post_route.odb
route: $(BUILD)/5_2_detail_route.odb

# final database with its netlist, DEF, SPEF and SDC; the GDS streamed by the stock flow's KLayout step
# The final database comes from the post-route stage. Its first version routed the whole block again
# and undid its repair (-0.980 ns, 418 slew misses at ss, runs/routing.rst); routing only the changed
# nets, each route stopped by DRT-1231 again in a new session, it cleared R2's antenna nets and slew
# pins with setup +0.073 ns and hold +0.049 ns (runs/run_r2.rst). FINAL_FROM=5_2_detail_route
# takes the detailed route's database instead. The antenna ECO (flow/antenna_eco.tcl) follows the
# post-route stage. It repairs the slew and capacitance that sign-off's extraction of the routed
# block shows and mends the pins that the post-route stage's diode rounds leave.
ANTENNA_ECO_EXTRACT = ECO_STAGE=5_4_post_route ECO_CORNER=$(1) $(OPENROAD) flow/eco_extract.tcl > $(BUILD)/logs/eco_extract_5_4_$(1).log 2>&1
$(BUILD)/eco_5_4_post_route_slow.spef: $(BUILD)/5_4_post_route.odb $(call STAMP,flow/eco_extract.tcl flow/cut_resistance.tcl $(FLOW_TCL))
	mkdir -p $(BUILD)/logs && $(call ANTENNA_ECO_EXTRACT,slow)
$(BUILD)/eco_5_4_post_route_fast.spef: $(BUILD)/5_4_post_route.odb $(call STAMP,flow/eco_extract.tcl flow/cut_resistance.tcl $(FLOW_TCL))
	mkdir -p $(BUILD)/logs && $(call ANTENNA_ECO_EXTRACT,fast)
$(BUILD)/5_5_antenna_eco.odb: $(BUILD)/5_4_post_route.odb $(BUILD)/eco_5_4_post_route_slow.spef $(BUILD)/eco_5_4_post_route_fast.spef \
    $(call STAMP,flow/antenna_eco.tcl flow/eco_common.tcl flow/eco_guides.tcl flow/eco_antenna_buffers.tcl constraints/utx_func_scan_inputs.sdc $(FLOW_TCL))
	$(call STAGE,antenna_eco)
antenna-eco: $(BUILD)/5_5_antenna_eco.odb
# The closing ECO (flow/closing_eco.tcl) repairs setup, slew and capacitance on the antenna ECO's
# own extraction, routes what changed and mends what the new wires leave over an antenna rule.
CLOSING_EXTRACT = ECO_STAGE=5_5_antenna_eco ECO_CORNER=$(1) $(OPENROAD) flow/eco_extract.tcl > $(BUILD)/logs/eco_extract_5_5_$(1).log 2>&1
$(BUILD)/eco_5_5_antenna_eco_slow.spef: $(BUILD)/5_5_antenna_eco.odb $(call STAMP,flow/eco_extract.tcl flow/cut_resistance.tcl $(FLOW_TCL))
	mkdir -p $(BUILD)/logs && $(call CLOSING_EXTRACT,slow)
$(BUILD)/eco_5_5_antenna_eco_fast.spef: $(BUILD)/5_5_antenna_eco.odb $(call STAMP,flow/eco_extract.tcl flow/cut_resistance.tcl $(FLOW_TCL))
	mkdir -p $(BUILD)/logs && $(call CLOSING_EXTRACT,fast)
$(BUILD)/5_6_closing_eco.odb: export CLOSING_INPUT = 5_5_antenna_eco
$(BUILD)/5_6_closing_eco.odb: export CLOSING_OUTPUT = 5_6_closing_eco
$(BUILD)/5_6_closing_eco.odb: $(BUILD)/5_5_antenna_eco.odb $(BUILD)/eco_5_5_antenna_eco_slow.spef $(BUILD)/eco_5_5_antenna_eco_fast.spef \
    $(call STAMP,flow/closing_eco.tcl flow/eco_common.tcl flow/eco_guides.tcl flow/eco_antenna_buffers.tcl flow/mux4_margin.tcl constraints/utx_shift.sdc constraints/utx_func_scan_inputs.sdc $(FLOW_TCL))
	$(call STAGE,closing_eco)
closing-eco: $(BUILD)/5_6_closing_eco.odb
FINAL_FROM ?= 5_6_closing_eco
export FINAL_FROM
$(BUILD)/6_final.odb: $(BUILD)/$(FINAL_FROM).odb $(call STAMP,flow/final.tcl flow/cut_resistance.tcl $(FLOW_TCL))
	$(call STAGE,final)
SRAM_GDS = $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_*kbyte_1rw1r_32x*_8.gds)
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	mkdir -p $(ORFS_RESULTS) $(UTX_BUILD)/orfs/logs/sky130hd/utx/base
	cp $(BUILD)/6_final.def $(ORFS_RESULTS)/6_final.def
	rm -f $(ORFS_RESULTS)/6_final.gds $(ORFS_RESULTS)/6_1_merged.gds
	$(ORFS) do-gds ADDITIONAL_GDS="$(SRAM_GDS)" 2>&1 | tee $(BUILD)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0
	! grep -q -i -E 'error|no vias|not found' $(BUILD)/logs/gds.log
	cp $(ORFS_RESULTS)/6_final.gds $@

# the final database extracted with the kit's maximum and minimum rules, for the slow and fast views
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(1).calibre
EXTRACT = EXTRACT_DB=$(1) EXTRACT_RULES=$(2) EXTRACT_SPEF=$(3) $(OPENROAD) flow/extract.tcl > $(3).log 2>&1
$(BUILD)/6_final.max.spef: $(BUILD)/6_final.odb $(call STAMP,flow/extract.tcl flow/cut_resistance.tcl)
	$(call EXTRACT,$<,$(call RCX_RULES,max),$@)
$(BUILD)/6_final.min.spef: $(BUILD)/6_final.odb $(call STAMP,flow/extract.tcl flow/cut_resistance.tcl)
	$(call EXTRACT,$<,$(call RCX_RULES,min),$@)

# Hand-off views of the frozen database in $(BUILD)/views and of the kit-update ECO database in
# $(BUILD)/views_eco, under the same names: a timing view per corner, each in its own session on
# that corner's extraction, the LEF abstract cut to the L, the SDC of each mode, the pin order, the
# SerDes black box, and the GDS, netlist and extractions beside them.
VIEW = VIEW_CORNER=$(1) VIEW_DB=$(2) VIEW_SPEF=$(3) VIEW_OUT=$(@D) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/$(4).log; test $${PIPESTATUS[0]} -eq 0
VIEW_SOURCES = $(call STAMP,flow/views.tcl flow/plan.tcl constraints/utx_func.sdc constraints/utx_func_scan_inputs.sdc constraints/utx_shift.sdc)
VIEW_FILES = utx.gds utx.v utx_max.spef utx_nom.spef utx_min.spef utx_ss.lib utx_tt.lib utx_ff.lib utx.lef \
             utx_func.sdc utx_shift.sdc utx_pin_order.csv serdes/serdes_phy.lef
SERDES_VIEWS ?= views/serdes

# written with their databases
$(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb
	test -s $@
$(BUILD)/7_kit_eco.v: $(BUILD)/7_kit_eco.odb
	test -s $@

# views of a database: $(1) folder, $(2) database, $(3) to $(5) its extractions for ss, tt and ff
define HANDOFF_VIEWS
$(BUILD)/$(1)/utx.gds: $(BUILD)/$(2).gds
	mkdir -p $$(@D) && cp $$< $$@
$(BUILD)/$(1)/utx.v: $(BUILD)/$(2).v
	mkdir -p $$(@D) && cp $$< $$@
$(BUILD)/$(1)/utx_max.spef: $(3)
	mkdir -p $$(@D) && cp $$< $$@
$(BUILD)/$(1)/utx_nom.spef: $(4)
	mkdir -p $$(@D) && cp $$< $$@
$(BUILD)/$(1)/utx_min.spef: $(5)
	mkdir -p $$(@D) && cp $$< $$@

$(BUILD)/$(1)/utx_ss.lib: $(BUILD)/$(2).odb $(3) $(VIEW_SOURCES)
	mkdir -p $$(@D) $(BUILD)/logs && $$(call VIEW,ss,$(BUILD)/$(2).odb,$(3),$(1)_ss)
$(BUILD)/$(1)/utx_tt.lib: $(BUILD)/$(2).odb $(4) $(VIEW_SOURCES)
	mkdir -p $$(@D) $(BUILD)/logs && $$(call VIEW,tt,$(BUILD)/$(2).odb,$(4),$(1)_tt)
$(BUILD)/$(1)/utx_ff.lib: $(BUILD)/$(2).odb $(5) $(VIEW_SOURCES)
	mkdir -p $$(@D) $(BUILD)/logs && $$(call VIEW,ff,$(BUILD)/$(2).odb,$(5),$(1)_ff)
$(BUILD)/$(1)/utx.lef: $(BUILD)/$(1)/utx_tt.lib
	test -s $$@
$(BUILD)/$(1)/utx_func.sdc: $(BUILD)/$(2).odb $(4) $(VIEW_SOURCES)
	mkdir -p $$(@D) $(BUILD)/logs && VIEW_MODE=func $$(call VIEW,tt,$(BUILD)/$(2).odb,$(4),$(1)_func)
$(BUILD)/$(1)/utx_shift.sdc: $(BUILD)/$(2).odb $(4) $(VIEW_SOURCES)
	mkdir -p $$(@D) $(BUILD)/logs && VIEW_MODE=shift $$(call VIEW,tt,$(BUILD)/$(2).odb,$(4),$(1)_shift)

$(BUILD)/$(1)/utx_pin_order.csv: $(BUILD)/$(2).odb $(call STAMP,scripts/write_pin_order.tcl flow/plan.tcl)
	mkdir -p $(BUILD)/logs && PIN_DB=$(BUILD)/$(2).odb PIN_OUT=$$(@D) $(OPENROAD) scripts/write_pin_order.tcl 2>&1 | tee $(BUILD)/logs/$(1)_pin_order.log; test $$$${PIPESTATUS[0]} -eq 0
# The committed black box must be the one that this database's outline and pins give.
$(BUILD)/$(1)/serdes/serdes_phy.lef: $(BUILD)/$(2).odb $(call STAMP,scripts/write_serdes_views.tcl)
	mkdir -p $(BUILD)/logs && SERDES_DB=$(BUILD)/$(2).odb SERDES_OUT=$$(@D) $(OPENROAD) scripts/write_serdes_views.tcl 2>&1 | tee $(BUILD)/logs/$(1)_serdes.log; test $$$${PIPESTATUS[0]} -eq 0
	diff -r $(SERDES_VIEWS) $$(@D)
endef
$(eval $(call HANDOFF_VIEWS,views,6_final,$(BUILD)/6_final.max.spef,$(BUILD)/6_final.spef,$(BUILD)/6_final.min.spef))
$(eval $(call HANDOFF_VIEWS,views_eco,7_kit_eco,$(BUILD)/7_kit_eco.kit_max.spef,$(BUILD)/7_kit_eco.kit_nom.spef,$(BUILD)/7_kit_eco.kit_min.spef))

# pin order by edge, and the same with two bus bits swapped, which must fail
pin-order: $(BUILD)/views/utx_pin_order.csv
pin-order-bad: $(BUILD)/6_final.odb
	mkdir -p $(BUILD)/logs
	! PIN_DB=$< PIN_OUT=$(BUILD)/logs/pin_order_bad PIN_SETUP=tests/cases/pin_order_swap.tcl $(OPENROAD) scripts/write_pin_order.tcl > $(BUILD)/logs/pin_order_bad.log 2>&1
	grep -q '^FAIL serdes_txd\[131:66\] out of order' $(BUILD)/logs/pin_order_bad.log

.PHONY: frozen-views eco-views
frozen-views: $(addprefix $(BUILD)/views/,$(VIEW_FILES))
eco-views: $(addprefix $(BUILD)/views_eco/,$(VIEW_FILES))
views: frozen-views eco-views
final: frozen-views

# Both databases and their views, the whole sign-off of each and the project's own checks. The
# frozen part runs beside the ECO's build and views (four jobs at most); the totals count a part that
# did not end as failed.
signoff:
	rm -f build/signoff/logs/summary_*.txt
	-$(MAKE) --no-print-directory -k -j4 signoff-frozen signoff-eco
	scripts/signoff_all.sh total
signoff-frozen: frozen-views
	UTX_BUILD=$(UTX_BUILD) SIGNOFF_CORES=$(SIGNOFF_CORES) scripts/signoff_all.sh frozen

# our own floorplan and scan check, and the early sign-off on the placed database and on the netlist
check: $(BUILD)/3_4_detail_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

early: $(BUILD)/3_4_detail_place.odb $(BUILD)/1_synth.v
	signoff run signoff/utx.toml -j $(SIGNOFF_CORES) --early $(BUILD)/3_4_detail_place.odb --out build/signoff/utx.early.placed
	signoff run signoff/utx.toml -j $(SIGNOFF_CORES) --early $(BUILD)/1_synth.v --out build/signoff/utx.early.synth

ci-flow: count check early

# scan shift on the placed, stitched netlist, and the same with one chain broken, which must fail
$(BUILD)/3_4_detail_place.v: $(BUILD)/3_4_detail_place.odb
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD) scripts/write_netlist.tcl
scan-placed: $(BUILD)/3_4_detail_place.v
	scripts/scan_shift.sh $<
scan-placed-bad: $(BUILD)/3_4_detail_place.v
	mkdir -p $(BUILD)/logs
	! scripts/scan_shift.sh $< --break-chain 5 > $(BUILD)/logs/scan_shift_bad.log 2>&1
	grep -q '^FAIL chain 5' $(BUILD)/logs/scan_shift_bad.log

# scan stitching with the synchronizer guard off, which must stop on the old chain order
scan-chains-bad: $(BUILD)/3_1_global_place.odb
	mkdir -p $(BUILD)/scan-bad/logs && cp $< $(BUILD)/scan-bad/
	! SCAN_SETTINGS=tests/cases/scan_sync_stages_unguarded.tcl UTX_BUILD=$(UTX_BUILD)/scan-bad $(OPENROAD) flow/scan_chains.tcl > $(BUILD)/scan-bad/logs/scan_chains_bad.log 2>&1
	grep -q '^FAIL chain 7 ends on synchronizer stage' $(BUILD)/scan-bad/logs/scan_chains_bad.log

# four-state reset on the synthesized netlist, and the same with an input left unknown, which must fail
xprop: $(BUILD)/1_synth.v
	scripts/xprop_reset.sh $<
xprop-bad: $(BUILD)/1_synth.v
	mkdir -p $(BUILD)/logs
	! scripts/xprop_reset.sh $< --unknown-input dsr_gate_valid > $(BUILD)/logs/xprop_bad.log 2>&1
	grep -q '^FAIL control output dsr_gate_ready' $(BUILD)/logs/xprop_bad.log

# the late kit update, derived from the installed kit: banned cells and met1 to met4 capacitance
KIT_UPDATE := $(BUILD)/kit_update
KIT_FILES := setRC.tcl rcx_patterns.rules rules.openrcx.sky130A.max.calibre rules.openrcx.sky130A.nom.calibre rules.openrcx.sky130A.min.calibre
$(KIT_UPDATE)/dont_use.txt: $(call STAMP,eco/derive_kit_update.tcl) $(PLATFORM_HOME)/sky130hd/config.mk
	tclsh eco/derive_kit_update.tcl $(KIT_UPDATE)
kit-update: $(KIT_UPDATE)/dont_use.txt
	tclsh eco/check_kit_update.tcl $(PLATFORM_DIR)/setRC.tcl $(KIT_UPDATE)/setRC.tcl
	tclsh eco/check_kit_update.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(KIT_UPDATE)/rcx_patterns.rules
	for corner in max nom min; do \
	  tclsh eco/check_kit_update.tcl $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$$corner.calibre \
	    $(KIT_UPDATE)/rules.openrcx.sky130A.$$corner.calibre || exit 1; \
	done
	tclsh eco/check_banned.tcl $(KIT_UPDATE)/dont_use.txt tests/cases/eco_clean_netlist.v

# the kit-update checks must fail on unscaled files, on the wrong layers and on a banned cell
kit-update-bad: $(KIT_UPDATE)/dont_use.txt
	! tclsh eco/check_kit_update.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/setRC.tcl
	! tclsh eco/check_kit_update.tcl tests/cases/eco_layer_rc.tcl tests/cases/eco_layer_rc_wrong_layers.tcl
	! tclsh eco/check_kit_update.tcl tests/cases/eco_rules.rules tests/cases/eco_rules_wrong_layers.rules
	! tclsh eco/check_banned.tcl $(KIT_UPDATE)/dont_use.txt tests/cases/eco_banned_netlist.v

# Our scan shift, four-state reset and clock-tree checks on the ECO database instead of the frozen
# one. make signoff does not run them: the kit ECO has no latency trim, and its clk_line register
# skew is over our 5% (runs/kit_eco.rst). Each check runs even when one before it fails.
eco-own-checks: $(BUILD)/7_kit_eco.odb $(BUILD)/7_kit_eco.kit_max.spef $(BUILD)/7_kit_eco.kit_min.spef
	mkdir -p $(BUILD)/logs
	status=0; \
	scripts/scan_shift.sh $(BUILD)/7_kit_eco.v > $(BUILD)/logs/eco_scan_shift.log 2>&1 || status=1; tail -n 1 $(BUILD)/logs/eco_scan_shift.log; \
	scripts/xprop_reset.sh $(BUILD)/7_kit_eco.v > $(BUILD)/logs/eco_xprop_reset.log 2>&1 || status=1; tail -n 1 $(BUILD)/logs/eco_xprop_reset.log; \
	REPORT_DB=$(BUILD)/7_kit_eco.odb REPORT_SPEF=$(BUILD)/7_kit_eco.kit_max.spef REPORT_SPEF_FAST=$(BUILD)/7_kit_eco.kit_min.spef \
	  $(OPENROAD) scripts/report_clock_tree.tcl > $(BUILD)/logs/eco_clock_tree.log 2>&1 || status=1; \
	grep -E '^(FAIL|report_clock_tree:)' $(BUILD)/logs/eco_clock_tree.log; \
	exit $$status

# the clock-tree check with register skew held to 1% of the period, which must fail
clock-tree-bad: $(BUILD)/6_final.odb
	mkdir -p $(BUILD)/logs
	! REPORT_DB=$< REPORT_SPEF=$(BUILD)/6_final.spef REPORT_SETTINGS=tests/cases/clock_tree_tight_skew.tcl $(OPENROAD) scripts/report_clock_tree.tcl > $(BUILD)/logs/clock_tree_bad.log 2>&1
	grep -q '^FAIL clk_line slow: register skew' $(BUILD)/logs/clock_tree_bad.log

# proofs about two mutant survivors (runs/mutants.rst), outside CI
formal:
	formal/run.sh build/formal

clean-flow:
	rm -rf $(BUILD)

# the floorplan check must fail on settings that the placed design does not follow
# A crash is no catch: the check must run to its end and name the broken settings.
check-bad: $(BUILD)/3_4_detail_place.odb
	mkdir -p $(BUILD)/logs
	! CHECK_DB=$< CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_bad.log 2>&1
	grep -q '^FAIL pins on their planned edges' $(BUILD)/logs/check_floorplan_bad.log
	grep -q '^FAIL every scan flop in a chain' $(BUILD)/logs/check_floorplan_bad.log
	grep -q '^FAIL signal layers in the flow' $(BUILD)/logs/check_floorplan_bad.log
	grep -q '^FAIL scan hops between flops' $(BUILD)/logs/check_floorplan_bad.log
	grep -q '^check_floorplan: [1-9][0-9]* failed' $(BUILD)/logs/check_floorplan_bad.log

# The bench at LLID_COUNT 8, the largest that the architecture allows. Its ring run covers the
# register map of 32 queues and the REPORT thresholds of the first and the last LLID. The sign-off
# bench runs the delivered LLID_COUNT and cannot set a parameter, so this build is our own, with the
# kit's cell models for the clock gates. It fails unless the run's last verdict is BENCH PASS.
BENCH_LLID8 := build/bench-llid8
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench-llid8:
	rm -rf $(BENCH_LLID8) && mkdir -p $(BENCH_LLID8)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  -DUTX_TB_LLID_COUNT=8 --x-initial unique --x-assign unique --top-module utx_tb --Mdir $(BENCH_LLID8)/obj -o bench \
	  -j $(NUM_CORES) $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v tb/models/sky130_sram_*.v \
	  $(VERILOG_FILES) $(BENCH_FILES) > $(BENCH_LLID8)/build.log 2>&1 || { tail -n 20 $(BENCH_LLID8)/build.log; exit 1; }
	$(BENCH_LLID8)/obj/bench +verilator+seed+1 +test=ring > $(BENCH_LLID8)/ring.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|BENCH|%Error)' $(BENCH_LLID8)/ring.log | tail -n 12; test $$status -eq 0
	test "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_LLID8)/ring.log | tail -n 1)" = "BENCH PASS"

# the test command that CI runs: every check in scripts/ci_checks.txt, then the totals
ci:
	scripts/run_tests.sh

# ------------------------------------------------------------------------------------------------
# Late kit update as an ECO on the frozen final database, which is only read: banned cells
# replaced, repair under the kit update's RC in both modes, the block routed again, filler. Spef
# files with the kit update's rules carry kit in their names, beside the flow's own.
KIT_ECO_TCL = eco/kit_eco_common.tcl flow/eco_common.tcl $(FLOW_TCL)
KIT_ECO_STAGE = mkdir -p $(BUILD)/logs && $(2) $(OPENROAD) eco/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1)$(3).log; test $${PIPESTATUS[0]} -eq 0
KIT_EXTRACT = mkdir -p $(BUILD)/logs && KIT_ECO_DB=$(1) KIT_ECO_RC=$(2) $(OPENROAD) eco/kit_eco_extract.tcl > $(BUILD)/logs/kit_eco_extract_$(1)_$(2).log 2>&1
KIT_EXTRACT_SOURCES = $(KIT_UPDATE)/dont_use.txt $(call STAMP,eco/kit_eco_extract.tcl flow/cut_resistance.tcl $(KIT_ECO_TCL))
KIT_FROZEN_SPEFS = $(BUILD)/6_final.kit_max.spef $(BUILD)/6_final.kit_min.spef

# the frozen database extracted with the kit update's maximum and minimum rules
$(BUILD)/6_final.kit_max.spef: $(BUILD)/6_final.odb $(KIT_EXTRACT_SOURCES)
	$(call KIT_EXTRACT,6_final,max)
$(BUILD)/6_final.kit_min.spef: $(BUILD)/6_final.odb $(KIT_EXTRACT_SOURCES)
	$(call KIT_EXTRACT,6_final,min)

$(BUILD)/7_1_kit_swap.odb: $(BUILD)/6_final.odb $(KIT_FROZEN_SPEFS) $(call STAMP,eco/kit_eco_swap.tcl $(KIT_ECO_TCL))
	$(call KIT_ECO_STAGE,kit_eco_swap)
$(BUILD)/7_2_kit_repair.odb: $(BUILD)/7_1_kit_swap.odb $(KIT_FROZEN_SPEFS) $(call STAMP,eco/kit_eco_repair.tcl flow/scan_timing.tcl $(KIT_ECO_TCL))
	$(call KIT_ECO_STAGE,kit_eco_repair,KIT_ECO_MODE=func,_func)
$(BUILD)/7_3_kit_shift_hold.odb: $(BUILD)/7_2_kit_repair.odb $(KIT_FROZEN_SPEFS) $(call STAMP,eco/kit_eco_repair.tcl constraints/utx_shift.sdc $(KIT_ECO_TCL))
	$(call KIT_ECO_STAGE,kit_eco_repair,KIT_ECO_MODE=shift,_shift)
$(BUILD)/7_4_kit_global_route.odb: $(BUILD)/7_3_kit_shift_hold.odb $(call STAMP,eco/kit_eco_global_route.tcl flow/eco_guides.tcl flow/scan_timing.tcl flow/corner_rc.tcl flow/mux4_margin.tcl constraints/utx_shift.sdc $(KIT_ECO_TCL))
	$(call KIT_ECO_STAGE,kit_eco_global_route)
$(BUILD)/7_5_kit_route.odb: $(BUILD)/7_4_kit_global_route.odb $(call STAMP,eco/kit_eco_route.tcl $(KIT_ECO_TCL))
	$(call KIT_ECO_STAGE,kit_eco_route)

# Repair of the routed ECO database on its own extraction with the kit update's rules, and the
# incremental route of the nets that it changed. KIT_ECO_FROM=7_5_kit_route takes the route before it.
$(BUILD)/7_5_kit_route.kit_max.spef: $(BUILD)/7_5_kit_route.odb $(KIT_EXTRACT_SOURCES)
	$(call KIT_EXTRACT,7_5_kit_route,max)
$(BUILD)/7_5_kit_route.kit_min.spef: $(BUILD)/7_5_kit_route.odb $(KIT_EXTRACT_SOURCES)
	$(call KIT_EXTRACT,7_5_kit_route,min)
$(BUILD)/7_6_kit_post_repair.odb: $(BUILD)/7_5_kit_route.odb $(BUILD)/7_5_kit_route.kit_max.spef $(BUILD)/7_5_kit_route.kit_min.spef \
    $(call STAMP,eco/kit_eco_post_repair.tcl flow/eco_guides.tcl flow/clock_split.tcl constraints/utx_shift.sdc constraints/utx_func_scan_inputs.sdc $(KIT_ECO_TCL))
	$(call KIT_ECO_STAGE,kit_eco_post_repair)
$(BUILD)/7_7_kit_post_route.odb: $(BUILD)/7_6_kit_post_repair.odb $(call STAMP,eco/kit_eco_route.tcl $(KIT_ECO_TCL))
	$(call KIT_ECO_STAGE,kit_eco_route,KIT_ECO_ROUTE_FROM=7_6_kit_post_repair KIT_ECO_ROUTE_TO=7_7_kit_post_route,_post)

# The closing ECO (flow/closing_eco.tcl) on the routed ECO database, on its own extraction with the
# kit update's rules: setup by sizing and clock skew, diode-only buffers, antenna diodes.
$(BUILD)/7_7_kit_post_route.kit_max.spef: $(BUILD)/7_7_kit_post_route.odb $(KIT_EXTRACT_SOURCES)
	$(call KIT_EXTRACT,7_7_kit_post_route,max)
$(BUILD)/7_7_kit_post_route.kit_min.spef: $(BUILD)/7_7_kit_post_route.odb $(KIT_EXTRACT_SOURCES)
	$(call KIT_EXTRACT,7_7_kit_post_route,min)
$(BUILD)/7_8_kit_closing.odb: $(BUILD)/7_7_kit_post_route.odb $(BUILD)/7_7_kit_post_route.kit_max.spef $(BUILD)/7_7_kit_post_route.kit_min.spef \
    $(call STAMP,flow/closing_eco.tcl flow/eco_guides.tcl flow/eco_antenna_buffers.tcl flow/clock_gates.tcl constraints/utx_func_scan_inputs.sdc $(KIT_ECO_TCL))
	mkdir -p $(BUILD)/logs && CLOSING_KIT=1 CLOSING_INPUT=7_7_kit_post_route CLOSING_OUTPUT=7_8_kit_closing \
	  $(OPENROAD) flow/closing_eco.tcl 2>&1 | tee $(BUILD)/logs/kit_eco_closing.log; test $${PIPESTATUS[0]} -eq 0

# ECO database with its netlist, DEF and SDC, its extractions and its GDS
KIT_ECO_FROM ?= 7_8_kit_closing
export KIT_ECO_FROM
$(BUILD)/7_kit_eco.odb: $(BUILD)/$(KIT_ECO_FROM).odb $(call STAMP,eco/kit_eco_final.tcl $(KIT_ECO_TCL))
	$(call KIT_ECO_STAGE,kit_eco_final)
$(BUILD)/7_kit_eco.kit_max.spef: $(BUILD)/7_kit_eco.odb $(KIT_EXTRACT_SOURCES)
	$(call KIT_EXTRACT,7_kit_eco,max)
$(BUILD)/7_kit_eco.kit_nom.spef: $(BUILD)/7_kit_eco.odb $(KIT_EXTRACT_SOURCES)
	$(call KIT_EXTRACT,7_kit_eco,nom)
$(BUILD)/7_kit_eco.kit_min.spef: $(BUILD)/7_kit_eco.odb $(KIT_EXTRACT_SOURCES)
	$(call KIT_EXTRACT,7_kit_eco,min)

# streamed in a flow variant of its own, so that the frozen GDS's results stay as they are
ORFS_KIT_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
               WORK_HOME=$(UTX_BUILD)/orfs FLOW_VARIANT=kit_eco
ORFS_KIT_ECO_RESULTS = $(UTX_BUILD)/orfs/results/sky130hd/utx/kit_eco
$(BUILD)/7_kit_eco.gds: $(BUILD)/7_kit_eco.odb
	mkdir -p $(ORFS_KIT_ECO_RESULTS) $(UTX_BUILD)/orfs/logs/sky130hd/utx/kit_eco
	cp $(BUILD)/7_kit_eco.def $(ORFS_KIT_ECO_RESULTS)/6_final.def
	rm -f $(ORFS_KIT_ECO_RESULTS)/6_final.gds $(ORFS_KIT_ECO_RESULTS)/6_1_merged.gds
	$(ORFS_KIT_ECO) do-gds ADDITIONAL_GDS="$(SRAM_GDS)" 2>&1 | tee $(BUILD)/logs/kit_eco_gds.log; test $${PIPESTATUS[0]} -eq 0
	! grep -q -i -E 'error|no vias|not found' $(BUILD)/logs/kit_eco_gds.log
	cp $(ORFS_KIT_ECO_RESULTS)/6_final.gds $@

eco: $(BUILD)/7_kit_eco.gds $(BUILD)/7_kit_eco.kit_max.spef $(BUILD)/7_kit_eco.kit_nom.spef $(BUILD)/7_kit_eco.kit_min.spef

# timing of the ECO database in both modes with the kit update's extraction
eco-timing: $(BUILD)/7_kit_eco.kit_max.spef $(BUILD)/7_kit_eco.kit_min.spef
	for mode in func shift; do \
	  KIT_ECO_DB=7_kit_eco KIT_ECO_MODE=$$mode $(OPENROAD) eco/kit_eco_report.tcl > $(BUILD)/logs/kit_eco_report_$$mode.log 2>&1 || exit 1; \
	  grep -E '^(slow|fast) +(max|min) +worst' $(BUILD)/logs/kit_eco_report_$$mode.log; \
	done

# Acceptance: no banned instance in the ECO netlist; outline, pins, macros and grid as frozen, and
# at least 90% of the frozen cells outside the banned families where they were. Each check must
# also fail, on the frozen netlist and on an ECO database broken on every item.
KIT_FROZEN_CHECK = FROZEN_DB=$(BUILD)/6_final.odb ECO_DB=$(1) BANNED_LIST=$(KIT_UPDATE)/dont_use.txt $(OPENROAD) eco/check_frozen.tcl
eco-checks: $(BUILD)/7_kit_eco.odb $(BUILD)/6_final.odb $(KIT_UPDATE)/dont_use.txt $(call STAMP,eco/check_banned.tcl eco/check_frozen.tcl tests/cases/eco_frozen_broken.tcl)
	mkdir -p $(BUILD)/logs
	tclsh eco/check_banned.tcl $(KIT_UPDATE)/dont_use.txt $(BUILD)/7_kit_eco.v 2>&1 | tee $(BUILD)/logs/kit_eco_check_banned.log; test $${PIPESTATUS[0]} -eq 0
	$(call KIT_FROZEN_CHECK,$(BUILD)/7_kit_eco.odb) 2>&1 | tee $(BUILD)/logs/kit_eco_check_frozen.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^PASS frozen cells at their frozen place' $(BUILD)/logs/kit_eco_check_frozen.log
	! tclsh eco/check_banned.tcl $(KIT_UPDATE)/dont_use.txt $(BUILD)/6_final.v > $(BUILD)/logs/kit_eco_check_banned_bad.log 2>&1
	grep -q '^FAIL: [1-9][0-9,]* banned instances' $(BUILD)/logs/kit_eco_check_banned_bad.log
	ECO_DB=$(BUILD)/7_kit_eco.odb BROKEN_DB=$(BUILD)/kit_eco_broken.odb $(OPENROAD) tests/cases/eco_frozen_broken.tcl > $(BUILD)/logs/kit_eco_broken.log 2>&1
	! $(call KIT_FROZEN_CHECK,$(BUILD)/kit_eco_broken.odb) > $(BUILD)/logs/kit_eco_check_frozen_bad.log 2>&1
	for item in outline pins macros 'power grid' 'frozen cells at their frozen place'; do \
	  grep -q "^FAIL $$item" $(BUILD)/logs/kit_eco_check_frozen_bad.log || { echo "check_frozen passed $$item on the broken database"; exit 1; }; \
	done
	grep -q '^FAIL frozen cells' $(BUILD)/logs/kit_eco_check_frozen_bad.log
	grep '^PASS frozen cells' $(BUILD)/logs/kit_eco_check_frozen.log

# the acceptance checks, the timing and the sign-off of the ECO database with its own configuration
signoff-eco: eco-views
	UTX_BUILD=$(UTX_BUILD) SIGNOFF_CORES=$(SIGNOFF_CORES) scripts/signoff_all.sh eco
