# ---------------------------------------------------------------------------
# power.mk: idle against full-load standard-cell power
# ---------------------------------------------------------------------------

ifdef POWER_CASE
include $(POWER_CASE)
endif

POWER_STAGE       ?= 6_final
POWER_IDLE_TEST   ?= slot
POWER_STRESS_TEST ?= idle
POWER_THREADS     ?= 3
POWER_DIR         ?= build/power
POWER_REPORT      ?= build/reports/idle_power.txt

POWER_RUNS        := $(POWER_DIR)/rtl
POWER_FIGURES     := $(POWER_DIR)/$(POWER_STAGE)
POWER_LOGS        := $(POWER_DIR)/logs

.PHONY: idle-power idle-power-fails

# ---------------------------------------------------------------------------
# Typical Liberty
# ---------------------------------------------------------------------------

POWER_KIT_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIB_NAMES := $(foreach vt,LVT RVT SLVT,AO_$(vt)_TT_nldm_211120 INVBUF_$(vt)_TT_nldm_220122 \
                     OA_$(vt)_TT_nldm_211120 SEQ_$(vt)_TT_nldm_220123 SIMPLE_$(vt)_TT_nldm_211120)
POWER_LIBS      := $(POWER_LIB_NAMES:%=$(POWER_DIR)/lib/asap7sc7p5t_%.lib)

$(POWER_DIR)/lib/%.lib:
	@mkdir -p $(@D)
	if [ -f $(POWER_KIT_LIB)/$*.lib.gz ]; then gunzip -c $(POWER_KIT_LIB)/$*.lib.gz > $@; else cp $(POWER_KIT_LIB)/$*.lib $@; fi

# ---------------------------------------------------------------------------
# RTL bench with activity tracing
# ---------------------------------------------------------------------------

POWER_RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
POWER_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_SIM_FILES   := scripts/power_icg.sv $(sort $(wildcard models/*.sv))

$(POWER_DIR)/power_trace.vlt: scripts/power_activity.py design.json $(POWER_BENCH_FILES)
	@mkdir -p $(@D)
	python3 scripts/power_activity.py config $@

# The egress length queue holds 64 entries, beyond Verilator's default
# limit of 32 for traced arrays.
$(POWER_RUNS)/obj/bench: $(POWER_DIR)/power_trace.vlt $(POWER_SIM_FILES) $(POWER_RTL_FILES) $(POWER_BENCH_FILES) \
                         scripts/power_trace.cpp
	@mkdir -p $(@D) $(POWER_LOGS)
	verilator --cc --exe --build -j $(POWER_THREADS) --timing --timescale 1ns/1ps --trace-saif --trace-max-array 64 \
	  --prefix Vbench --top-module txs_tb -o bench -CFLAGS -O1 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --Mdir $(@D) -Itb -Irtl $^ > $(POWER_LOGS)/verilate.log 2>&1

# ---------------------------------------------------------------------------
# Runs and activity windows
# ---------------------------------------------------------------------------

POWER_SEED := +verilator+seed+1

POWER_TESTS := $(sort workload $(POWER_IDLE_TEST) $(POWER_STRESS_TEST))
.SECONDARY: $(foreach test,$(POWER_TESTS),$(POWER_RUNS)/$(test).log $(POWER_RUNS)/$(test).window $(POWER_RUNS)/$(test).saif)

# The first run finds the window and the second, which repeats it exactly,
# writes the activity over that window alone.
$(POWER_RUNS)/%.log: $(POWER_RUNS)/obj/bench
	$< $(POWER_SEED) +test=$* > $@ 2>&1

$(POWER_RUNS)/%.window: $(POWER_RUNS)/%.log scripts/power_activity.py
	python3 scripts/power_activity.py window $< $* $@

$(POWER_RUNS)/%.saif: $(POWER_RUNS)/obj/bench $(POWER_RUNS)/%.window
	read from to < $(POWER_RUNS)/$*.window && \
	  $< $(POWER_SEED) +test=$* +power_saif=$@ +power_from_ns=$$from +power_to_ns=$$to \
	  > $(POWER_RUNS)/$*.trace.log 2>&1

# ---------------------------------------------------------------------------
# Power per level
# ---------------------------------------------------------------------------

POWER_BREAKDOWN      := scripts/power_breakdown.tcl scripts/power_breakdown.py
POWER_SCOPE_txs      := TOP/txs_tb/dut
POWER_SCOPE_txs_lane := TOP/txs_tb/dut/u_lane0

define power_session
	@mkdir -p $(@D) $(POWER_LOGS)
	POWER_LEVEL=$(1) POWER_STAGE=$(POWER_STAGE) POWER_DATABASE=$< POWER_SCOPE=$(POWER_SCOPE_$(1)) \
	POWER_SAIF=$(word 2,$^) POWER_TRACE_LOG=$(POWER_RUNS)/$*.trace.log POWER_DECLARATIONS=$(POWER_RUNS)/obj \
	POWER_LIB_DIR=$(POWER_DIR)/lib POWER_OUTPUT=$@ \
	  openroad -no_init -no_splash -exit -threads $(POWER_THREADS) scripts/power_report.tcl \
	  > $(POWER_LOGS)/power_$*_$(1)_$(POWER_STAGE).log 2>&1
	python3 scripts/power_breakdown.py --prefix $@ --run $* --output $@.breakdown
endef

$(POWER_FIGURES)/%.txs.power: build/txs/$(POWER_STAGE).odb $(POWER_RUNS)/%.saif \
                              scripts/power_report.tcl scripts/power_activity.py $(POWER_BREAKDOWN) $(POWER_LIBS)
	$(call power_session,txs)

$(POWER_FIGURES)/%.txs_lane.power: build/txs_lane/$(POWER_STAGE).odb $(POWER_RUNS)/%.saif \
                                   scripts/power_report.tcl scripts/power_activity.py $(POWER_BREAKDOWN) $(POWER_LIBS)
	$(call power_session,txs_lane)

POWER_RESULTS := $(foreach level,txs txs_lane,$(foreach test,$(POWER_TESTS),$(POWER_FIGURES)/$(test).$(level).power))

# The verdict is taken afresh on every call, so a failing report is never
# left standing as an up-to-date target. The stress run is reported beside
# the idle run and has no verdict of its own.
POWER_STRESS_ARGS := $(if $(POWER_STRESS_TEST),--stress $(POWER_STRESS_TEST) \
                       --stress-window $(POWER_RUNS)/$(POWER_STRESS_TEST).window)

idle-power: $(POWER_RESULTS) scripts/power_ratio.py
	@mkdir -p $(dir $(POWER_REPORT))
	python3 scripts/power_ratio.py --stage $(POWER_STAGE) --idle $(POWER_IDLE_TEST) \
	  --windows $(POWER_RUNS)/workload.window $(POWER_RUNS)/$(POWER_IDLE_TEST).window $(POWER_STRESS_ARGS) \
	  --figures $(POWER_FIGURES) --report $(POWER_REPORT) \
	  --breakdowns $(foreach test,$(POWER_IDLE_TEST) $(POWER_STRESS_TEST),$(POWER_FIGURES)/$(test).txs.power.breakdown)

# The bad case must fail on its verdict rows, at 100% on both levels, and
# not on a missing figure or on the stress case beside them.
idle-power-fails:
	rm -f $(POWER_DIR)/idle_power_bad.txt
	@mkdir -p $(POWER_DIR)
	! python3 scripts/power_breakdown.py --prefix tests/cases/power_breakdown_bad/bad.power --run bad \
	  --output $(POWER_DIR)/breakdown_bad.txt
	! $(MAKE) --no-print-directory idle-power POWER_CASE=tests/cases/power_bad/power.mk \
	  POWER_REPORT=$(POWER_DIR)/idle_power_bad.txt
	grep -q "^Result: FAIL" $(POWER_DIR)/idle_power_bad.txt
	test $$(grep -Ec "^txs(_lane)? .* 100\.0  FAIL( |$$)" $(POWER_DIR)/idle_power_bad.txt) -eq 2
