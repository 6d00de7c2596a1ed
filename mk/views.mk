# ---------------------------------------------------------------------------
# views.mk: hand-off views of both levels
# ---------------------------------------------------------------------------

# The routed databases are read as they stand and never built here, so a
# missing one fails.
VIEWS_DIR        ?= build/views
VIEWS_THREADS    ?= 3
VIEWS_SIGNOFF    ?= build/signoff
VIEWS_CHECK_DIR  ?= $(VIEWS_DIR)/check
VIEWS_REPORT     ?= $(TIMING_REPORTS)/views_check.txt

VIEWS_LEVELS     := txs_lane txs
VIEWS_CORNERS    := ss tt ff
VIEWS_MODES      := func shift

VIEWS_ENV        := FLOW_DIR=flow LIB_CACHE=build/asap7_lib THREADS=$(VIEWS_THREADS) TMPDIR=/tmp
VIEWS_OPENROAD   := openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS) flow/scripts/views.tcl
VIEWS_SCRIPTS    := flow/scripts/views.tcl flow/scripts/libs.tcl

views_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
views_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
views_sdc_files = flow/sdc/$(1)_func.sdc flow/sdc/$(1)_shift.sdc flow/sdc/$(1)_interface.tcl
views_max_layer = $(shell sed -n 's/^export MAX_LAYER *= *//p' flow/$(1).mk)

# Sign-off's extraction, where sign-off read this same layout
views_spef = $(if $(shell cmp -s $(VIEWS_SIGNOFF)/$(1)/layout/final.odb build/$(1)/6_final.odb && echo same),\
               $(wildcard $(VIEWS_SIGNOFF)/$(1)/parasitics/$(2).spef))

# The lane's abstract is the one the top was built and signed off with.
VIEWS_LEF_txs_lane := build/txs_lane/txs_lane.lef
VIEWS_LEF_txs      :=

# The top is timed with the lane's new views of the same corner.
$(foreach corner,$(VIEWS_CORNERS),\
  $(eval VIEWS_BLOCK_LIBS_txs_lane_$(corner) :=)\
  $(eval VIEWS_BLOCK_LIBS_txs_$(corner) := $(VIEWS_DIR)/txs_lane/txs_lane_$(corner).lib))

.PHONY: views views-check views-check-fails

# ---------------------------------------------------------------------------
# Views of one level
# ---------------------------------------------------------------------------

# views_session: level, task, log name, settings
define views_session
	@mkdir -p $(VIEWS_DIR)/$(1)/logs
	@echo "== views: $(1) $(3)"
	@$(VIEWS_ENV) VIEWS_DESIGN=$(1) VIEWS_TASK=$(2) VIEWS_OUT=$(VIEWS_DIR)/$(1) VIEWS_DATABASE=build/$(1)/6_final.odb $(4) \
	  $(VIEWS_OPENROAD) > $(VIEWS_DIR)/$(1)/logs/$(3).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/$(1)/logs/$(3).log; exit 1; }
endef

# views_copy: source, target
define views_copy
	@mkdir -p $(dir $(2))
	cp $(1) $(2).part
	mv $(2).part $(2)
endef

# views_model: level, corner
define views_model
VIEWS_MODEL_$(1)_$(2) := VIEWS_CORNER=$(call views_upper,$(2)) VIEWS_SDC=flow/sdc/$(1)_func.sdc \
  VIEWS_BLOCK_LIBS="$(VIEWS_BLOCK_LIBS_$(1)_$(2))"

$(VIEWS_DIR)/$(1)/$(1)_$(2).lib $(VIEWS_DIR)/$(1)/$(1)_$(2).spef &: build/$(1)/6_final.odb $(VIEWS_SCRIPTS) \
    $(call views_sdc_files,$(1)) $(VIEWS_BLOCK_LIBS_$(1)_$(2))
	$$(call views_session,$(1),model,model_$(2),$$(VIEWS_MODEL_$(1)_$(2)) VIEWS_SPEF_SOURCE=$$(strip $$(call views_spef,$(1),$(call views_upper,$(2)))))
endef

# views_mode: level, mode
define views_mode
VIEWS_SDC_$(1)_$(2) := VIEWS_CORNER=SS VIEWS_SDC=flow/sdc/$(1)_$(2).sdc VIEWS_BLOCK_LIBS="$(VIEWS_BLOCK_LIBS_$(1)_ss)" \
  VIEWS_SPEF_SOURCE=$(VIEWS_DIR)/$(1)/$(1)_ss.spef

$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc: build/$(1)/6_final.odb $(VIEWS_SCRIPTS) $(call views_sdc_files,$(1)) \
    $(VIEWS_DIR)/$(1)/$(1)_ss.spef $(VIEWS_BLOCK_LIBS_$(1)_ss)
	$$(call views_session,$(1),sdc,sdc_$(2),$$(VIEWS_SDC_$(1)_$(2)))
endef

# views_level: level
define views_level
$(VIEWS_DIR)/$(1)/$(1).gds: build/$(1)/6_final.gds
	$$(call views_copy,$$<,$$@)

$(VIEWS_DIR)/$(1)/$(1).v: build/$(1)/6_final.v
	$$(call views_copy,$$<,$$@)

$(VIEWS_DIR)/$(1)/sdc_source/%: flow/sdc/%
	$$(call views_copy,$$<,$$@)

$(VIEWS_DIR)/$(1)/$(1).lef: build/$(1)/6_final.odb $(VIEWS_SCRIPTS) $(VIEWS_LEF_$(1))
	$$(call views_session,$(1),lef,lef,VIEWS_LEF_SOURCE=$(VIEWS_LEF_$(1)) MAX_LAYER=$(call views_max_layer,$(1)))

VIEWS_FILES += $(addprefix $(VIEWS_DIR)/$(1)/,$(1).gds $(1).v $(1).lef \
  $(foreach corner,$(VIEWS_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(1)_$(mode).sdc) \
  $(addprefix sdc_source/,$(notdir $(call views_sdc_files,$(1)))))
endef

VIEWS_FILES :=
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level)))\
  $(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(level),$(corner))))\
  $(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(level),$(mode)))))

# The list names every file with its checksum and where each level's
# parasitics came from.
$(VIEWS_DIR)/views.txt: $(VIEWS_FILES)
	@{ echo "Hand-off views, written by make views from commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"; \
	   for level in $(VIEWS_LEVELS); do grep -h "^Parasitics" $(VIEWS_DIR)/$$level/logs/model_*.log | sed "s/^/$$level: /"; done; \
	   echo; cd $(VIEWS_DIR) && sha256sum $(patsubst $(VIEWS_DIR)/%,%,$(VIEWS_FILES)); } > $@.part
	mv $@.part $@
	@cat $@

views: $(VIEWS_DIR)/views.txt

# ---------------------------------------------------------------------------
# The top on the lane's views against flat timing
# ---------------------------------------------------------------------------

# The top's netlist and parasitics are those of the flat runs, so only the
# lane's view differs. The pins carry the lane's north and south traffic,
# at both ends of the lane row.
VIEWS_CHECK_CORNERS := SS FF
VIEWS_CHECK_PINS    := u_lane0/bw_valid u_lane7/bw_data[255] u_lane3/sec_online u_lane1/rel_bank \
                       u_lane0/cfg_commit u_lane3/scan_in[3] u_lane7/iq_tready u_lane0/iq_tdata[0]
VIEWS_TOP_RUN       ?=
VIEWS_LANE_RUN      ?=

# views_check_session: folder, corner, lane Liberty or nothing for flat, extra Tcl
define views_check_session
$(1)/done: scripts/views_check.tcl scripts/flat_spef.py flow/scripts/libs.tcl flow/sdc/txs_func.sdc flow/sdc/txs_interface.tcl $(4) \
    $(TOP_NETLIST) $(call spef_of,$(TOP_PARASITICS),$(2)) \
    $(if $(3),$(3),$(LANE_NETLIST) $(call spef_of,$(LANE_PARASITICS),$(2)))
	@mkdir -p $(1)
	@echo "== views check: $(notdir $(1))"
	@rm -f $$@
	@$(VIEWS_ENV) CHECK_CORNER=$(2) CHECK_OUT=$(1) CHECK_LANE_LIB=$(3) CHECK_EXTRA_TCL=$(4) CHECK_SDC=flow/sdc/txs_func.sdc \
	  TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) CHECK_PINS="$(VIEWS_CHECK_PINS)" \
	  TOP_SPEF=$(call spef_of,$(TOP_PARASITICS),$(2)) LANE_SPEF=$(call spef_of,$(LANE_PARASITICS),$(2)) \
	  sta -no_splash -threads $(VIEWS_THREADS) -exit scripts/views_check.tcl > $(1)/sta.log 2>&1 || { tail -n 30 $(1)/sta.log; exit 1; }
	@touch $$@
endef

# The flat side links both netlists and takes the lane crossings of the
# flat runs.
$(foreach corner,$(VIEWS_CHECK_CORNERS),\
  $(eval $(call views_check_session,$(VIEWS_CHECK_DIR)/view_$(corner),$(corner),$(VIEWS_DIR)/txs_lane/txs_lane_$(call views_lower,$(corner)).lib,))\
  $(eval $(call views_check_session,$(VIEWS_CHECK_DIR)/flat_$(corner),$(corner),,scripts/flat_lane_crossings.tcl)))

VIEWS_CHECK_RUNS := $(foreach corner,$(VIEWS_CHECK_CORNERS),\
  $(corner)=$(VIEWS_CHECK_DIR)/view_$(corner),$(VIEWS_CHECK_DIR)/flat_$(corner),$(TIMING_BUILD)/flat/func_$(corner))

# ---------------------------------------------------------------------------
# Each model's clock tree arcs against its registers' latencies
# ---------------------------------------------------------------------------

# A session of the level as its model is written (same netlist, parasitics,
# libraries and SDC), the top linked flat with the lane's netlist, gives the
# earliest and latest register latency under each clock port.
# views_latency_session: level, corner
define views_latency_session
$(VIEWS_CHECK_DIR)/latency_$(1)_$(2)/done: scripts/views_latency.tcl scripts/flat_spef.py flow/scripts/libs.tcl \
    $(call views_sdc_files,$(1)) $(LANE_NETLIST) $(call spef_of,$(LANE_PARASITICS),$(2)) \
    $(if $(filter txs,$(1)),$(TOP_NETLIST) $(call spef_of,$(TOP_PARASITICS),$(2)))
	@mkdir -p $$(dir $$@)
	@echo "== views check: clock latencies of $(1) at $(2)"
	@rm -f $$@
	@$(VIEWS_ENV) LATENCY_LEVEL=$(1) LATENCY_CORNER=$(2) LATENCY_OUT=$$(dir $$@) LATENCY_SDC=flow/sdc/$(1)_func.sdc \
	  TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) \
	  TOP_SPEF=$(call spef_of,$(TOP_PARASITICS),$(2)) LANE_SPEF=$(call spef_of,$(LANE_PARASITICS),$(2)) \
	  sta -no_splash -threads $(VIEWS_THREADS) -exit scripts/views_latency.tcl > $$(dir $$@)sta.log 2>&1 \
	  || { tail -n 30 $$(dir $$@)sta.log; exit 1; }
	@touch $$@
endef

$(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_latency_session,$(level),$(call views_upper,$(corner))))))

VIEWS_ARC_RUNS := $(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),\
  --arcs $(level):$(call views_upper,$(corner))=$(VIEWS_DIR)/$(level)/$(level)_$(corner).lib,$(VIEWS_CHECK_DIR)/latency_$(level)_$(call views_upper,$(corner))))
VIEWS_ARC_FILES := $(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_DIR)/$(level)/$(level)_$(corner).lib $(VIEWS_CHECK_DIR)/latency_$(level)_$(call views_upper,$(corner))/done))

views-check: $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECK_DIR)/view_$(corner)/done \
               $(VIEWS_CHECK_DIR)/flat_$(corner)/done $(TIMING_BUILD)/flat/func_$(corner)/done) $(VIEWS_ARC_FILES)
	python3 scripts/views_check.py --report $(VIEWS_REPORT) --top-run "$(VIEWS_TOP_RUN)" --lane-run "$(VIEWS_LANE_RUN)" \
	  $(VIEWS_ARC_RUNS) $(VIEWS_CHECK_RUNS)

# The kept sessions lack the view's worst hold and one pin's figures, and
# hold a slack that is no number. The kept model's core_clk max arc lies
# below its min arc and far short of the session's latest register, and
# lane0_clk lacks its falling min arc.
VIEWS_BAD := tests/cases/views_check_bad

views-check-fails:
	@mkdir -p $(VIEWS_CHECK_DIR)
	rm -f $(VIEWS_CHECK_DIR)/views_check_bad.txt
	! python3 scripts/views_check.py --report $(VIEWS_CHECK_DIR)/views_check_bad.txt \
	  SS=$(VIEWS_BAD)/view_SS,$(VIEWS_BAD)/flat_SS,$(VIEWS_BAD)/timing_SS
	grep -q "no worst slack in the view session" $(VIEWS_CHECK_DIR)/views_check_bad.txt
	grep -q "missing in the flat session" $(VIEWS_CHECK_DIR)/views_check_bad.txt
	grep -q "'n/a' is not a figure" $(VIEWS_CHECK_DIR)/views_check_bad.txt
	rm -f $(VIEWS_CHECK_DIR)/views_arcs_bad.txt
	! python3 scripts/views_check.py --report $(VIEWS_CHECK_DIR)/views_arcs_bad.txt \
	  --arcs txs:SS=$(VIEWS_BAD)/arcs/txs_ss.lib,$(VIEWS_BAD)/arcs/latency_txs_SS
	grep -q "core_clk rise: max_clock_tree_path 195.7 ps lies below min_clock_tree_path 304.2 ps" \
	  $(VIEWS_CHECK_DIR)/views_arcs_bad.txt
	grep -q "core_clk max_clock_tree_path rise: 195.7 ps in the model against" $(VIEWS_CHECK_DIR)/views_arcs_bad.txt
	grep -q "lane0_clk min_clock_tree_path fall: no arc in the model" $(VIEWS_CHECK_DIR)/views_arcs_bad.txt
