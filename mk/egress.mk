# ---------------------------------------------------------------------------
# egress.mk: egress line rate with a backlog of sections
# ---------------------------------------------------------------------------

EGRESS_WORK    ?= build/egress_rate
EGRESS_THREADS ?= 2
EGRESS_BAD     := tests/cases/egress_rate_bad

EGRESS_RATE := python3 scripts/egress_rate.py --threads $(EGRESS_THREADS)

.PHONY: egress-rate egress-rate-fails

# Sections under 5 PRBs fall short of the target, because each section
# costs a walk position, so this target fails and is listed as a miss.
egress-rate:
	$(EGRESS_RATE) --work $(EGRESS_WORK)/runs --report build/reports/egress_rate.txt

# The kept logs must each fail their case: a run that ends in BENCH FAIL, a
# run without its line rate figure, a run cut off by the timeout, a case with
# no log and a run below the target.
egress-rate-fails:
	! $(EGRESS_RATE) --logs $(EGRESS_BAD)/*.txt --report $(EGRESS_WORK)/bad.txt
	grep -q "^  273 PRBs, MTU 64: BENCH FAIL" $(EGRESS_WORK)/bad.txt
	grep -q "^  273 PRBs, MTU 1500: no FIGURE section_line_rate_pct" $(EGRESS_WORK)/bad.txt
	grep -q "^  273 PRBs, MTU 9000: timeout after" $(EGRESS_WORK)/bad.txt
	grep -q "^  2 PRBs, MTU 9000: no log" $(EGRESS_WORK)/bad.txt
	grep -q "^  1 PRB, MTU 9000: line rate .* is below the 100% target" $(EGRESS_WORK)/bad.txt
	grep -Eq "^273 PRBs, MTU 1500 +400 to 1492 +100.00 +- .* FAIL$$" $(EGRESS_WORK)/bad.txt
	@echo "egress-rate-fails: the failing run, the missing figure, the timeout, the missing log and the miss were caught"
