# ---------------------------------------------------------------------------
# Makefile: Maas-Ymir TXS build
# ---------------------------------------------------------------------------

THREADS ?= 4
export THREADS

LEVEL_FLOW := $(MAKE) -f flow/flow.mk

.PHONY: all ci lane-synth lane-floorplan lane-place lane-report lane-abstract \
        lane-cts lane-route lane-final lane-gds lane-reports lane-views \
        top-synth top-floorplan top-place top-report top-cts top-route top-final top-gds top-reports \
        pictures routed-pictures signoff signoff-levels signoff-scripts \
        ci-place ci-place-fails check-floorplan check-floorplan-fails \
        ci-function ci-early check-floorplan-lane model

all: lane-report top-report

# ---------------------------------------------------------------------------
# Lane partition
# ---------------------------------------------------------------------------

# Placement and routing repeat exactly only at one thread count, so the lane
# is always built at the count that gave its signed-off layout.
LANE_THREADS ?= 5

lane-synth lane-floorplan lane-place lane-report lane-abstract lane-cts lane-route lane-final lane-gds lane-reports:
	$(LEVEL_FLOW) LEVEL=txs_lane THREADS=$(LANE_THREADS) $(@:lane-%=%)

# The top is built against the routed lane's views, one corner a session.
lane-views:
	$(LEVEL_FLOW) LEVEL=txs_lane THREADS=$(LANE_THREADS) ABSTRACT_SOURCE=6_final abstract

# ---------------------------------------------------------------------------
# Top, with the placed lane as a macro
# ---------------------------------------------------------------------------

top-synth:
	$(LEVEL_FLOW) LEVEL=txs synth

top-floorplan top-place top-report top-cts top-route top-final top-reports: lane-views
	$(LEVEL_FLOW) LEVEL=txs $(@:top-%=%)

top-gds: lane-views lane-gds
	$(LEVEL_FLOW) LEVEL=txs gds

# ---------------------------------------------------------------------------
# Placed pictures
# ---------------------------------------------------------------------------

pictures: lane-place top-place
	$(LEVEL_FLOW) LEVEL=txs_lane picture
	$(LEVEL_FLOW) LEVEL=txs picture
	mkdir -p runs
	convert build/txs_lane/3_place.png -resize 800x800 -colors 64 runs/txs_lane_placed.png
	convert build/txs/3_place.png -resize 800x800 -colors 64 runs/txs_placed.png

routed-pictures: lane-gds top-gds
	$(LEVEL_FLOW) LEVEL=txs_lane picture-final
	$(LEVEL_FLOW) LEVEL=txs picture-final
	convert build/txs_lane/6_final.png -resize 800x800 -colors 64 runs/txs_lane_routed.png
	convert build/txs/6_final.png -resize 800x800 -colors 64 runs/txs_routed.png

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# CI places the lane only, on at most 8 threads.
CI_THREADS := $(if $(filter 1 2 3 4 5 6 7 8,$(THREADS)),$(THREADS),8)

SIGNOFF_CI := signoff run -j $(CI_THREADS)
SIGNOFF_OUT := build/signoff_ci

# Function checks of the top's bench, the lane placed to global placement with
# its flow checks, early sign-off of both levels, the floorplan check, the
# reset-data rule with its kept bad cases, the egress rate rule on its kept
# bad logs and the start-up runs of the testbench.
ci: ci-place ci-function ci-early check-floorplan-lane check-floorplan-fails reset-data reset-data-fails \
    egress-rate-fails bench-startup

ci-function:
	$(SIGNOFF_CI) signoff/txs.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/txs
	$(SIGNOFF_CI) signoff/txs_lane.toml --only lock,design --out $(SIGNOFF_OUT)/txs_lane

ci-early: lane-abstract top-synth
	$(SIGNOFF_CI) signoff/txs_lane.toml --early build/txs_lane/3_1_gplace.odb --out $(SIGNOFF_OUT)/txs_lane.early
	$(SIGNOFF_CI) signoff/txs.toml --early build/txs/1_synth.v --out $(SIGNOFF_OUT)/txs.early

check-floorplan-lane: lane-place
	$(CHECK_FLOORPLAN) txs_lane

ci-place:
	$(LEVEL_FLOW) LEVEL=txs_lane THREADS=$(CI_THREADS) ci

ci-place-fails:
	$(LEVEL_FLOW) LEVEL=txs_lane THREADS=$(CI_THREADS) ci-fails

CHECK_FLOORPLAN := openroad -python -no_splash -exit scripts/check_floorplan.py

check-floorplan: lane-place top-place
	$(CHECK_FLOORPLAN) txs_lane
	$(CHECK_FLOORPLAN) txs

# The kept bad case must make the check fail.
check-floorplan-fails: lane-place
	! $(CHECK_FLOORPLAN) txs_lane --settings tests/cases/floorplan_bad_lane/txs_lane.mk

# ---------------------------------------------------------------------------
# Full sign-off, outside CI
# ---------------------------------------------------------------------------

# Every level from a clean checkout to GDS, the sign-off command on the lane
# and then the top, and the project's own checks. Every check runs even when
# an earlier one fails, and the target fails if any did.
OWN_CHECKS := scan-sim xreset-sim reset-data bench-startup egress-rate idle-power timing-checks views views-check

# The project's checks run after a failing sign-off run too; the target
# fails afterwards if either did.
signoff:
	$(MAKE) signoff-levels; levels=$$?; \
	$(MAKE) -k -j 4 signoff-scripts; scripts=$$?; \
	test $$levels -eq 0 && test $$scripts -eq 0

signoff-levels: lane-gds lane-reports lane-views top-gds top-reports
	signoff run -j $(THREADS) signoff/txs_lane.toml; lane=$$?; \
	signoff run -j $(THREADS) signoff/txs.toml; top=$$?; \
	test $$lane -eq 0 && test $$top -eq 0

signoff-scripts: $(OWN_CHECKS)

# ---------------------------------------------------------------------------
# Sign-off scripts of the project, one fragment per topic
# ---------------------------------------------------------------------------

include $(sort $(wildcard mk/*.mk))

# ---------------------------------------------------------------------------
# Protocol models
# ---------------------------------------------------------------------------

# Murphi models and the reference model's self-tests, outside CI.
model:
	$(MAKE) -C model

