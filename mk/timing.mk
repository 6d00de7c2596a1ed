# ---------------------------------------------------------------------------
# timing.mk: flat timing, clock trees, cell shares and IR sum
# ---------------------------------------------------------------------------

TIMING_BUILD     ?= build/h4
TIMING_REPORTS   ?= build/reports
TIMING_THREADS   ?= 3

# Inputs, by default the routed databases and the sign-off runs' outputs.
# A parasitics folder of "none" times without parasitics and
# CLOCK_TREE_BUILT=0 with ideal clocks. Both are marked as estimates.
TOP_NETLIST      ?= build/signoff/txs/layout/final.v
LANE_NETLIST     ?= build/signoff/txs_lane/layout/final.v
TOP_PARASITICS   ?= build/signoff/txs/parasitics
LANE_PARASITICS  ?= build/signoff/txs_lane/parasitics
CLOCK_TREE_BUILT ?= 1
LANE_DATABASE    ?= build/txs_lane/6_final.odb
TOP_DATABASE     ?= build/txs/6_final.odb
LEVEL_PARASITICS ?= $(LANE_PARASITICS)
CLOCK_OFFSETS    ?= flow/clock_offsets.csv
OFFSETS_DOC      ?= doc/offsets.rst
OFFSETS_RUN      ?=
LANE_REPORT      ?= build/signoff/txs_lane/report.json
TOP_REPORT       ?= build/signoff/txs/report.json

TIMING_MODES     := func shift
TIMING_CORNERS   := SS FF
SLEW_CORNERS     := $(TIMING_CORNERS) TT

# Specification's clock slew limit at registers' clock pins, typical corner
CLOCK_SLEW_TYPICAL_PS := 60

TIMING_ENV       := FLOW_DIR=flow LIB_CACHE=build/asap7_lib OUT_DIR=$(TIMING_BUILD) THREADS=$(TIMING_THREADS) \
                    EXTRA_LEFS= EXTRA_LIBS_SS= EXTRA_LIBS_FF= TMPDIR=/tmp
STA              := sta -no_splash -threads $(TIMING_THREADS) -exit
OPENROAD_PYTHON  := openroad -python -no_splash -exit -threads $(TIMING_THREADS)

spef_of = $(if $(filter none,$(1)),none,$(1)/$(2).spef)

.PHONY: flat-timing flat-timing-fails clock-tree clock-tree-fails clock-offsets clock-offsets-fails \
        clock-slew clock-slew-fails cell-share cell-share-fails ir-sum ir-sum-fails \
        timing-checks timing-checks-fails timing-inputs stage-checks

timing-checks: flat-timing clock-tree clock-offsets clock-slew cell-share ir-sum
timing-checks-fails: flat-timing-fails clock-tree-fails clock-offsets-fails clock-slew-fails \
                    cell-share-fails ir-sum-fails

# ---------------------------------------------------------------------------
# Timing sessions
# ---------------------------------------------------------------------------

# Each session reruns when the content of its inputs or its settings
# changes, so a run on other inputs never stands for this one.
TIMING_KEY       := python3 scripts/stage_key.py
SESSION_FILES    := scripts/clock_dump.tcl flow/scripts/libs.tcl $(sort $(wildcard flow/sdc/*))

# flat_session: folder, mode SDC, corner, extra Tcl
define flat_session
$(1)/inputs.key: timing-inputs
	@$(TIMING_KEY) $$@ scripts/flat_timing.tcl scripts/flat_spef.py $(SESSION_FILES) $(2) $(TOP_NETLIST) $(LANE_NETLIST) $(4) \
	  $(filter-out none,$(call spef_of,$(TOP_PARASITICS),$(3)) $(call spef_of,$(LANE_PARASITICS),$(3))) \
	  -- TOP_SPEF=$(call spef_of,$(TOP_PARASITICS),$(3)) LANE_SPEF=$(call spef_of,$(LANE_PARASITICS),$(3)) \
	  CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT)

$(1)/done: $(1)/inputs.key
	@echo "== flat timing: $(2) at $(3)"
	@rm -f $$@
	@$(TIMING_ENV) FLAT_CORNER=$(3) FLAT_OUT=$(1) FLAT_SDC=$(2) FLAT_EXTRA_TCL=$(4) \
	  TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
	  TOP_SPEF=$(call spef_of,$(TOP_PARASITICS),$(3)) LANE_SPEF=$(call spef_of,$(LANE_PARASITICS),$(3)) \
	  $(STA) scripts/flat_timing.tcl > $(1)/sta.log 2>&1 || { tail -n 30 $(1)/sta.log; exit 1; }
	@touch $$@
endef

# level_session: folder, mode SDC, corner, extra Tcl
define level_session
$(1)/inputs.key: timing-inputs
	@$(TIMING_KEY) $$@ scripts/clock_level.tcl flow/scripts/load.tcl $(SESSION_FILES) $(2) $(LANE_DATABASE) $(4) \
	  $(filter-out none,$(call spef_of,$(LEVEL_PARASITICS),$(3))) \
	  -- CLOCK_SPEF=$(call spef_of,$(LEVEL_PARASITICS),$(3))

$(1)/done: $(1)/inputs.key
	@echo "== lane clock trees: $(2) at $(3)"
	@rm -f $$@
	@$(TIMING_ENV) CLOCK_CORNER=$(3) CLOCK_OUT=$(1) CLOCK_SDC=$(2) CLOCK_EXTRA_TCL=$(4) \
	  CLOCK_DATABASE=$(LANE_DATABASE) CLOCK_SPEF=$(call spef_of,$(LEVEL_PARASITICS),$(3)) \
	  openroad -no_init -exit -threads $(TIMING_THREADS) scripts/clock_level.tcl > $(1)/openroad.log 2>&1 \
	  || { tail -n 30 $(1)/openroad.log; exit 1; }
	@touch $$@
endef

timing-inputs:

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(SLEW_CORNERS),\
  $(eval $(call flat_session,$(TIMING_BUILD)/flat/$(mode)_$(corner),flow/sdc/txs_$(mode).sdc,$(corner),scripts/flat_lane_crossings.tcl))\
  $(eval $(call level_session,$(TIMING_BUILD)/lane/$(mode)_$(corner),flow/sdc/txs_lane_$(mode).sdc,$(corner),))))

FLAT_RUNS  := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_BUILD)/flat/$(mode)_$(corner)))
LANE_RUNS  := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_BUILD)/lane/$(mode)_$(corner)))
FLAT_FUNC  := $(TIMING_BUILD)/flat/func_SS $(TIMING_BUILD)/flat/func_FF
LANE_FUNC  := $(TIMING_BUILD)/lane/func_SS $(TIMING_BUILD)/lane/func_FF

# The typical corner is timed for the clock slew check alone
FLAT_SLEW_RUNS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(SLEW_CORNERS),$(TIMING_BUILD)/flat/$(mode)_$(corner)))
LANE_SLEW_RUNS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(SLEW_CORNERS),$(TIMING_BUILD)/lane/$(mode)_$(corner)))

# run_arguments: design label, folders (MODE_CORNER as the last part)
run_arguments = $(foreach run,$(2),$(1):$(subst _,:,$(notdir $(run)))=$(run))
corner_arguments = $(foreach run,$(2),$(1):$(lastword $(subst _, ,$(notdir $(run))))=$(run))

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

flat-timing: $(addsuffix /done,$(FLAT_RUNS))
	python3 scripts/flat_timing.py --report $(TIMING_REPORTS)/flat_timing.txt \
	  $(foreach run,$(FLAT_RUNS),$(subst _,:,$(notdir $(run)))=$(run))

# The kept SDC adds 600 ps of setup uncertainty to core_clk, which no
# register path of the top can meet.
FLAT_BAD := $(TIMING_BUILD)/flat_bad/func_SS
$(eval $(call flat_session,$(FLAT_BAD),tests/cases/flat_timing_bad/txs_func.sdc,SS,))

flat-timing-fails: $(FLAT_BAD)/done
	rm -f $(TIMING_REPORTS)/flat_timing_bad.txt
	! python3 scripts/flat_timing.py --report $(TIMING_REPORTS)/flat_timing_bad.txt func:SS=$(FLAT_BAD)
	grep -q "core_clk: [0-9]* setup endpoints fail" $(TIMING_REPORTS)/flat_timing_bad.txt
	python3 tests/cases/flat_spef/cases.py $(TIMING_BUILD)/flat_spef
	python3 scripts/flat_spef.py --top $(TIMING_BUILD)/flat_spef/top.spef --lane $(TIMING_BUILD)/flat_spef/lane.spef \
	  --out $(TIMING_BUILD)/flat_spef/good_out.spef
	grep -q "^3 u_lane0/driver:Y data:1000004 10$$" $(TIMING_BUILD)/flat_spef/good_out.spef
	! python3 scripts/flat_spef.py --top $(TIMING_BUILD)/flat_spef/top.spef --lane $(TIMING_BUILD)/flat_spef/lane_bad.spef \
	  --out $(TIMING_BUILD)/flat_spef/bad_out.spef

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

clock-tree: $(addsuffix /done,$(FLAT_FUNC)) $(addsuffix /done,$(LANE_FUNC))
	python3 scripts/clock_tree.py --offsets $(CLOCK_OFFSETS) --report $(TIMING_REPORTS)/clock_tree.txt \
	  $(call corner_arguments,flat,$(FLAT_FUNC)) $(call corner_arguments,txs_lane,$(LANE_FUNC))

# The kept script makes one root clock gate of the lane 20 times slower.
TREE_BAD := $(TIMING_BUILD)/lane_bad/tree_SS
$(eval $(call level_session,$(TREE_BAD),flow/sdc/txs_lane_func.sdc,SS,tests/cases/clock_tree_bad/late_gate.tcl))

clock-tree-fails: $(TREE_BAD)/done
	rm -f $(TIMING_REPORTS)/clock_tree_bad.txt
	! python3 scripts/clock_tree.py --offsets $(CLOCK_OFFSETS) --report $(TIMING_REPORTS)/clock_tree_bad.txt \
	  txs_lane:SS=$(TREE_BAD)
	grep -q "lane_clk: insertion" $(TIMING_REPORTS)/clock_tree_bad.txt

# ---------------------------------------------------------------------------
# Scheduled offsets
# ---------------------------------------------------------------------------

clock-offsets: $(addsuffix /done,$(FLAT_FUNC))
	python3 scripts/clock_offsets.py --offsets $(CLOCK_OFFSETS) --report $(TIMING_REPORTS)/clock_offsets.txt \
	  $(if $(OFFSETS_RUN),--run "$(OFFSETS_RUN)") \
	  --doc $(OFFSETS_DOC) $(call corner_arguments,flat,$(FLAT_FUNC))

# The kept table asks for 150 ps at the banks and names a pin that does not exist.
clock-offsets-fails: $(addsuffix /done,$(FLAT_FUNC))
	rm -f $(TIMING_REPORTS)/clock_offsets_bad.txt
	! python3 scripts/clock_offsets.py --offsets tests/cases/clock_offsets_bad/clock_offsets.csv \
	  --report $(TIMING_REPORTS)/clock_offsets_bad.txt --doc $(TIMING_BUILD)/offsets_bad.rst \
	  $(call corner_arguments,flat,$(FLAT_FUNC))
	grep -q "intent -150 ps is over" $(TIMING_REPORTS)/clock_offsets_bad.txt
	grep -q "matches no sink" $(TIMING_REPORTS)/clock_offsets_bad.txt

# ---------------------------------------------------------------------------
# Clock slew
# ---------------------------------------------------------------------------

clock-slew: $(addsuffix /done,$(FLAT_SLEW_RUNS)) $(addsuffix /done,$(LANE_SLEW_RUNS))
	python3 scripts/clock_slew.py --typical-limit $(CLOCK_SLEW_TYPICAL_PS) --report $(TIMING_REPORTS)/clock_slew.txt \
	  $(call run_arguments,flat,$(FLAT_SLEW_RUNS)) $(call run_arguments,txs_lane,$(LANE_SLEW_RUNS))

# The kept SDC limits clock paths to 10 ps, which no pin of the lane meets.
# The kept script sets 100 ps at every lane register clock pin at TT, over
# the typical limit and under the kit's max_transition.
SLEW_BAD    := $(TIMING_BUILD)/lane_bad/slew_SS
SLEW_BAD_TT := $(TIMING_BUILD)/lane_bad/slew_TT
$(eval $(call level_session,$(SLEW_BAD),tests/cases/clock_slew_bad/txs_lane_func.sdc,SS,))
$(eval $(call level_session,$(SLEW_BAD_TT),flow/sdc/txs_lane_func.sdc,TT,tests/cases/clock_slew_bad/slow_registers.tcl))

clock-slew-fails: $(SLEW_BAD)/done $(SLEW_BAD_TT)/done
	rm -f $(TIMING_REPORTS)/clock_slew_bad.txt
	! python3 scripts/clock_slew.py --report $(TIMING_REPORTS)/clock_slew_bad.txt txs_lane:func:SS=$(SLEW_BAD)
	grep -q "over 10.0 ps" $(TIMING_REPORTS)/clock_slew_bad.txt
	rm -f $(TIMING_REPORTS)/clock_slew_bad.txt
	! python3 scripts/clock_slew.py --typical-limit $(CLOCK_SLEW_TYPICAL_PS) \
	  --report $(TIMING_REPORTS)/clock_slew_bad.txt txs_lane:func:TT=$(SLEW_BAD_TT)
	grep -q "over the typical limit" $(TIMING_REPORTS)/clock_slew_bad.txt
	! grep -q "Liberty .* FAIL" $(TIMING_REPORTS)/clock_slew_bad.txt
	rm -f $(TIMING_REPORTS)/clock_slew_bad.txt
	! python3 scripts/clock_slew.py --report $(TIMING_REPORTS)/clock_slew_bad.txt txs_lane:func:TT=$(SLEW_BAD_TT)
	grep -q "no typical limit" $(TIMING_REPORTS)/clock_slew_bad.txt

# ---------------------------------------------------------------------------
# SLVT share and hold buffers
# ---------------------------------------------------------------------------

cell-share: $(LANE_DATABASE) $(TOP_DATABASE)
	$(OPENROAD_PYTHON) scripts/cell_share.py --report $(TIMING_REPORTS)/cell_share.txt \
	  txs_lane=$(LANE_DATABASE) txs=$(TOP_DATABASE)

# The kept generator swaps every lane cell to SLVT and names every third a
# hold buffer.
CELL_BAD := $(TIMING_BUILD)/cell_share_bad/txs_lane.odb

$(CELL_BAD): $(LANE_DATABASE) tests/cases/cell_share_bad/slvt_copy.py
	@mkdir -p $(@D)
	$(OPENROAD_PYTHON) tests/cases/cell_share_bad/slvt_copy.py $(LANE_DATABASE) $@

cell-share-fails: $(CELL_BAD)
	rm -f $(TIMING_REPORTS)/cell_share_bad.txt
	! $(OPENROAD_PYTHON) scripts/cell_share.py --report $(TIMING_REPORTS)/cell_share_bad.txt txs_lane=$(CELL_BAD)
	grep -q "SLVT 100.0%" $(TIMING_REPORTS)/cell_share_bad.txt
	grep -q "hold buffers .* not under" $(TIMING_REPORTS)/cell_share_bad.txt

# ---------------------------------------------------------------------------
# IR drop of both levels
# ---------------------------------------------------------------------------

ir-sum:
	python3 scripts/ir_sum.py --report $(TIMING_REPORTS)/ir_sum.txt txs_lane=$(LANE_REPORT) txs=$(TOP_REPORT)

# One kept pair adds to 2.64%, and in the other the top's figure is missing.
IR_BAD := tests/cases/ir_sum_bad

ir-sum-fails:
	rm -f $(TIMING_REPORTS)/ir_sum_bad.txt
	! python3 scripts/ir_sum.py --report $(TIMING_REPORTS)/ir_sum_bad.txt \
	  txs_lane=$(IR_BAD)/txs_lane.json txs=$(IR_BAD)/txs.json
	grep -q "over 2.5%" $(TIMING_REPORTS)/ir_sum_bad.txt
	rm -f $(TIMING_REPORTS)/ir_sum_bad.txt
	! python3 scripts/ir_sum.py --report $(TIMING_REPORTS)/ir_sum_bad.txt \
	  txs_lane=$(IR_BAD)/txs_lane.json txs=$(IR_BAD)/txs_no_figure.json
	grep -q "has no figure ir_drop_pct" $(TIMING_REPORTS)/ir_sum_bad.txt

# ---------------------------------------------------------------------------
# The same checks at the tree stage and at global route
# ---------------------------------------------------------------------------

# The top's netlist and estimated parasitics of an unrouted stage stand in
# for the routed ones; the lane is taken as routed. Figures are estimates.
STAGE            ?= 4_cts
STAGE_DIR        ?= build/stage/$(STAGE)
STAGE_DATABASE   ?= build/txs/$(STAGE).odb
STAGE_ESTIMATE   := $(if $(filter 5_1_grt,$(STAGE)),global_routing,placement)

$(STAGE_DIR)/final.v: $(STAGE_DATABASE) scripts/stage_parasitics.tcl
	@mkdir -p $(@D)
	FLOW_DIR=flow LIB_CACHE=build/asap7_lib THREADS=$(TIMING_THREADS) STAGE_OUT=$(STAGE_DIR) \
	  STAGE_DATABASE=$(STAGE_DATABASE) STAGE_SDC=flow/sdc/txs_func.sdc STAGE_ESTIMATE=$(STAGE_ESTIMATE) \
	  STAGE_GUIDES=$(dir $(STAGE_DATABASE))5_1_grt.guide EXTRA_LIBS_SS=build/txs_lane/txs_lane_ss.lib \
	  openroad -no_init -exit scripts/stage_parasitics.tcl > $(STAGE_DIR)/parasitics.log 2>&1 \
	  || { tail -n 30 $(STAGE_DIR)/parasitics.log; exit 1; }

stage-checks: $(STAGE_DIR)/final.v
	$(MAKE) -k -j 2 clock-tree clock-offsets flat-timing TIMING_BUILD=$(STAGE_DIR)/timing TIMING_REPORTS=$(STAGE_DIR)/reports \
	  TOP_NETLIST=$(STAGE_DIR)/final.v TOP_PARASITICS=$(STAGE_DIR)/parasitics OFFSETS_DOC=$(STAGE_DIR)/offsets.rst
