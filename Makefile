SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/checks.mk

BUILD := build
BANK := $(BUILD)/cmt_bank
TOP := $(BUILD)/cmt_top

# Stage of each level whose netlist the equivalence check proves (synth,
# 3_place, 4_cts, 5_route, 5_1_eco, and the top's 5_6_swap): by default the
# last before the final stage, in CI as well.
BANK_LAST_STAGE ?= 5_1_eco
TOP_LAST_STAGE ?= 5_6_swap


# SOURCES
# The design descriptions hold the file lists, so that synthesis, the simulator
# and sign-off read the same files.
json = $(shell python3 -c 'import functools, json, sys; v = functools.reduce(lambda d, k: d[k], sys.argv[2:], json.load(open(sys.argv[1]))); print(v if isinstance(v, str) else " ".join(v))' $(1) $(2))
RTL_BANK := $(call json,designs/cmt_bank.json,files)
RTL_TOP := $(call json,designs/cmt_top.json,files)
BENCH_TOP := $(call json,designs/cmt_top.json,bench files)
BENCH_NAME := $(call json,designs/cmt_top.json,bench top)
MODELS := $(foreach m,$(MACROS),tb/models/$(m).sv) $(foreach x,2 3 4 5,tb/models/ICGx$(x)_ASAP7_75t_R.sv)

# CONTENT STAMPS
# A stamp holds the sha256 of its inputs' content and of the settings, and is
# rewritten only when that changes, so a stage is redone after an edit and not
# after a checkout or a touch.
# $(call stamp,STAMP_FILE,FILES,SETTINGS)
define stamp
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $$@ changed"; fi
endef
FORCE:

-include flow/flow.mk

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
# The top is synthesized against the routed bank's slow timing view.
BANK_VIEW_SLOW := $(BANK)/views/cmt_bank_slow.lib
SYNTH_INPUTS := $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl

# SYNTHESIS
$(eval $(call stamp,$(BANK)/synth/inputs.sha256,$(RTL_BANK) constraints/cmt_bank.sdc $(SYNTH_INPUTS),$(SYNTH_VERSION) $(KIT_LIBERTY) $(MACRO_LIBERTY)))
$(eval $(call stamp,$(TOP)/synth/inputs.sha256,$(RTL_TOP) constraints/cmt_top.sdc $(BANK_VIEW_SLOW) $(SYNTH_INPUTS),$(SYNTH_VERSION) $(KIT_LIBERTY) $(MACRO_LIBERTY) $(BANK_VIEW_SLOW)))

$(BANK)/synth/cmt_bank.v: $(BANK)/synth/inputs.sha256
	$(call synthesize,cmt_bank,$(BANK)/synth,constraints/cmt_bank.sdc,-,$(RTL_BANK))

$(TOP)/synth/cmt_top.v: $(TOP)/synth/inputs.sha256
	$(call synthesize,cmt_top,$(TOP)/synth,constraints/cmt_top.sdc,$(BANK_VIEW_SLOW),$(RTL_TOP))

.PHONY: synth synth-bank synth-top
synth-bank: $(BANK)/synth/cmt_bank.v
synth-top: $(TOP)/synth/cmt_top.v
synth: synth-bank synth-top

# LAYOUT
# The layout stages and their rules are in flow/flow.mk.
.PHONY: floorplan place
floorplan: $(BANK)/2_floorplan.odb $(TOP)/2_floorplan.odb
place: $(BANK)/3_place.def $(TOP)/3_place.def

# EQUIVALENCE
netlist_at = $(if $(filter synth,$(2)),$(BUILD)/$(1)/synth/$(1).v,$(BUILD)/$(1)/$(2).v)

.PHONY: equiv equiv-bank equiv-top
equiv: equiv-bank equiv-top
equiv-bank: $(call netlist_at,cmt_bank,$(BANK_LAST_STAGE)) $(BANK)/synth/cmt_bank.v
	$(call equivalence,cmt_bank,$<,$(BANK)/equiv,$(RTL_BANK),clk_core,$(BANK)/synth/hints)
equiv-top: $(call netlist_at,cmt_top,$(TOP_LAST_STAGE)) $(TOP)/synth/cmt_top.v
	$(call equivalence,cmt_top,$<,$(TOP)/equiv,$(RTL_TOP),clk_core clk_cfg,$(TOP)/synth/hints)

# BENCH
# Every run of the design description, in the simulator, as sign-off runs them,
# and the workload at four banks.
.PHONY: bench bench-four-banks
bench: bench-four-banks
	@mkdir -p $(BUILD)/bench
	printf '%s\n' $(RTL_TOP) $(MODELS) $(BENCH_TOP) > $(BUILD)/bench/files.f
	python3 -c 'import json; [print(p) for p in json.load(open("designs/cmt_top.json"))["bench"]["plusargs"]]' \
	  | { failed=0; while read -r plusargs; do \
	    log=$(BUILD)/bench/$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',-').log; \
	    echo "$$plusargs"; \
	    $(call simulate,$(BUILD)/bench/files.f,$(BENCH_NAME),$$log,$$plusargs +period_ns=0.714) || failed=1; \
	  done; exit $$failed; }

# The sign-off list is full, so the workload at NUM_BANKS = 4 runs here. The bench
# leaves the design's parameters alone, so this run builds a copy of the top whose
# default is 4 banks. FOUR_BANK_RTL can point at a copy of the RTL folder.
FOUR_BANK_RTL ?= rtl
FOUR_BANK_OUT = $(BUILD)/bench_four_banks
bench-four-banks:
	@mkdir -p $(FOUR_BANK_OUT)
	sed 's/^  parameter int NUM_BANKS = 8,$$/  parameter int NUM_BANKS = 4,/' $(FOUR_BANK_RTL)/top/cmt_top.sv > $(FOUR_BANK_OUT)/cmt_top.sv
	grep -qx '  parameter int NUM_BANKS = 4,' $(FOUR_BANK_OUT)/cmt_top.sv
	printf '%s\n' $(patsubst $(FOUR_BANK_RTL)/top/cmt_top.sv,$(FOUR_BANK_OUT)/cmt_top.sv,$(patsubst rtl/%,$(FOUR_BANK_RTL)/%,$(RTL_TOP))) \
	  $(MODELS) $(BENCH_TOP) > $(FOUR_BANK_OUT)/files.f
	$(call simulate,$(FOUR_BANK_OUT)/files.f,$(BENCH_NAME),$(FOUR_BANK_OUT)/workload.log,$(call sim_define,CMT_TB_NUM_BANKS=4) +test=workload +period_ns=0.714)
	grep -E '^FIGURE (port[0-9]_)?lines_per_cycle' $(FOUR_BANK_OUT)/workload.log

# IDLE POWER
# Standard-cell power of the whole block at full load and at idle, on the latest
# netlist of each level (POWER_STAGE picks one stage for both), with the SPEF of
# the same stage read for the top and for every bank instance. The figures
# without wires are printed beside them as a cross-check and are not judged.
# The workload run streams hits on all four ports from about cycle 990 and
# measures its rate from about cycle 1,290 for 3,000 cycles, so the full-load
# window of 1,400 cycles from cycle 1,200 is steady. The conversion refuses one
# under 1.99 lines per cycle.
POWER_OUT ?= $(BUILD)/power
POWER_STAGE ?=
POWER_STAGES := 6_final 5_1_eco 5_route 4_cts 3_place
latest_netlist = $(firstword $(foreach stage,$(POWER_STAGES),$(wildcard $(1)/$(stage).v)))
POWER_BANK_NETLIST ?= $(if $(POWER_STAGE),$(BANK)/$(POWER_STAGE).v,$(call latest_netlist,$(BANK)))
POWER_TOP_NETLIST ?= $(if $(POWER_STAGE),$(TOP)/$(POWER_STAGE).v,$(call latest_netlist,$(TOP)))
POWER_BANK_SPEF ?= $(POWER_BANK_NETLIST:.v=.spef)
POWER_TOP_SPEF ?= $(POWER_TOP_NETLIST:.v=.spef)
POWER_FULL_START ?= 1200
POWER_WINDOW ?= 1400
POWER_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBERTY := $(foreach vt,RVT LVT SLVT,$(POWER_NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
  $(foreach m,$(MACROS),$(POWER_NLDM)/$(m).lib)
POWER_BENCH_FILES := tests/power/cmt_power_dump.sv

$(POWER_OUT)/full/cmt_tb: $(RTL_TOP) $(MODELS) $(BENCH_TOP) $(POWER_BENCH_FILES) tests/power/cmt_power_bind.sv
	mkdir -p $(POWER_OUT)
	printf '%s\n' $(RTL_TOP) $(MODELS) $(BENCH_TOP) $(POWER_BENCH_FILES) tests/power/cmt_power_bind.sv > $(POWER_OUT)/full.f
	$(call activity_bench,$(POWER_OUT)/full.f,cmt_tb,$(@D))

$(POWER_OUT)/idle/cmt_power_idle_tb: $(RTL_TOP) $(MODELS) $(POWER_BENCH_FILES) tests/power/cmt_power_idle_tb.sv
	mkdir -p $(POWER_OUT)
	printf '%s\n' $(RTL_TOP) $(MODELS) $(POWER_BENCH_FILES) tests/power/cmt_power_idle_tb.sv > $(POWER_OUT)/idle.f
	$(call activity_bench,$(POWER_OUT)/idle.f,cmt_power_idle_tb,$(@D))

# The netlists and SPEF files are read where they lie and never named as
# prerequisites, so that these rules cannot start a layout stage.
power_convert = python3 scripts/power_activity.py --liberty $(POWER_LIBERTY) --top $(POWER_TOP_NETLIST) \
  --bank $(POWER_BANK_NETLIST) --saif $(POWER_OUT)/$(1)_rtl.saif --log $(POWER_OUT)/$(1)_run.log \
  --missing $(POWER_OUT)/$(1)_missing.txt --out $(POWER_OUT)/$(1).saif $(2)
power_run = POWER_BANK_NETLIST=$(POWER_BANK_NETLIST) POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) \
  POWER_BANK_SPEF=$(POWER_BANK_SPEF) POWER_TOP_SPEF=$(POWER_TOP_SPEF) \
  POWER_FULL_ACTIVITY=$(1) POWER_IDLE_ACTIVITY=$(2) POWER_REPORTS=$(3) THREADS=4 $(4) \
  $(ROUTER) -exit scripts/idle_power.tcl

.PHONY: power-activity idle-power idle-power-fails
power-activity: $(POWER_OUT)/full/cmt_tb $(POWER_OUT)/idle/cmt_power_idle_tb
	@test -n "$(POWER_BANK_NETLIST)" -a -n "$(POWER_TOP_NETLIST)" || { echo "power-activity: no netlist of cmt_bank or cmt_top"; exit 1; }
	cd $(POWER_OUT) && ./full/cmt_tb +test=workload +period_ns=0.714 +power_dump=full_rtl.saif \
	  +power_start_cycle=$(POWER_FULL_START) +power_cycles=$(POWER_WINDOW) > full_run.log 2>&1 \
	  || { tail -20 full_run.log; exit 1; }
	cd $(POWER_OUT) && ./idle/cmt_power_idle_tb +period_ns=0.714 +power_dump=idle_rtl.saif \
	  +power_cycles=$(POWER_WINDOW) > idle_run.log 2>&1 || { tail -20 idle_run.log; exit 1; }
	grep -h -E '^idle:|^POWER WINDOW' $(POWER_OUT)/full_run.log $(POWER_OUT)/idle_run.log
	$(call power_convert,full,--scope cmt_tb.dut --min-rate 1.99)
	$(call power_convert,idle,--scope cmt_power_idle_tb.dut --max-lines 0)

idle-power: power-activity
	$(call power_run,$(POWER_OUT)/full.saif,$(POWER_OUT)/idle.saif,$(POWER_OUT)/reports) > $(POWER_OUT)/idle_power.log 2>&1 \
	  || { tail -20 $(POWER_OUT)/idle_power.log; exit 1; }
	cat $(POWER_OUT)/reports/idle_power.txt

# The check must refuse an idle dump cut off after the first bank, whose other
# banks' registers then have no activity of their own, a top SPEF that is
# missing, and a bank SPEF without the nets of its clock tree.
idle-power-fails: power-activity tests/cases/power_idle_cut.py tests/cases/spef_drop_clock.py
	python3 tests/cases/power_idle_cut.py $(POWER_OUT)/idle.saif $(POWER_OUT)/idle_cut.saif
	! $(call power_run,$(POWER_OUT)/full.saif,$(POWER_OUT)/idle_cut.saif,$(POWER_OUT)/reports_cut) \
	  > $(POWER_OUT)/idle_cut.log 2>&1
	grep 'FAIL: idle activity annotates' $(POWER_OUT)/idle_cut.log
	! $(call power_run,$(POWER_OUT)/full.saif,$(POWER_OUT)/idle.saif,$(POWER_OUT)/reports_missing,POWER_TOP_SPEF=$(POWER_OUT)/missing.spef) \
	  > $(POWER_OUT)/spef_missing.log 2>&1
	grep '^FAIL: cannot read $(POWER_OUT)/missing.spef' $(POWER_OUT)/spef_missing.log
	python3 tests/cases/spef_drop_clock.py $(POWER_BANK_SPEF) $(POWER_OUT)/bank_no_clock.spef
	! $(call power_run,$(POWER_OUT)/full.saif,$(POWER_OUT)/idle.saif,$(POWER_OUT)/reports_no_clock,POWER_BANK_SPEF=$(POWER_OUT)/bank_no_clock.spef) \
	  > $(POWER_OUT)/spef_no_clock.log 2>&1
	grep -E '^FAIL: [0-9]+ loaded drivers have no parasitics' $(POWER_OUT)/spef_no_clock.log

# MODEL
.PHONY: model
model:
	$(MAKE) -C model

# SIGN-OFF
# Whole runs, the bank first, since the top takes its views, then the project's
# own checks of the targets that the command does not measure.
SCAN_FINAL := SCAN_STAGE=6_final SCAN_BANK_LOG=$(BANK)/logs/3_place.log SCAN_TOP_LOG=$(TOP)/logs/3_place.log
.PHONY: signoff signoff-bank signoff-top signoff-checks
signoff: signoff-top signoff-checks
signoff-bank: $(LAYOUT_RESULTS)
	signoff run -j $(SIGNOFF_JOBS) signoff/cmt_bank.toml
signoff-top: signoff-bank signoff/cmt_top.power.toml
	signoff run -j $(SIGNOFF_JOBS) signoff/cmt_top.toml

# The top's sign-off takes the bump sources that its floorplan writes, from a
# committed copy, so that the configuration reads before the floorplan exists.
signoff/cmt_top.power.toml: $(TOP)/power_sources.toml
	{ echo "# Generated from the top's floorplan by flow/top/pdn.tcl (make signoff/cmt_top.power.toml):"; \
	  echo "# the bumps on M9, each rail's sources at its bump pads."; cat $<; } > $@
signoff-checks: $(LAYOUT_RESULTS)
	$(MAKE) check-route-bank check-route-top check-layout slvt-share xcheck
	$(MAKE) scan-shift SCAN_LEVEL=cmt_bank $(SCAN_FINAL)
	$(MAKE) scan-shift SCAN_LEVEL=cmt_top $(SCAN_FINAL)
	$(MAKE) scan-capture SCAN_LEVEL=cmt_bank $(SCAN_FINAL)
	$(MAKE) scan-capture SCAN_LEVEL=cmt_top $(SCAN_FINAL)
	$(MAKE) flat-timing
	$(MAKE) idle-power POWER_STAGE=6_final

# BANK PIN ORDER
# The bank's pins from south to north, as the hand-off lists them. The final
# abstract is read where it lies, so that the table cannot start a layout stage.
.PHONY: bank-pin-order bank-pin-order-fails
bank-pin-order: scripts/bank_pin_order.py
	python3 scripts/bank_pin_order.py $(BANK)/views/cmt_bank.lef --out doc/bank_pins.rst

# The table must be refused for an abstract with one pin moved to the north
# edge and one pin without a shape.
bank-pin-order-fails: scripts/bank_pin_order.py tests/cases/bank_pins_bad.lef
	if report=$$(python3 scripts/bank_pin_order.py tests/cases/bank_pins_bad.lef 2>&1 > /dev/null); then \
	  echo "bank-pin-order-fails: the bad abstract was accepted"; exit 1; fi; \
	echo "$$report"; \
	grep -q 'FAIL: pin rsp_valid is on the north edge, the others on the east edge' <<< "$$report"; \
	grep -q 'FAIL: pin issue_credit has no shape' <<< "$$report"

# CI
# Each step writes its verdict to build/ci/STEP.status and its output to
# STEP.log. A step runs only if the steps it needs passed, so that no two
# steps build the same file, and independent steps run side by side.
CI_OUT := $(BUILD)/ci
CI_PARALLEL ?= 3
SIGNOFF_JOBS ?= 4

# $(call ci_step,NAME,NEEDED_STEPS,COMMAND)
define ci_step
@mkdir -p $(CI_OUT)
@if ! ( for need in $(2); do grep -qx pass $(CI_OUT)/$$need.status || exit 1; done ); then \
  echo "skipped: a step that $(1) needs failed" > $(CI_OUT)/$(1).log; echo fail > $(CI_OUT)/$(1).status; \
elif { $(3); } > $(CI_OUT)/$(1).log 2>&1; then echo pass > $(CI_OUT)/$(1).status; \
else echo fail > $(CI_OUT)/$(1).status; fi
@echo "$(1): $$(cat $(CI_OUT)/$(1).status)"; tail -3 $(CI_OUT)/$(1).log
endef

CI_STEPS := bench-bank bench-top unit xcheck place-bank early-bank equiv-bank route-bank scan-bank views place-top early-top check-layout slvt route-top equiv-top scan-top

.PHONY: ci ci-steps $(CI_STEPS:%=ci-%)
ci-bench-bank:
	$(call ci_step,bench-bank,,signoff run -j $(SIGNOFF_JOBS) signoff/cmt_bank.toml --only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage --out $(CI_OUT)/bank)
ci-bench-top:
	$(call ci_step,bench-top,,signoff run -j $(SIGNOFF_JOBS) signoff/cmt_top.toml --only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage --out $(CI_OUT)/top)
ci-unit:
	$(call ci_step,unit,,bash tests/unit/run_hsiao.sh && bash tests/run_slvt_share.sh && $(MAKE) check-route-fails && \
	  $(MAKE) ref-model-torn-fails && $(MAKE) response-head-only-fails && $(MAKE) bench-four-banks)
ci-xcheck:
	$(call ci_step,xcheck,,$(MAKE) xcheck)
ci-place-bank:
	$(call ci_step,place-bank,,$(MAKE) $(BANK)/3_place.def)
ci-early-bank: ci-place-bank
	$(call ci_step,early-bank,place-bank,signoff run -j $(SIGNOFF_JOBS) signoff/cmt_bank.toml --early $(BANK)/3_place.def --out $(CI_OUT)/bank.early)
ci-equiv-bank: ci-route-bank
	$(call ci_step,equiv-bank,route-bank,$(MAKE) equiv-bank)
ci-route-bank: ci-place-bank
	$(call ci_step,route-bank,place-bank,$(MAKE) check-route-bank)
ci-scan-bank: ci-route-bank
	$(call ci_step,scan-bank,route-bank,$(MAKE) $(BANK)/6_final.v && $(MAKE) scan-shift SCAN_LEVEL=cmt_bank $(SCAN_FINAL) && \
	  $(MAKE) scan-shift-fails $(SCAN_FINAL) && $(MAKE) scan-capture SCAN_LEVEL=cmt_bank $(SCAN_FINAL) && \
	  $(MAKE) scan-capture-fails $(SCAN_FINAL))
ci-views: ci-route-bank
	$(call ci_step,views,route-bank,$(MAKE) $(BANK_VIEWS) $(BANK_CORNER_VIEWS))
ci-place-top: ci-views
	$(call ci_step,place-top,views,$(MAKE) $(TOP)/3_place.def)
ci-early-top: ci-place-top
	$(call ci_step,early-top,place-top,signoff run -j $(SIGNOFF_JOBS) signoff/cmt_top.toml --early $(TOP)/3_place.def --out $(CI_OUT)/top.early)
ci-check-layout: ci-route-top
	$(call ci_step,check-layout,place-bank place-top route-top,$(MAKE) check-layout)
# The share is taken on the final databases, which the bank's scan step and the
# top's route step write.
ci-slvt: ci-scan-bank ci-route-top
	$(call ci_step,slvt,scan-bank route-top,python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) $(BANK)/6_final.def && \
	  python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) $(TOP)/6_final.def)
# The top's route and the closing stages that follow it are the longest step
# and run alone at its end, so they take twice the threads. The route check
# reads the last stage, which the final database copies.
ci-route-top: ci-place-top
	$(call ci_step,route-top,place-top,$(MAKE) LAYOUT_THREADS=8 $(TOP)/6_final.v && $(MAKE) check-route-top)
ci-equiv-top: ci-route-top
	$(call ci_step,equiv-top,route-top,$(MAKE) equiv-top)
ci-scan-top: ci-route-top ci-scan-bank
	$(call ci_step,scan-top,route-top scan-bank,$(MAKE) scan-shift SCAN_LEVEL=cmt_top $(SCAN_FINAL) && \
	  $(MAKE) scan-capture SCAN_LEVEL=cmt_top $(SCAN_FINAL))
ci-steps: $(CI_STEPS:%=ci-%)

ci:
	@rm -f $(CI_OUT)/*.status
	@$(MAKE) --no-print-directory -j $(CI_PARALLEL) ci-steps
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qx pass $(CI_OUT)/$$step.status; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step (see $(CI_OUT)/$$step.log)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ALL
.PHONY: all
all: synth $(LAYOUT_RESULTS) handoff
