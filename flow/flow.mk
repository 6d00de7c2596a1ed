# ---------------------------------------------------------------------------
# flow.mk: stage rules for one level
# ---------------------------------------------------------------------------

LEVEL ?= txs_lane
include flow/$(LEVEL).mk

THREADS          ?= 4
OUT              := build/$(LEVEL)
KEYS             := $(OUT)/keys
LOGS             := $(OUT)/logs

export THREADS
export FLOW_DIR  := flow
export OUT_DIR   := $(OUT)
export LIB_CACHE := build/asap7_lib
export TMPDIR    := /tmp

YOSYS            := yosys
OPENROAD         := openroad -no_init -exit
STAGE_KEY        := python3 scripts/stage_key.py


.PHONY: picture-final
.PHONY: synth floorplan place report abstract picture ci ci-fails cts route eco final gds reports FORCE
.DELETE_ON_ERROR:

synth:     $(OUT)/1_synth.v
floorplan: $(OUT)/2_5_pdn.odb
place:     $(OUT)/3_place.odb
report:    $(OUT)/reports/3_place_summary.txt
cts:       $(OUT)/4_cts.odb
route:     $(OUT)/5_2_route.odb
eco:       $(OUT)/$(ROUTED_STAGE).odb
final:     $(OUT)/6_final.odb
gds:       $(OUT)/6_final.gds
reports:   $(foreach stage,3_place 4_cts 5_1_grt 6_final,$(OUT)/reports/$(stage)_summary.txt)
abstract:  $(OUT)/$(DESIGN).lef $(OUT)/$(DESIGN)_ss.lib $(OUT)/$(DESIGN)_tt.lib $(OUT)/$(DESIGN)_ff.lib
picture:   $(OUT)/3_place.png
picture-final: $(OUT)/6_final.png
ci:        $(OUT)/reports/ci_checks.txt

$(OUT) $(KEYS) $(LOGS) $(OUT)/reports:
	mkdir -p $@

# ---------------------------------------------------------------------------
# Kit libraries
# ---------------------------------------------------------------------------

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIB_FILES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,\
  asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib \
  asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib))

$(LIB_CACHE)/%.lib:
	@mkdir -p $(LIB_CACHE)
	if [ -f $(KIT_LIB)/$*.lib.gz ]; then gunzip -c $(KIT_LIB)/$*.lib.gz > $@; else cp $(KIT_LIB)/$*.lib $@; fi

KIT_LIBS := $(addprefix $(LIB_CACHE)/,$(KIT_LIB_FILES))

# ---------------------------------------------------------------------------
# Stage keys
# ---------------------------------------------------------------------------

# A stage reruns when the content of its scripts, its input database or its
# settings changes: each key file is rewritten only when its hash differs.
settings = $(foreach name,$(1),$(name)=$($(name)))

COMMON_TCL      := flow/scripts/libs.tcl flow/scripts/load.tcl
SYNTH_SETTINGS  := DESIGN RTL_FILES SYNTH_BLACKBOXES SYNTH_KEEP_FLOPS SYNTH_VT SYNTH_PERIOD_PS SYNTH_CLOCK_GATE SYNTH_CLOCK_GATE_MIN SYNTH_CLOCK_GATE_TEST SYNTH_CLOCK_GATE_CLOCKS
VIEW_FILES      := $(EXTRA_LEFS) $(EXTRA_LIBS_SS) $(EXTRA_LIBS_FF)
TIMING_FILES    := $(COMMON_TCL) $(SDC_FILE) $(wildcard flow/sdc/$(DESIGN)_*.tcl) $(VIEW_FILES)
LAYER_SETTINGS  := MIN_LAYER MAX_LAYER MIN_CLOCK_LAYER

# stage_rule: output, script, input, other files, settings
define stage_rule
$(KEYS)/$(notdir $(1)).key: FORCE $(3) | $(KEYS) $(LOGS) $(OUT)/reports
	@$(STAGE_KEY) $$@ $(2) $(3) $(4) -- $(call settings,$(5))

$(OUT)/$(1): $(KEYS)/$(notdir $(1)).key
	@echo "== $(LEVEL): $(notdir $(basename $(1)))"
	@$(OPENROAD) $(2) > $(LOGS)/$(notdir $(basename $(1))).log 2>&1 || { tail -n 30 $(LOGS)/$(notdir $(basename $(1))).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(KEYS)/1_synth.v.key: FORCE $(KIT_LIBS) | $(KEYS) $(LOGS) $(OUT)/reports
	@$(STAGE_KEY) $@ flow/scripts/synth.tcl flow/scripts/libs.tcl $(RTL_FILES) -- $(call settings,$(SYNTH_SETTINGS))

$(OUT)/1_synth.v: $(KEYS)/1_synth.v.key
	@echo "== $(LEVEL): 1_synth"
	@$(YOSYS) -c flow/scripts/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -n 30 $(LOGS)/1_synth.log; exit 1; }
	@grep -A3 "cells$$" $(OUT)/reports/synth_stat.txt | head -n 1

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

$(eval $(call stage_rule,2_1_floorplan.odb,flow/scripts/floorplan.tcl,$(OUT)/1_synth.v,\
  $(TIMING_FILES) flow/scripts/scan_swap.tcl,\
  FLOORPLAN_STYLE CORE_UTILIZATION PLACE_GROWTH ASPECT_RATIO CORE_MARGIN TOP_BANDS LANE_SOUTH_STRIP BANK_PIN_CHANNEL BANK_PAIR_GAP))

$(eval $(call stage_rule,2_2_macros.odb,flow/scripts/place_macros.tcl,$(OUT)/2_1_floorplan.odb,\
  $(COMMON_TCL) $(MACRO_SCRIPT),\
  MACRO_SCRIPT MACRO_HALO LANE_CHANNEL LANE_SOUTH_STRIP BANK_PIN_CHANNEL BANK_PAIR_GAP FIFO_CHANNEL TOP_BANDS))

$(eval $(call stage_rule,2_3_pins.odb,flow/scripts/place_pins.tcl,$(OUT)/2_2_macros.odb,\
  $(COMMON_TCL) $(PIN_SCRIPT),\
  PIN_SCRIPT PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL EGRESS_PIN_SPAN))

$(eval $(call stage_rule,2_4_tapcell.odb,flow/scripts/tapcell.tcl,$(OUT)/2_3_pins.odb,\
  $(COMMON_TCL),\
  MACRO_HALO))

$(eval $(call stage_rule,2_5_pdn.odb,flow/scripts/pdn.tcl,$(OUT)/2_4_tapcell.odb,\
  $(COMMON_TCL) $(PDN_SCRIPT),\
  PDN_SCRIPT))

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Fanout limit of the design repairs, none unless the level sets one
REPAIR_MAX_FANOUT ?=
export REPAIR_MAX_FANOUT

$(eval $(call stage_rule,3_1_gplace.odb,flow/scripts/global_place.tcl,$(OUT)/2_5_pdn.odb,\
  $(TIMING_FILES) flow/scripts/scan_stitch.tcl,\
  $(LAYER_SETTINGS) PLACE_DENSITY GPL_ARGS SCAN_CHAINS))

$(eval $(call stage_rule,3_2_repair.odb,flow/scripts/repair.tcl,$(OUT)/3_1_gplace.odb,\
  $(TIMING_FILES),\
  $(LAYER_SETTINGS) SETUP_MARGIN_PS HOLD_MARGIN_PS MAX_UTILIZATION REPAIR_MAX_FANOUT))

$(eval $(call stage_rule,3_place.odb,flow/scripts/detail_place.tcl,$(OUT)/3_2_repair.odb,\
  $(COMMON_TCL),))

# ---------------------------------------------------------------------------
# Clock trees and routing
# ---------------------------------------------------------------------------

CTS_SETTINGS := $(LAYER_SETTINGS) CTS_ROOT_GATE CTS_BUFFER_DISTANCE CTS_BEFORE_SCRIPT CTS_AFTER_SCRIPT CTS_ROOT_BUFFER CTS_BUFFERS CTS_ROW_SPINE_HOP CTS_BALANCE_REACH \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SETUP_MARGIN_PS CTS_HOLD_MARGIN_PS CTS_HOLD_NET_DERATE MAX_UTILIZATION \
  CTS_OFFSET_TABLE CTS_OFFSET_RADIUS CTS_OFFSET_BUFFER CTS_OFFSET_BUFFER_LARGE CTS_OFFSET_PIN_BUFFER_LARGE CTS_OFFSET_BUFFER_DELAY \
  CTS_OFFSET_WIRE_DELAY CTS_OFFSET_TOLERANCE_PS CTS_OFFSET_FANOUT $(CTS_LEVEL_SETTINGS)

$(eval $(call stage_rule,4_cts.odb,flow/scripts/cts.tcl,$(OUT)/3_place.odb,\
  $(TIMING_FILES) flow/scripts/test_ports.tcl $(CTS_BEFORE_SCRIPT) $(CTS_AFTER_SCRIPT) $(CTS_OFFSET_TABLE),\
  $(CTS_SETTINGS)))

$(eval $(call stage_rule,5_1_grt.odb,flow/scripts/global_route.tcl,$(OUT)/4_cts.odb,\
  $(TIMING_FILES) flow/scripts/test_ports.tcl,\
  $(LAYER_SETTINGS) GRT_ADJUSTMENT GRT_ARGS GRT_REPAIR_HOLD GRT_SETUP_MARGIN_PS GRT_HOLD_MARGIN_PS GRT_SECOND_REPAIR REPAIR_MAX_FANOUT \
  GRT_KEEP_HOLD_CELLS MAX_UTILIZATION $(GRT_LEVEL_SETTINGS)))

$(eval $(call stage_rule,5_2_route.odb,flow/scripts/detail_route.tcl,$(OUT)/5_1_grt.odb,\
  $(COMMON_TCL),\
  $(LAYER_SETTINGS) DRT_END_ITERATION))

# A level with an ECO script repairs its routed database before the finish.
ECO_SCRIPT      ?=
ROUTED_STAGE    := $(if $(ECO_SCRIPT),5_3_eco,5_2_route)
export ROUTED_STAGE

ifneq ($(ECO_SCRIPT),)
$(eval $(call stage_rule,5_3_eco.odb,$(ECO_SCRIPT),$(OUT)/5_2_route.odb,\
  $(TIMING_FILES) flow/scripts/test_ports.tcl flow/scripts/extract.tcl flow/scripts/eco_footprint.py $(CTS_OFFSET_TABLE),\
  $(LAYER_SETTINGS) ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_GUARD_PS ECO_FOOTPRINT_PAIRS ECO_FOOTPRINT_SPACING_UM \
  ECO_OFFSET_WINDOW_PS CTS_OFFSET_TABLE))
endif

$(eval $(call stage_rule,6_final.odb,flow/scripts/finish.tcl,$(OUT)/$(ROUTED_STAGE).odb,\
  $(COMMON_TCL),))

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The kit has no layout for the fakeram and fakeregfile macros, so their
# cells stay empty in the stream.
KIT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

$(OUT)/klayout.lyt: flow/flow.mk flow/$(LEVEL).mk
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $@ --reference-dir $(OUT) \
	  --lef-files $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach name,fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64,$(KIT_LEF)/$(name).lef) $(EXTRA_LEFS)

$(OUT)/6_final.gds: $(OUT)/6_final.odb $(OUT)/klayout.lyt $(EXTRA_GDS)
	@echo "== $(LEVEL): gds"
	@GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(OUT)/6_final.def \
	  -rd in_files="$(KIT_GDS) $(EXTRA_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(OUT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || { rm -f $@; tail -n 30 $(LOGS)/6_gds.log; exit 1; }

# ---------------------------------------------------------------------------
# Stage reports
# ---------------------------------------------------------------------------

define report_rule
$(KEYS)/$(1)_summary.key: FORCE $(OUT)/$(1).odb | $(KEYS) $(LOGS) $(OUT)/reports
	@$(STAGE_KEY) $$@ flow/scripts/report.tcl flow/scripts/test_ports.tcl $(TIMING_FILES) $(OUT)/$(1).odb -- $(call settings,$(LAYER_SETTINGS))

$(OUT)/reports/$(1)_summary.txt: $(KEYS)/$(1)_summary.key
	@echo "== $(LEVEL): report $(1)"
	@REPORT_STAGE=$(1) $(OPENROAD) flow/scripts/report.tcl > $(LOGS)/report_$(1).log 2>&1 || { tail -n 30 $(LOGS)/report_$(1).log; exit 1; }
endef

$(foreach stage,3_place 4_cts 5_1_grt 6_final,$(eval $(call report_rule,$(stage))))

# ---------------------------------------------------------------------------
# Views for the level above
# ---------------------------------------------------------------------------

# CI builds the views from the placed lane, a full build from the routed one.
ABSTRACT_SOURCE ?= 3_place
export ABSTRACT_SOURCE

$(KEYS)/abstract.key: FORCE $(OUT)/$(ABSTRACT_SOURCE).odb | $(KEYS)
	@$(STAGE_KEY) $@ flow/scripts/abstract.tcl flow/scripts/libs.tcl $(SDC_FILE) $(OUT)/$(ABSTRACT_SOURCE).odb -- $(call settings,$(LAYER_SETTINGS) ABSTRACT_SOURCE)

$(OUT)/$(DESIGN)_ss.lib $(OUT)/$(DESIGN).lef &: $(KEYS)/abstract.key
	@echo "== $(LEVEL): abstract and slow model"
	@ABSTRACT_CORNER=SS $(OPENROAD) flow/scripts/abstract.tcl > $(LOGS)/abstract_ss.log 2>&1 || { tail -n 30 $(LOGS)/abstract_ss.log; exit 1; }

$(OUT)/$(DESIGN)_tt.lib: $(KEYS)/abstract.key
	@echo "== $(LEVEL): typical model"
	@ABSTRACT_CORNER=TT $(OPENROAD) flow/scripts/abstract.tcl > $(LOGS)/abstract_tt.log 2>&1 || { tail -n 30 $(LOGS)/abstract_tt.log; exit 1; }

$(OUT)/$(DESIGN)_ff.lib: $(KEYS)/abstract.key
	@echo "== $(LEVEL): fast model"
	@ABSTRACT_CORNER=FF $(OPENROAD) flow/scripts/abstract.tcl > $(LOGS)/abstract_ff.log 2>&1 || { tail -n 30 $(LOGS)/abstract_ff.log; exit 1; }

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

$(OUT)/%.png: $(OUT)/%.odb flow/scripts/picture.tcl flow/$(LEVEL).mk
	@echo "== $(LEVEL): picture $*"
	@QT_QPA_PLATFORM=offscreen PICTURE_FILE=$@ PICTURE_STAGE=$* \
	  openroad -gui -no_splash -exit flow/scripts/picture.tcl > $(LOGS)/picture_$*.log 2>&1
	@test -s $@ || { tail -n 20 $(LOGS)/picture_$*.log; exit 1; }

# ---------------------------------------------------------------------------
# CI checks after global placement
# ---------------------------------------------------------------------------

$(OUT)/reports/ci_checks.txt: FORCE $(OUT)/3_1_gplace.odb
	@echo "== $(LEVEL): CI checks"
	@CI_DATABASE=$(OUT)/3_1_gplace.odb CI_REPORT=$@ $(OPENROAD) flow/scripts/ci_checks.tcl > $(LOGS)/ci_checks.log 2>&1 || { cat $@; exit 1; }
	@cat $@

# The same checks on the kept bad constraints must fail.
CI_BAD_SDC := tests/cases/ci_bad_sdc/$(DESIGN)_func.sdc

ci-fails: $(OUT)/3_1_gplace.odb
	@echo "== $(LEVEL): CI checks on $(CI_BAD_SDC), expected to fail"
	@! CI_DATABASE=$(OUT)/3_1_gplace.odb CI_REPORT=$(OUT)/reports/ci_checks_bad.txt SDC_FILE=$(CI_BAD_SDC) \
	  $(OPENROAD) flow/scripts/ci_checks.tcl > $(LOGS)/ci_checks_bad.log 2>&1
	@grep -q "^FAIL" $(OUT)/reports/ci_checks_bad.txt
	@cat $(OUT)/reports/ci_checks_bad.txt
