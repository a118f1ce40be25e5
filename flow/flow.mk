# LAYOUT
# Every stage is one router session on a script of flow/, run from the root.
LAYOUT_THREADS ?= 4
layout_run = mkdir -p $(dir $(2))logs && $(3) THREADS=$(LAYOUT_THREADS) BUILD_DIR=$(patsubst %/,%,$(dir $(2))) \
  BANK_VIEWS=$(BANK)/views LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(ROUTER) -exit $(1) 2>&1 | tee $(dir $(2))logs/$(notdir $(2)).log
picture_run = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_LEFS="$(3)" \
  PICTURE_VIEW=$(if $(findstring floorplan,$(2)),grid,cells) PICTURE_RESOLUTION=$(4) \
  $(LAYOUT_VIEWER) -exit flow/picture.tcl > $(basename $(2)).log 2>&1

FLOW_COMMON := flow/common.tcl flow/hooks.tcl flow/scan.tcl
# $(call hooks,NAMES): the hook files of a stage, none when LAYOUT_HOOKS is empty
hooks = $(if $(LAYOUT_HOOKS),$(patsubst %,$(LAYOUT_HOOKS)/%.tcl,$(1)))
FLOW_BANK := $(FLOW_COMMON) flow/bank/settings.tcl
FLOW_TOP := $(FLOW_COMMON) flow/top/settings.tcl
BANK_VIEWS := $(BANK)/views/cmt_bank.lef $(BANK)/views/cmt_bank_slow.lib
BANK_CORNER_VIEWS := $(BANK)/views/cmt_bank_typical.lib $(BANK)/views/cmt_bank_fast.lib

# CONTENT STAMPS
# Each stage depends on a stamp of its inputs' content (the Makefile's stamp
# rule), so a fresh checkout or a restored cache redoes only the stages whose
# inputs really changed.

# BANK
$(eval $(call stamp,$(BANK)/2_floorplan.sha256,$(BANK)/synth/cmt_bank.v $(FLOW_BANK) flow/bank/floorplan.tcl flow/bank/pins.tcl flow/bank/pdn.tcl))
$(BANK)/2_floorplan.odb $(BANK)/2_floorplan.def &: $(BANK)/2_floorplan.sha256
	$(call layout_run,flow/bank/floorplan.tcl,$(BANK)/2_floorplan)

$(eval $(call stamp,$(BANK)/3_place.sha256,$(BANK)/2_floorplan.odb $(FLOW_BANK) flow/place.tcl flow/bank/place.tcl $(call hooks,placement_repair) constraints/cmt_bank.sdc))
$(BANK)/3_place.odb $(BANK)/3_place.def $(BANK)/3_place.v &: $(BANK)/3_place.sha256
	$(call layout_run,flow/bank/place.tcl,$(BANK)/3_place)

$(eval $(call stamp,$(BANK)/4_cts.sha256,$(BANK)/3_place.odb $(FLOW_BANK) flow/cts.tcl flow/bank/cts.tcl $(call hooks,clock_tree_skew) constraints/cmt_bank.sdc))
$(BANK)/4_cts.odb $(BANK)/4_cts.def $(BANK)/4_cts.v &: $(BANK)/4_cts.sha256
	$(call layout_run,flow/bank/cts.tcl,$(BANK)/4_cts)

$(eval $(call stamp,$(BANK)/5_route.sha256,$(BANK)/4_cts.odb $(FLOW_BANK) flow/route.tcl flow/bank/route.tcl $(call hooks,timing_extraction) constraints/cmt_bank.sdc))
$(BANK)/5_route.odb $(BANK)/5_route.def $(BANK)/5_route.v &: $(BANK)/5_route.sha256
	$(call layout_run,flow/bank/route.tcl,$(BANK)/5_route)

# Timing repair on the routed bank, and its last router violations.
$(eval $(call stamp,$(BANK)/5_1_eco.sha256,$(BANK)/5_route.odb $(FLOW_BANK) flow/eco.tcl flow/bank/eco.tcl $(call hooks,timing_extraction routed_repair) flow/summary.tcl constraints/cmt_bank.sdc))
$(BANK)/5_1_eco.odb $(BANK)/5_1_eco.def $(BANK)/5_1_eco.v &: $(BANK)/5_1_eco.sha256
	$(call layout_run,flow/bank/eco.tcl,$(BANK)/5_1_eco)

# Each corner's timing view comes from a session with that corner alone.
$(eval $(call stamp,$(BANK)/views/cmt_bank_slow.sha256,$(BANK)/5_1_eco.odb $(FLOW_BANK) flow/bank/views.tcl $(call hooks,timing_extraction) constraints/cmt_bank_views.sdc constraints/cmt_bank.sdc))
$(BANK_VIEWS) &: $(BANK)/views/cmt_bank_slow.sha256
	$(call layout_run,flow/bank/views.tcl,$(BANK)/views_slow,CORNER=slow)

$(eval $(call stamp,$(BANK)/views/cmt_bank_typical.sha256,$(BANK)/5_1_eco.odb $(FLOW_BANK) flow/bank/views.tcl $(call hooks,timing_extraction) constraints/cmt_bank_views.sdc constraints/cmt_bank.sdc))
$(BANK)/views/cmt_bank_typical.lib: $(BANK)/views/cmt_bank_typical.sha256
	$(call layout_run,flow/bank/views.tcl,$(BANK)/views_typical,CORNER=typical)

$(eval $(call stamp,$(BANK)/views/cmt_bank_fast.sha256,$(BANK)/5_1_eco.odb $(FLOW_BANK) flow/bank/views.tcl $(call hooks,timing_extraction) constraints/cmt_bank_views.sdc constraints/cmt_bank.sdc))
$(BANK)/views/cmt_bank_fast.lib: $(BANK)/views/cmt_bank_fast.sha256
	$(call layout_run,flow/bank/views.tcl,$(BANK)/views_fast,CORNER=fast)

# TOP
$(eval $(call stamp,$(TOP)/2_floorplan.sha256,$(TOP)/synth/cmt_top.v $(BANK)/views/cmt_bank.lef $(FLOW_TOP) flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl))
$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def $(TOP)/power_sources.toml $(TOP)/bumps_VDD.vsrc $(TOP)/bumps_VSS.vsrc &: $(TOP)/2_floorplan.sha256
	$(call layout_run,flow/top/floorplan.tcl,$(TOP)/2_floorplan)

$(eval $(call stamp,$(TOP)/3_place.sha256,$(TOP)/2_floorplan.odb $(BANK_VIEWS) $(FLOW_TOP) flow/place.tcl flow/top/place.tcl $(call hooks,placement_repair) constraints/cmt_top.sdc))
$(TOP)/3_place.odb $(TOP)/3_place.def $(TOP)/3_place.v &: $(TOP)/3_place.sha256
	$(call layout_run,flow/top/place.tcl,$(TOP)/3_place)

$(eval $(call stamp,$(TOP)/4_cts.sha256,$(TOP)/3_place.odb $(BANK_VIEWS) $(BANK_CORNER_VIEWS) $(FLOW_TOP) flow/cts.tcl flow/top/cts.tcl $(call hooks,clock_tree_skew) constraints/cmt_top.sdc))
$(TOP)/4_cts.odb $(TOP)/4_cts.def $(TOP)/4_cts.v &: $(TOP)/4_cts.sha256
	$(call layout_run,flow/top/cts.tcl,$(TOP)/4_cts)

$(eval $(call stamp,$(TOP)/5_route.sha256,$(TOP)/4_cts.odb $(BANK_VIEWS) $(BANK_CORNER_VIEWS) $(FLOW_TOP) flow/route.tcl flow/top/route.tcl $(call hooks,timing_extraction) constraints/cmt_top.sdc))
$(TOP)/5_route.odb $(TOP)/5_route.def $(TOP)/5_route.v &: $(TOP)/5_route.sha256
	$(call layout_run,flow/top/route.tcl,$(TOP)/5_route)

# Timing repair on the routed top, and its last router violations.
$(eval $(call stamp,$(TOP)/5_1_eco.sha256,$(TOP)/5_route.odb $(BANK_VIEWS) $(BANK_CORNER_VIEWS) $(FLOW_TOP) flow/eco.tcl flow/top/eco.tcl $(call hooks,timing_extraction routed_repair) flow/summary.tcl constraints/cmt_top.sdc))
$(TOP)/5_1_eco.odb $(TOP)/5_1_eco.def $(TOP)/5_1_eco.v &: $(TOP)/5_1_eco.sha256
	$(call layout_run,flow/top/eco.tcl,$(TOP)/5_1_eco)

# The top's last timing misses: repair without the repair of limits, useful
# skew on the two ends that it leaves, and the same repair again.
$(eval $(call stamp,$(TOP)/5_2_close.sha256,$(TOP)/5_1_eco.odb $(BANK_VIEWS) $(BANK_CORNER_VIEWS) $(FLOW_TOP) flow/top/close.tcl $(call hooks,timing_extraction routed_timing_repair) flow/summary.tcl constraints/cmt_top.sdc))
$(TOP)/5_2_close.odb $(TOP)/5_2_close.def $(TOP)/5_2_close.v &: $(TOP)/5_2_close.sha256
	$(call layout_run,flow/top/close.tcl,$(TOP)/5_2_close)

$(eval $(call stamp,$(TOP)/5_3_skew.sha256,$(TOP)/5_2_close.odb $(BANK_VIEWS) $(BANK_CORNER_VIEWS) $(FLOW_TOP) flow/top/skew.tcl $(call hooks,timing_extraction) constraints/cmt_top.sdc))
$(TOP)/5_3_skew.odb $(TOP)/5_3_skew.def $(TOP)/5_3_skew.v &: $(TOP)/5_3_skew.sha256
	$(call layout_run,flow/top/skew.tcl,$(TOP)/5_3_skew)

$(eval $(call stamp,$(TOP)/5_4_close.sha256,$(TOP)/5_3_skew.odb $(BANK_VIEWS) $(BANK_CORNER_VIEWS) $(FLOW_TOP) flow/top/close.tcl $(call hooks,timing_extraction routed_timing_repair) flow/summary.tcl constraints/cmt_top.sdc))
$(TOP)/5_4_close.odb $(TOP)/5_4_close.def $(TOP)/5_4_close.v &: $(TOP)/5_4_close.sha256
	$(call layout_run,flow/top/close.tcl,$(TOP)/5_4_close,CLOSE_FROM=5_3_skew CLOSE_STAGE=5_4_close)

# Other timing sessions pick another reference register for the port budgets:
# the same repair against core port budgets with a margin for that.
$(eval $(call stamp,$(TOP)/5_5_ports.sha256,$(TOP)/5_4_close.odb $(BANK_VIEWS) $(BANK_CORNER_VIEWS) $(FLOW_TOP) flow/top/ports.tcl $(call hooks,timing_extraction routed_timing_repair) flow/summary.tcl constraints/cmt_top.sdc))
$(TOP)/5_5_ports.odb $(TOP)/5_5_ports.def $(TOP)/5_5_ports.v &: $(TOP)/5_5_ports.sha256
	$(call layout_run,flow/top/ports.tcl,$(TOP)/5_5_ports)

# Threshold swaps on the routed top for the misses that the repair leaves.
$(eval $(call stamp,$(TOP)/5_6_swap.sha256,$(TOP)/5_5_ports.odb $(BANK_VIEWS) $(BANK_CORNER_VIEWS) $(FLOW_TOP) flow/top/swap.tcl $(call hooks,timing_extraction) flow/summary.tcl constraints/cmt_top.sdc))
$(TOP)/5_6_swap.odb $(TOP)/5_6_swap.def $(TOP)/5_6_swap.v &: $(TOP)/5_6_swap.sha256
	$(call layout_run,flow/top/swap.tcl,$(TOP)/5_6_swap)

# FINAL AND GDS
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x28,$(PLATFORM)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_run = $(GDS_STREAM) -zz -r flow/gds.py -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(2)" \
  -rd gds="$(KIT_GDS)" -rd blocks="$(3)" -rd def_file=$(1) -rd out=$(4) > $(basename $(4)).gds.log 2>&1 \
  || { tail -5 $(basename $(4)).gds.log; exit 1; }

$(eval $(call stamp,$(BANK)/6_final.sha256,$(BANK)/5_1_eco.odb flow/final.tcl flow/bank/final.tcl))
$(BANK)/6_final.odb $(BANK)/6_final.def $(BANK)/6_final.v $(BANK)/6_final.spef &: $(BANK)/6_final.sha256
	$(call layout_run,flow/bank/final.tcl,$(BANK)/6_final)

$(eval $(call stamp,$(TOP)/6_final.sha256,$(TOP)/5_6_swap.odb flow/final.tcl flow/top/final.tcl))
$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/6_final.sha256
	$(call layout_run,flow/top/final.tcl,$(TOP)/6_final)

$(eval $(call stamp,$(BANK)/6_final_gds.sha256,$(BANK)/6_final.def flow/gds.py))
$(BANK)/6_final.gds: $(BANK)/6_final_gds.sha256
	$(call gds_run,$(BANK)/6_final.def,$(KIT_LEFS),,$@)

$(eval $(call stamp,$(TOP)/6_final_gds.sha256,$(TOP)/6_final.def $(BANK)/6_final.gds $(BANK)/views/cmt_bank.lef flow/gds.py))
$(TOP)/6_final.gds: $(TOP)/6_final_gds.sha256
	$(call gds_run,$(TOP)/6_final.def,$(KIT_LEFS) $(BANK)/views/cmt_bank.lef,$(BANK)/6_final.gds,$@)

# TOP VIEWS
# The top's abstract and timing views for the chip, one session a corner as for
# the bank.
TOP_VIEWS := $(TOP)/views/cmt_top.lef $(foreach corner,slow typical fast,$(TOP)/views/cmt_top_$(corner).lib)
$(foreach corner,slow typical fast,$(eval $(call stamp,$(TOP)/views/cmt_top_$(corner).sha256,$(TOP)/6_final.odb $(BANK_VIEWS) $(BANK_CORNER_VIEWS) $(FLOW_TOP) flow/top/views.tcl $(call hooks,timing_extraction) constraints/cmt_top.sdc)))
$(TOP)/views/cmt_top.lef $(TOP)/views/cmt_top_slow.lib &: $(TOP)/views/cmt_top_slow.sha256
	$(call layout_run,flow/top/views.tcl,$(TOP)/views_slow,CORNER=slow)
$(TOP)/views/cmt_top_%.lib: $(TOP)/views/cmt_top_%.sha256
	$(call layout_run,flow/top/views.tcl,$(TOP)/views_$*,CORNER=$*)

# HAND-OFF
# What chip integration takes of each level: GDS, abstract, timing views per
# corner, netlist, parasitics and each mode's constraints, with the port
# budgets resolved, and the flat timing reports across both levels.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := cmt_bank cmt_top
handoff_files = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef \
  $(foreach corner,slow typical fast,$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef $(foreach mode,func shift,$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF)/$(level)/$(level).gds: $(BUILD)/$(level)/6_final.gds ; @mkdir -p $$(@D) && cp $$< $$@))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF)/$(level)/$(level).v: $(BUILD)/$(level)/6_final.v ; @mkdir -p $$(@D) && cp $$< $$@))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF)/$(level)/$(level).spef: $(BUILD)/$(level)/6_final.spef ; @mkdir -p $$(@D) && cp $$< $$@))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF)/$(level)/$(level).lef: $(BUILD)/$(level)/views/$(level).lef ; @mkdir -p $$(@D) && cp $$< $$@))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,slow typical fast,$(eval $(HANDOFF)/$(level)/$(level)_$(corner).lib: $(BUILD)/$(level)/views/$(level)_$(corner).lib ; @mkdir -p $$(@D) && cp $$< $$@)))

# The constraints come from a session on the final database, one a mode.
handoff_sdc = mkdir -p $(@D) && LEVEL=$(1) MODE=$(2) OUT=$@ THREADS=$(LAYOUT_THREADS) BUILD_DIR=$(BUILD)/$(1) \
  BANK_VIEWS=$(BANK)/views $(ROUTER) -exit flow/handoff_sdc.tcl > $(BUILD)/$(1)/reports/handoff_$(2).log 2>&1 \
  || { tail -5 $(BUILD)/$(1)/reports/handoff_$(2).log; exit 1; }
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(eval $(HANDOFF)/$(level)/$(level)_$(mode).sdc: $(BUILD)/$(level)/6_final.odb $(BANK_VIEWS) flow/handoff_sdc.tcl constraints/$(level)_$(mode).sdc constraints/$(level).sdc ; $$(call handoff_sdc,$(level),$(mode)))))

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))
	$(MAKE) flat-timing
	mkdir -p $(HANDOFF)/flat_timing
	cp $(foreach corner,slow fast,$(TOP)/reports/flat_$(corner)_*) $(HANDOFF)/flat_timing/
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	python3 scripts/check_handoff.py $(HANDOFF)

# The check must refuse a set whose fast view of the top holds the slow delays,
# as a view written with several corners loaded would.
HANDOFF_BAD := $(BUILD)/handoff_bad
.PHONY: check-handoff-fails
check-handoff-fails: scripts/check_handoff.py
	test -f $(HANDOFF)/MANIFEST.sha256
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp -rs $(abspath $(HANDOFF))/. $(HANDOFF_BAD)/
	rm $(HANDOFF_BAD)/cmt_top/cmt_top_fast.lib
	sed 's/^library (cmt_top_slow)/library (cmt_top_fast)/' $(HANDOFF)/cmt_top/cmt_top_slow.lib > $(HANDOFF_BAD)/cmt_top/cmt_top_fast.lib
	! python3 scripts/check_handoff.py $(HANDOFF_BAD) > $(HANDOFF_BAD).log
	grep 'FAIL: cmt_top: [0-9]* outputs are not faster at fast than at typical' $(HANDOFF_BAD).log

# PICTURES
$(BANK)/reports/%.png: $(BANK)/%.def flow/picture.tcl
	$(call picture_run,$<,$@,,0.12)

$(TOP)/reports/%.png: $(TOP)/%.def $(BANK)/views/cmt_bank.lef flow/picture.tcl
	$(call picture_run,$<,$@,$(BANK)/views/cmt_bank.lef,0.25)

.PHONY: pictures
pictures: $(foreach level,$(BANK) $(TOP),$(level)/reports/2_floorplan.png $(level)/reports/3_place.png)

# FLOORPLAN AND SCAN CHECK
# The placed designs, and the banks' placements in the final top, are read
# where they lie and never named as prerequisites, so that the check cannot
# start a layout stage.
.PHONY: check-layout
check-layout: scripts/check_floorplan.tcl
	status=0; \
	LEVEL=cmt_bank DEF=$(BANK)/3_place.def $(ROUTER) -exit scripts/check_floorplan.tcl || status=1; \
	LEVEL=cmt_top DEF=$(TOP)/3_place.def FINAL_DEF=$(TOP)/6_final.def BANK_LEF=$(BANK)/views/cmt_bank.lef \
	  $(ROUTER) -exit scripts/check_floorplan.tcl || status=1; \
	exit $$status

LAYOUT_RESULTS := $(BANK)/6_final.def $(BANK)/6_final.gds $(BANK_CORNER_VIEWS) $(TOP)/6_final.def $(TOP)/6_final.gds

# The check must refuse a placed bank with one pin moved off the east edge, and
# a final top whose bank 3 is turned from FN to S, which keeps its pins facing
# the spine and reverses their order.
CHECK_LAYOUT_OUT ?= $(BANK)/reports
.PHONY: check-layout-fails
check-layout-fails: tests/cases/bank_pin_moved.tcl tests/cases/top_bank_flipped.def scripts/check_floorplan.tcl
	mkdir -p $(CHECK_LAYOUT_OUT)
	ODB=$(BANK)/3_place.odb BAD_DEF=$(CHECK_LAYOUT_OUT)/pin_moved.def $(ROUTER) -exit tests/cases/bank_pin_moved.tcl
	! LEVEL=cmt_bank DEF=$(CHECK_LAYOUT_OUT)/pin_moved.def $(ROUTER) -exit scripts/check_floorplan.tcl \
	  > $(CHECK_LAYOUT_OUT)/pin_moved.log 2>&1
	grep -q 'FAIL: pin rsp_valid is off the east edge' $(CHECK_LAYOUT_OUT)/pin_moved.log
	! LEVEL=cmt_top DEF=$(TOP)/3_place.def FINAL_DEF=tests/cases/top_bank_flipped.def BANK_LEF=$(BANK)/views/cmt_bank.lef \
	  $(ROUTER) -exit scripts/check_floorplan.tcl > $(CHECK_LAYOUT_OUT)/bank_flipped.log 2>&1
	grep 'FAIL: final top: bank 3 (R180) has .* as pin 1 from the south' $(CHECK_LAYOUT_OUT)/bank_flipped.log
	grep -q 'ok: placed top: 8 banks keep' $(CHECK_LAYOUT_OUT)/bank_flipped.log

# README PICTURE
# A small picture of the placed top, committed for the README. The viewer draws
# no standard cell below a few pixels, so it renders finely and is scaled down.
README_PICTURE_SCALER ?= /usr/bin/convert
doc/images/cmt_top_placed.png: $(TOP)/3_place.def $(BANK)/views/cmt_bank.lef flow/picture.tcl
	mkdir -p $(@D) $(TOP)/reports
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(TOP)/reports/readme_full.png PICTURE_LEFS="$(BANK)/views/cmt_bank.lef" \
	  PICTURE_VIEW=cells PICTURE_RESOLUTION=0.25 $(LAYOUT_VIEWER) -exit flow/picture.tcl > $(TOP)/reports/readme_picture.log 2>&1
	$(README_PICTURE_SCALER) $(TOP)/reports/readme_full.png -resize 560x -strip $@

# ROUTED PICTURES
# The final databases drawn without the supply grid, committed beside the README
# picture.
doc/images/cmt_bank_routed.png: $(BANK)/reports/6_final.png
	mkdir -p $(@D)
	$(README_PICTURE_SCALER) $< -resize 480x -strip $@

doc/images/cmt_top_routed.png: $(TOP)/reports/6_final.png
	mkdir -p $(@D)
	$(README_PICTURE_SCALER) $< -resize 560x -strip $@

.PHONY: doc-pictures
doc-pictures: doc/images/cmt_top_placed.png doc/images/cmt_bank_routed.png doc/images/cmt_top_routed.png

# ROUTE CHECK
# A routed level passes with no router DRC violation, no net without wire, and
# each slack met or within the figures that its pending row lists.
.PHONY: check-route-bank check-route-top check-route-fails
check-route-bank: $(BANK)/5_1_eco.odb
	python3 scripts/check_route.py $(BANK)/reports/eco_summary.txt --level cmt_bank
check-route-top: $(TOP)/5_6_swap.odb
	python3 scripts/check_route.py $(TOP)/reports/5_6_swap_summary.txt --level cmt_top --open-key top_final_router_slack

# The check must refuse a route with DRC violations or an unlisted setup miss,
# a hold miss or a setup miss beyond what the pending row lists, and a row that
# gives no figure or an unreadable one. A setup miss within the row's figures
# must still pass.
ROUTE_CASES := tests/cases/route_summary
ROUTE_FINAL := --level cmt_top --open-key top_final_router_slack

# $(call route_refused,ARGUMENTS,EXPECTED_LINE[,EXPECTED_LINE])
define route_refused
if report=$$(python3 scripts/check_route.py $(1) 2>&1); then \
  echo "check-route-fails: accepted $(1)"; exit 1; fi; \
echo "$$report"; \
grep -qF '$(strip $(2))' <<< "$$report"$(if $(3), && grep -qF '$(strip $(3))' <<< "$$report")
endef

check-route-fails: scripts/check_route.py
	$(call route_refused,$(ROUTE_CASES)_dirty.txt --level cmt_bank --pending /dev/null,\
	  FAIL: cmt_bank router DRC count is 7,FAIL: cmt_bank setup_wns_ps is -12.5 ps and cmt_bank:slack is not listed)
	$(call route_refused,$(ROUTE_CASES)_hold_miss.txt $(ROUTE_FINAL) --pending tests/cases/route_pending_setup,\
	  FAIL: cmt_top hold_wns_ps is -150.0 ps and top_final_router_slack lists no router hold WNS)
	$(call route_refused,$(ROUTE_CASES)_setup_worse.txt $(ROUTE_FINAL) --pending tests/cases/route_pending_setup,\
	  FAIL: cmt_top setup_wns_ps is -400.0 ps and top_final_router_slack waives no more than -37.6 ps,\
	  FAIL: cmt_top setup_tns_ps is -99000.0 ps and top_final_router_slack waives no more than -830.0 ps)
	$(call route_refused,$(ROUTE_CASES)_listed_setup.txt $(ROUTE_FINAL) --pending tests/cases/route_pending_no_figure,\
	  FAIL: cmt_top setup_wns_ps is -37.6 ps and top_final_router_slack lists no router setup WNS,\
	  FAIL: cmt_top setup_tns_ps is -834.0 ps and top_final_router_slack lists no router setup TNS)
	$(call route_refused,$(ROUTE_CASES)_listed_setup.txt --level cmt_top --open-key top_final_router_garbled \
	  --pending tests/cases/route_pending_no_figure,FAIL: top_final_router_garbled gives router setup WNS without a figure in ps)
	python3 scripts/check_route.py $(ROUTE_CASES)_listed_setup.txt $(ROUTE_FINAL) --pending tests/cases/route_pending_setup

# FLAT TIMING
# Both levels at once: the top's netlist with each bank read as the bank's own
# netlist and parasitics. One session for each corner and mode, since a session
# holds one corner.
FLAT_THREADS ?= 4

# $(call flat_session,CORNER,MODE,TRIAL,LOG,SETTINGS)
flat_session = CORNER=$(1) MODE=$(2) TRIAL=$(3) THREADS=$(FLAT_THREADS) \
  BUILD_DIR=$(TOP) BANK_DIR=$(BANK) $(5) $(ROUTER) -exit scripts/flat_timing.tcl > $(4) 2>&1

# $(call flat_sessions,LABEL,TRIAL)
define flat_sessions
mkdir -p $(TOP)/reports; \
status=0; \
for corner in slow fast; do \
  for mode in func shift; do \
    log=$(TOP)/reports/flat_$(1)$${corner}_$${mode}.log; \
    $(call flat_session,$$corner,$$mode,$(2),$$log) || status=1; \
    grep -E ' (setup|hold) WNS |without parasitics|^FAIL|: pass$$' $$log || tail -5 $$log; \
  done; \
done; \
exit $$status
endef

.PHONY: flat-timing flat-timing-trial flat-timing-fails
flat-timing: $(TOP)/6_final.v $(TOP)/6_final.spef $(BANK)/6_final.v $(BANK)/6_final.spef scripts/flat_timing.tcl
	$(call flat_sessions,,0)

# TRIAL
# The placed top with parasitics estimated from its placement and ideal clocks,
# for a look at the bank boundary before the top is routed.
$(TOP)/3_place_estimated.spef: $(TOP)/3_place.odb $(BANK_VIEWS) scripts/placed_parasitics.tcl
	mkdir -p $(TOP)/reports
	THREADS=$(FLAT_THREADS) BUILD_DIR=$(TOP) BANK_VIEWS=$(BANK)/views $(ROUTER) -exit scripts/placed_parasitics.tcl \
	  > $(TOP)/reports/placed_parasitics.log 2>&1 || { tail -5 $(TOP)/reports/placed_parasitics.log; exit 1; }

flat-timing-trial: $(TOP)/3_place.v $(TOP)/3_place_estimated.spef $(BANK)/6_final.v $(BANK)/6_final.spef scripts/flat_timing.tcl
	$(call flat_sessions,trial_,1)

# BAD INPUTS
# Each session must be refused with its own reason: a missing bank SPEF, the
# top's nets read for every bank, and a setup check that cannot be met. They run
# on the trial's inputs, which exist first.
FLAT_BAD := $(TOP)/reports/flat_bad
flat-timing-fails: $(TOP)/3_place.v $(TOP)/3_place_estimated.spef $(BANK)/6_final.v $(BANK)/6_final.spef \
  scripts/flat_timing.tcl tests/cases/flat_top_nets.spef tests/cases/flat_tight_setup.sdc
	mkdir -p $(TOP)/reports
	! $(call flat_session,slow,shift,1,$(FLAT_BAD)_missing.log,BANK_SPEF=$(BANK)/6_final_missing.spef)
	grep '^FAIL: missing $(BANK)/6_final_missing.spef' $(FLAT_BAD)_missing.log
	! $(call flat_session,slow,shift,1,$(FLAT_BAD)_foreign.log,BANK_SPEF=tests/cases/flat_top_nets.spef)
	grep -E '^FAIL: [0-9]+ nets have no parasitics' $(FLAT_BAD)_foreign.log
	! $(call flat_session,slow,shift,1,$(FLAT_BAD)_setup.log,MODE_SDC=tests/cases/flat_tight_setup.sdc)
	grep '^FAIL: setup slack is negative' $(FLAT_BAD)_setup.log
