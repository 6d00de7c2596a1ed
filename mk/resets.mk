# ---------------------------------------------------------------------------
# resets.mk: reset assertion at register inputs
# ---------------------------------------------------------------------------

RESET_DATA_WORK ?= build/reset_data
RESET_DATA_BAD  := tests/cases/reset_data_bad
RESET_DATA_LIBS := scripts/scan_cells.v models/fakeram7_256x256.sv models/fakeram7_128x64.sv \
                   models/fakeregfile_64x64.sv

RESET_DATA := python3 scripts/reset_data.py $(addprefix --lib ,$(RESET_DATA_LIBS))

.PHONY: reset-data reset-data-fails

# No raw reset, nor a register that a reset clears at once, may reach an
# input of a register that the reset leaves alone, other than a
# synchronizer's first stage. Scan is held off, as in functional mode. The
# request port closes as a core reset asserts, and the decoder behind it is
# not cleared, so the port's taken flag is the one register that decides on
# that edge.
reset-data:
	$(RESET_DATA) --hold scan_en=0 --hold scan_mode=0 --decision u_config.u_decoder.in_valid \
	  --work $(RESET_DATA_WORK)/txs --report build/reports/reset_data.txt

# The kept counter must fail on both of its unreset registers and not on its
# strobe synchronizer, the latch on its cell type and the missing source on
# that file.
reset-data-fails:
	! $(RESET_DATA) --design $(RESET_DATA_BAD)/strobe_count.json --work $(RESET_DATA_WORK)/count \
	  --report $(RESET_DATA_WORK)/count.txt
	grep -Eq "^  rst_n +total .* from reset_stage " $(RESET_DATA_WORK)/count.txt
	grep -Eq "^  rst_n +first_seen .* from count " $(RESET_DATA_WORK)/count.txt
	! grep -q "strobe_stage" $(RESET_DATA_WORK)/count.txt
	! $(RESET_DATA) --design $(RESET_DATA_BAD)/strobe_latch.json --work $(RESET_DATA_WORK)/latch \
	  --report $(RESET_DATA_WORK)/latch.txt
	grep -q "^error: unknown cell type" $(RESET_DATA_WORK)/latch.txt
	! $(RESET_DATA) --design $(RESET_DATA_BAD)/missing_file.json --work $(RESET_DATA_WORK)/missing \
	  --report $(RESET_DATA_WORK)/missing.txt
	grep -q "^error: missing input: .*strobe_count_missing.sv" $(RESET_DATA_WORK)/missing.txt
	@echo "reset-data-fails: the counter, the latch and the missing source were caught"
