# ---------------------------------------------------------------------------
# wq.mk: write queue depths and Gray pointer assertions
# ---------------------------------------------------------------------------

WQ_BUILD   ?= build/wq
WQ_THREADS ?= 4
WQ_BAD     := tests/cases/wq_gray_bad

.PHONY: wq-depths wq-gray-fails bench-startup

# The start-up runs at full load last six and seven radio symbols, beyond
# the sign-off bench's budget of 40 s for all its runs, so they run here.
WQ_STARTUP := +test=startup,+test=startup_reset

# Every run of the top testbench at each depth from 2 to 6, on a copy of the
# package. The workload run must also meet the bench goals of the top. The
# slot and start-up runs are left out of design.json's list for their
# length, so they are added.
wq-depths:
	python3 scripts/wq_depths.py --work $(WQ_BUILD)/depths --threads $(WQ_THREADS) --more-tests +test=slot,$(WQ_STARTUP)

# The start-up runs at the shipped depth
bench-startup:
	python3 scripts/wq_depths.py --work $(WQ_BUILD)/startup --depths 6 --threads $(WQ_THREADS) --tests $(WQ_STARTUP) \
	  --report build/reports/bench_startup.txt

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
