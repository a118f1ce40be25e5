# TOOLS
SYNTH := gatesyn
SIMULATOR := poppy
EQUIV := eqcheck
ROUTER := laypnr
# Steps that need the router's own commands
LAYOUT_HOOKS := tools/hooks
LAYOUT_VIEWER := openroad
GDS_STREAM := klayout
SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800

# LIBRARIES
# Slow corner, LVT and RVT. SLVT is left out until a path needs it, because the
# specification allows it on at most a quarter of the cells.
ASAP7 := $(FLOW_HOME)/platforms/asap7
NLDM := $(ASAP7)/lib/NLDM
KIT_VTS := LVT RVT
kit_liberty = $(foreach vt,$(1), \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
KIT_LIBERTY := $(call kit_liberty,$(KIT_VTS))
# The layout's repair may use every flavour, so the equivalence check reads all three.
LAYOUT_LIBERTY := $(call kit_liberty,LVT RVT SLVT)
# Cells without function that the layout adds
PHYSICAL_CELLS := $(foreach flavour,R L SL,$(foreach cell,TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 \
  DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(flavour)))
MACROS := fakeram7_64x28 fakeram_256x128 fakeram_256x64 fakeram7_128x64
MACRO_LIBERTY := $(foreach m,$(MACROS),$(NLDM)/$(m).lib)
KIT_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach m,$(MACROS),$(ASAP7)/lef/$(m).lef)

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,BANK_LIB or -,RTL)
SYNTH_SCRIPT := tools/synth.tcl
define synthesize
rm -rf $(2)/stages $(2)/hints $(2)/$(1).v && mkdir -p $(2)
SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBERTY="$(KIT_LIBERTY) $(MACRO_LIBERTY)" SYNTH_LEF="$(KIT_LEF)" \
  $(SYNTH) --run-record $(2)/run.json $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }
grep -E 'FLOW-04[0-6]' $(2)/synth.log
endef

# EQUIVALENCE
# $(call equivalence,TOP,NETLIST,OUT_DIR,RTL,CLOCKS,HINTS)
# The checker refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs one level below. Scan outputs are
# taken off both sides, since the chains exist only in the netlist. The stage
# hints name the bank at the top without defining it, so its box is appended
# to them. Where the RTL leaves a value open (an x, a read past the end of an
# array), the reference's x may take any value.
define equivalence
rm -rf $(3) && mkdir -p $(3)/in
$(SYNTH) ref --top $(1) $(foreach lib,$(LAYOUT_LIBERTY) $(MACRO_LIBERTY),--lib $(lib)) $(if $(filter cmt_top,$(1)),--blackbox cmt_bank) \
  --remove-port scan_out --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(4) > $(3)/ref.log 2>&1 \
  || { tail -20 $(3)/ref.log; exit 1; }
python3 tools/drop_port.py $(2) $(1) scan_out $(3)/in/net.v
cp -r $(6) $(3)/in/hints
for stage in $$(grep -l -w -F -f <(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(3)/in/ref.v.boxes) $(3)/in/hints/*.v); do \
  tail -n +2 $(3)/in/ref.v.boxes >> $$stage; done
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LAYOUT_LIBERTY) $(MACRO_LIBERTY),'$(lib)'))]"; \
  echo "ignored_cells: [$(subst $(space),$(comma) ,$(PHYSICAL_CELLS))]"; \
  echo "mode: replace"; \
  if grep -q -E '^(x|undriven|full_case|parallel_case)\b|gives x' $(3)/in/ref.findings; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  echo "clock_gates: as_enables"; \
  echo "clock: [$(subst $(space),$(comma) ,$(5))]"; \
  $(if $(word 2,$(5)),echo "control_rule: off";) \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/hints']"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(3)/job.yaml
cd $$(realpath $(3)) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
tail -3 $(3)/run.log
endef
empty :=
space := $(empty) $(empty)
comma := ,

# SIMULATION
# $(call simulate,FILE_LIST,TOP,LOG,PLUSARGS): passes when the run's last line is BENCH PASS
simulate = { $(SIMULATOR) sim -f $(1) --top $(2) --threads 1 $(4) > $(3) 2>&1 && tail -1 $(3) | grep -qx 'BENCH PASS'; } \
  || { tail -20 $(3); echo "bench run failed: $(3)"; false; }
# $(call sim_define,NAME=VALUE): a macro for the bench, given among the plusargs of simulate
sim_define = +define+$(1)

# ACTIVITY BENCHES
# $(call activity_bench,FILE_LIST,TOP,OUT_DIR): builds OUT_DIR/TOP, a two-state
# run of the bench that writes SAIF where the bench calls $dumpfile. Wide vectors
# and deep arrays are traced whole, so every register of the design is dumped.
# The SRAM models keep their read data between reads there (CMT_SRAM_HOLD), so
# that an idle macro's outputs do not switch.
ACTIVITY_THREADS ?= 4
define activity_bench
rm -rf $(3) && mkdir -p $(3)
$(SIMULATOR) verilate --binary --timing --trace-saif --trace-underscore --trace-max-array 4096 +define+CMT_SRAM_HOLD \
  --trace-max-width 4096 -Wno-fatal -Wno-lint -Wno-style --top-module $(2) -f $(1) \
  -j $(ACTIVITY_THREADS) --Mdir $(3) -o $(2) > $(3)/build.log 2>&1 || { tail -20 $(3)/build.log; exit 1; }
endef
