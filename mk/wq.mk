# ---------------------------------------------------------------------------
# wq.mk: write queue depths and Gray pointer assertions
# ---------------------------------------------------------------------------

WQ_BUILD   ?= build/wq
WQ_THREADS ?= 4
WQ_BAD     := tests/cases/wq_gray_bad

.PHONY: wq-depths wq-gray-fails

# Every run of the top testbench at each depth from 2 to 6, on a copy of the
# package. The workload run must also meet the bench goals of the top. The
# slot run is left out of design.json's list for its length, so it is added.
wq-depths:
	python3 scripts/wq_depths.py --work $(WQ_BUILD)/depths --threads $(WQ_THREADS) --more-tests +test=slot

# Each kept pointer code must stop the workload run at depth 6 on its own
# assertion: the uncentred codes on the code check, the exchanged steps on
# the one-bit check.
wq-gray-fails:
	! python3 scripts/wq_depths.py --work $(WQ_BUILD)/plain_gray --depths 6 --tests +test=workload \
	  --threads $(WQ_THREADS) --gray $(WQ_BAD)/plain_gray.sv
	grep -Eq "Assertion failed in .*(write|read) pointer code [01]{4} is not one of the 12 codes" \
	  $(WQ_BUILD)/plain_gray/depth6/test=workload.log
	! python3 scripts/wq_depths.py --work $(WQ_BUILD)/swapped_steps --depths 6 --tests +test=workload \
	  --threads $(WQ_THREADS) --gray $(WQ_BAD)/swapped_steps.sv
	grep -Eq "Assertion failed in .*(write|read) pointer steps from" \
	  $(WQ_BUILD)/swapped_steps/depth6/test=workload.log
	@echo "wq-gray-fails: both kept pointer codes were caught"
