# SHORT CHECKS
# Each check writes under build/checks and passes only on a clean exit of the
# simulator and the bench's own closing line.
SIMULATOR ?= poppy
CHECKS_OUT := build/checks

# RESET X-CHECK
# Four-state run of the RTL of cmt_top from power-up, so registers start unknown.
XCHECK_OUT := $(CHECKS_OUT)/xcheck
XCHECK_BENCH := tests/xcheck/cmt_reset_xcheck_tb.sv
XCHECK_TIME_LIMIT ?= 900

.PHONY: xcheck
xcheck:
	rm -rf $(XCHECK_OUT) && mkdir -p $(XCHECK_OUT)
	printf '%s\n' $(RTL_TOP) $(MODELS) $(XCHECK_BENCH) > $(XCHECK_OUT)/files.f
	timeout $(XCHECK_TIME_LIMIT) $(SIMULATOR) sim -f $(XCHECK_OUT)/files.f --top cmt_reset_xcheck_tb \
	  --threads 1 --timescale 1ns/1ps > $(XCHECK_OUT)/xcheck.log 2>&1 \
	  && tail -1 $(XCHECK_OUT)/xcheck.log | grep -qx 'XCHECK PASS' \
	  || { tail -20 $(XCHECK_OUT)/xcheck.log; echo "xcheck failed: $(XCHECK_OUT)/xcheck.log"; exit 1; }
	grep -E 'ready .* after release|^checked' $(XCHECK_OUT)/xcheck.log
	tail -1 $(XCHECK_OUT)/xcheck.log

# SCAN SHIFT
# A stitched netlist runs with the kit's cell models and no timing. The kit
# models RVT only, so LVT and SLVT copies are made at run time with the cell
# names changed and the shared primitives left out. The file with those
# primitives goes first, since the simulator wants them declared before use.
SCAN_LEVEL ?= cmt_bank
SCAN_STAGE ?= 3_place
SCAN_TIME_LIMIT ?= 3600
SCAN_BENCH := tests/scan/cmt_scan_shift_tb.sv
SCAN_OUT := $(CHECKS_OUT)/scan/$(SCAN_LEVEL)
SCAN_CELLS := $(CHECKS_OUT)/scan/cells
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODEL_FILES := $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(filter-out %INVBUF_RVT_TT_201020.v,$(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)) $(KIT_MODELS)/empty.v
SCAN_MACRO_MODELS := $(foreach m,fakeram7_64x28 fakeram_256x128 fakeram_256x64 fakeram7_128x64,tb/models/$(m).sv)

SCAN_CHAINS_cmt_bank := 4
SCAN_CHAINS_cmt_top := 64
SCAN_DEFINES_cmt_top := +define+CMT_SCAN_TOP
SCAN_BANK_NETLIST ?= build/cmt_bank/$(SCAN_STAGE).v
SCAN_TOP_NETLIST ?= build/cmt_top/$(SCAN_STAGE).v
SCAN_NETLISTS_cmt_bank = $(SCAN_BANK_NETLIST)
SCAN_NETLISTS_cmt_top = $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST)

# The stitch step logs "scan: chain N has M flops" for every chain. The top's
# chains 0 to 31 run through the banks, chain 4*b+i through bank chain i.
SCAN_BANK_LOG ?= build/cmt_bank/logs/$(SCAN_STAGE).log
SCAN_TOP_LOG ?= build/cmt_top/logs/$(SCAN_STAGE).log
SCAN_STITCH_LOGS = $(SCAN_BANK_LOG) $(if $(filter cmt_top,$(SCAN_LEVEL)),$(SCAN_TOP_LOG))

.PHONY: scan-shift
scan-shift:
	@for netlist in $(SCAN_NETLISTS_$(SCAN_LEVEL)); do \
	  test -f $$netlist || { echo "scan-shift: no netlist $$netlist"; exit 1; }; \
	done
	rm -rf $(SCAN_OUT) && mkdir -p $(SCAN_OUT) $(SCAN_CELLS)
	for vt in L SL; do \
	  for model in $(KIT_MODEL_FILES); do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model \
	      > $(SCAN_CELLS)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	printf '%s\n' $(KIT_MODEL_FILES) $(SCAN_CELLS)/*_L.v $(SCAN_CELLS)/*_SL.v $(SCAN_MACRO_MODELS) \
	  $(SCAN_NETLISTS_$(SCAN_LEVEL)) $(SCAN_BENCH) > $(SCAN_OUT)/files.f
	bank_flops=$$(grep -cE '^\s*SDFH\w+\s' $(SCAN_BANK_NETLIST) || true); \
	if [ $(SCAN_LEVEL) = cmt_top ]; then \
	  top_flops=$$(grep -cE '^\s*SDFH\w+\s' $(SCAN_TOP_NETLIST) || true); \
	  banks=$$(grep -cE '^\s*cmt_bank\s' $(SCAN_TOP_NETLIST) || true); \
	  flops=$$((top_flops + banks * bank_flops)); \
	else \
	  flops=$$bank_flops; \
	fi; \
	plusargs="+scan_flops=$$flops"; \
	if awk -v chains=$(SCAN_CHAINS_$(SCAN_LEVEL)) -v level=$(SCAN_LEVEL) -v bank_log=$(SCAN_BANK_LOG) \
	    'FILENAME == bank_log && /^scan: chain [0-9]+ has [0-9]+ flops/ { bank[$$3] = $$5 } \
	     FILENAME != bank_log && /^scan: chain [0-9]+ has [0-9]+ flops/ { top[$$3] = $$5 } \
	     END { longest = 0; \
	       for (c = 0; c < chains; c++) { \
	         length_c = (level == "cmt_bank" || c < 32) ? bank[c % 4] : top[c]; \
	         if (length_c == "") exit 1; \
	         printf "%x\n", length_c > "$(SCAN_OUT)/lengths.hex"; \
	         if (length_c + 0 > longest) longest = length_c + 0; \
	       } \
	       print longest + 16 > "$(SCAN_OUT)/max_length" }' $(SCAN_STITCH_LOGS) 2>/dev/null; then \
	  plusargs="$$plusargs +lengths=$(SCAN_OUT)/lengths.hex +max_length=$$(cat $(SCAN_OUT)/max_length)"; \
	else \
	  echo "scan-shift: no stitch record in $(SCAN_STITCH_LOGS), chain lengths found by the marker alone"; \
	  rm -f $(SCAN_OUT)/lengths.hex; \
	fi; \
	echo "scan-shift: $(SCAN_LEVEL), $$flops scan flops, $$plusargs"; \
	timeout $(SCAN_TIME_LIMIT) $(SIMULATOR) sim -f $(SCAN_OUT)/files.f --top cmt_scan_shift_tb \
	  -G CHAINS=$(SCAN_CHAINS_$(SCAN_LEVEL)) $(SCAN_DEFINES_$(SCAN_LEVEL)) -nospecify --threads 1 \
	  --timescale 1ns/1ps $$plusargs > $(SCAN_OUT)/scan.log 2>&1 \
	  && tail -1 $(SCAN_OUT)/scan.log | grep -qx 'SCAN PASS' \
	  || { tail -20 $(SCAN_OUT)/scan.log; echo "scan-shift failed: $(SCAN_OUT)/scan.log"; exit 1; }
	grep -E '^chain ' $(SCAN_OUT)/scan.log
	tail -1 $(SCAN_OUT)/scan.log

# The scan check must refuse a bank netlist whose first scan flop has its scan
# input tied low.
.PHONY: scan-shift-fails
scan-shift-fails:
	mkdir -p $(CHECKS_OUT)/scan
	python3 tests/cases/break_scan_chain.py $(SCAN_BANK_NETLIST) $(CHECKS_OUT)/scan/broken_bank.v
	! $(MAKE) --no-print-directory scan-shift SCAN_LEVEL=cmt_bank SCAN_BANK_NETLIST=$(CHECKS_OUT)/scan/broken_bank.v \
	  SCAN_OUT=$(CHECKS_OUT)/scan/broken > $(CHECKS_OUT)/scan/broken.log 2>&1
	grep -q 'scan-shift failed' $(CHECKS_OUT)/scan/broken.log

# SCAN CAPTURE
# One capture between a full load and a full unload of every chain, with the
# functional inputs tied. The pattern script predicts each flop from the kit's
# Liberty functions and the loaded state, and the bench holds the tester to the
# spacing that the layout's scan exceptions assume. The stitch record, written
# at placement whatever SCAN_STAGE is, is needed here, since the script checks
# its traced chains against it.
SCAN_CAPTURE_BENCH := tests/scan/cmt_scan_capture_tb.sv
SCAN_CAPTURE_BANK_LOG ?= build/cmt_bank/logs/3_place.log
SCAN_CAPTURE_TOP_LOG ?= build/cmt_top/logs/3_place.log
SCAN_CAPTURE_LOGS = $(SCAN_CAPTURE_BANK_LOG) $(if $(filter cmt_top,$(SCAN_LEVEL)),$(SCAN_CAPTURE_TOP_LOG))
SCAN_CAPTURE_OUT = $(CHECKS_OUT)/scan_capture/$(SCAN_LEVEL)
SCAN_CAPTURE_SEED ?= 1
SCAN_CAPTURE_OPTIONS ?=
SCAN_CAPTURE_LIBERTY := $(foreach lib,SEQ_RVT_TT_nldm_220123.lib INVBUF_RVT_TT_nldm_220122.lib.gz \
  SIMPLE_RVT_TT_nldm_211120.lib.gz AO_RVT_TT_nldm_211120.lib.gz OA_RVT_TT_nldm_211120.lib.gz, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(lib))

.PHONY: scan-capture
scan-capture:
	@for file in $(SCAN_NETLISTS_$(SCAN_LEVEL)) $(SCAN_CAPTURE_LOGS) $(SCAN_CAPTURE_LIBERTY); do \
	  test -f $$file || { echo "scan-capture: no file $$file"; exit 1; }; \
	done
	rm -rf $(SCAN_CAPTURE_OUT) && mkdir -p $(SCAN_CAPTURE_OUT) $(SCAN_CELLS)
	for vt in L SL; do \
	  for model in $(KIT_MODEL_FILES); do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model \
	      > $(SCAN_CELLS)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	awk -v chains=$(SCAN_CHAINS_$(SCAN_LEVEL)) -v level=$(SCAN_LEVEL) -v bank_log=$(SCAN_CAPTURE_BANK_LOG) \
	    'FILENAME == bank_log && /^scan: chain [0-9]+ has [0-9]+ flops/ { bank[$$3] = $$5 } \
	     FILENAME != bank_log && /^scan: chain [0-9]+ has [0-9]+ flops/ { top[$$3] = $$5 } \
	     END { for (c = 0; c < chains; c++) { \
	         length_c = (level == "cmt_bank" || c < 32) ? bank[c % 4] : top[c]; \
	         if (length_c == "") { print "scan-capture: no stitch record of chain " c; exit 1 } \
	         printf "%x\n", length_c > "$(SCAN_CAPTURE_OUT)/lengths.hex"; } }' $(SCAN_CAPTURE_LOGS)
	python3 tests/scan/scan_capture_patterns.py --top $(SCAN_LEVEL) \
	  $(foreach netlist,$(SCAN_NETLISTS_$(SCAN_LEVEL)),--netlist $(netlist)) \
	  $(foreach lib,$(SCAN_CAPTURE_LIBERTY),--liberty $(lib)) --lengths $(SCAN_CAPTURE_OUT)/lengths.hex \
	  --seed $(SCAN_CAPTURE_SEED) --out $(SCAN_CAPTURE_OUT) > $(SCAN_CAPTURE_OUT)/patterns.log 2>&1 \
	  || { cat $(SCAN_CAPTURE_OUT)/patterns.log; echo "scan-capture failed: no patterns"; exit 1; }
	cat $(SCAN_CAPTURE_OUT)/patterns.log
	printf '%s\n' $(KIT_MODEL_FILES) $(SCAN_CELLS)/*_L.v $(SCAN_CELLS)/*_SL.v $(SCAN_MACRO_MODELS) \
	  $(SCAN_NETLISTS_$(SCAN_LEVEL)) $(SCAN_CAPTURE_BENCH) > $(SCAN_CAPTURE_OUT)/files.f
	timeout $(SCAN_TIME_LIMIT) $(SIMULATOR) sim -f $(SCAN_CAPTURE_OUT)/files.f --top cmt_scan_capture_tb \
	  -G CHAINS=$(SCAN_CHAINS_$(SCAN_LEVEL)) +incdir+$(SCAN_CAPTURE_OUT) -nospecify --threads 1 \
	  --timescale 1ns/1ps $$(cat $(SCAN_CAPTURE_OUT)/settings) +patterns=$(SCAN_CAPTURE_OUT) \
	  $(SCAN_CAPTURE_OPTIONS) > $(SCAN_CAPTURE_OUT)/capture.log 2>&1 \
	  && tail -1 $(SCAN_CAPTURE_OUT)/capture.log | grep -qx 'SCAN CAPTURE PASS' \
	  || { tail -20 $(SCAN_CAPTURE_OUT)/capture.log; echo "scan-capture failed: $(SCAN_CAPTURE_OUT)/capture.log"; exit 1; }
	grep -E '^checked ' $(SCAN_CAPTURE_OUT)/capture.log
	tail -1 $(SCAN_CAPTURE_OUT)/capture.log

# The bench must refuse a tester that drops and raises scan_en one picosecond
# late, 2,855 ps ahead of the capture and the first unload edge, and a bank
# netlist whose every 50th scan flop has its scan enable tied high.
.PHONY: scan-capture-fails
scan-capture-fails:
	mkdir -p $(CHECKS_OUT)/scan_capture
	! $(MAKE) --no-print-directory scan-capture SCAN_LEVEL=cmt_bank SCAN_CAPTURE_OPTIONS='-G SCAN_EN_LEAD=2855' \
	  SCAN_CAPTURE_OUT=$(CHECKS_OUT)/scan_capture/late > $(CHECKS_OUT)/scan_capture/late.log 2>&1
	grep -q 'SPACING, clock edge 2855 ps after a change of scan_en' $(CHECKS_OUT)/scan_capture/late.log
	grep -q 'scan-capture failed' $(CHECKS_OUT)/scan_capture/late.log
	grep -E 'SPACING|^checked ' $(CHECKS_OUT)/scan_capture/late.log
	python3 tests/scan/stick_scan_enable.py $(SCAN_BANK_NETLIST) $(CHECKS_OUT)/scan_capture/stuck_bank.v
	! $(MAKE) --no-print-directory scan-capture SCAN_LEVEL=cmt_bank SCAN_BANK_NETLIST=$(CHECKS_OUT)/scan_capture/stuck_bank.v \
	  SCAN_CAPTURE_OUT=$(CHECKS_OUT)/scan_capture/stuck > $(CHECKS_OUT)/scan_capture/stuck.log 2>&1
	grep -qE '^checked .*, [1-9][0-9]* wrong' $(CHECKS_OUT)/scan_capture/stuck.log
	grep -q 'scan-capture failed' $(CHECKS_OUT)/scan_capture/stuck.log
	grep -E '^checked ' $(CHECKS_OUT)/scan_capture/stuck.log

# REFERENCE MODEL
# The reference model must refuse a read that mixes two full writes, and take
# either serial order of them.
.PHONY: ref-model-torn-fails
ref-model-torn-fails:
	rm -rf $(CHECKS_OUT)/ref_model_torn && mkdir -p $(CHECKS_OUT)/ref_model_torn
	printf '%s\n' tb/cmt_ref_model.sv tests/cases/ref_model_torn_tb.sv > $(CHECKS_OUT)/ref_model_torn/files.f
	! $(SIMULATOR) sim -f $(CHECKS_OUT)/ref_model_torn/files.f --top ref_model_torn_tb --threads 1 \
	  > $(CHECKS_OUT)/ref_model_torn/torn.log 2>&1
	grep -qx 'both orders of the writes accepted' $(CHECKS_OUT)/ref_model_torn/torn.log
	grep -q '^BENCH FAIL line 0000042: .* mixes the open writes' $(CHECKS_OUT)/ref_model_torn/torn.log
	grep '^BENCH FAIL' $(CHECKS_OUT)/ref_model_torn/torn.log

# RESPONSE BLOCKING
# The directed run must fail on a copy of the RTL whose response buffers offer
# only their oldest line (DR-7's case).
HEAD_ONLY_OUT := $(CHECKS_OUT)/head_only
.PHONY: response-head-only-fails
response-head-only-fails:
	rm -rf $(HEAD_ONLY_OUT) && mkdir -p $(HEAD_ONLY_OUT)
	cp -r rtl $(HEAD_ONLY_OUT)/
	patch -s -p1 -d $(HEAD_ONLY_OUT) < tests/cases/response_head_only.patch
	printf '%s\n' $(patsubst rtl/%,$(HEAD_ONLY_OUT)/rtl/%,$(RTL_TOP)) $(MODELS) $(BENCH_TOP) > $(HEAD_ONLY_OUT)/files.f
	! $(SIMULATOR) sim -f $(HEAD_ONLY_OUT)/files.f --top $(BENCH_NAME) --threads 1 +test=directed +period_ns=0.714 \
	  > $(HEAD_ONLY_OUT)/directed.log 2>&1
	grep -q 'BENCH FAIL a line for an idle port behind a line for a busy port' $(HEAD_ONLY_OUT)/directed.log
	grep 'BENCH FAIL' $(HEAD_ONLY_OUT)/directed.log

# SLVT SHARE
# Each level is held to the limit on its own, which also holds the chip to it.
# The final database is read, because the clock tree, ECO and closing stages
# still repair with SLVT cells after placement.
SLVT_STAGE ?= 6_final
SLVT_LIMIT ?= 25

.PHONY: slvt-share
slvt-share:
	bash tests/run_slvt_share.sh
	python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) build/cmt_bank/$(SLVT_STAGE).def
	python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) build/cmt_top/$(SLVT_STAGE).def
