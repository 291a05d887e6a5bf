CASES = ../tests/cases
CASES_RERUN = $(BUILD)/cases_rerun
CASES_SOURCES = dsp_gen.c scene.c fivept.c

# The generator is built without FMA contraction, which some targets apply by default,
# so that every host writes the same bits.
$(BUILD)/dsp_gen: $(CASES_SOURCES) $(wildcard *.h) $(BUILD)/libmodel.a
	$(CC) $(CFLAGS) -ffp-contract=off -o $@ $(CASES_SOURCES) $(BUILD)/libmodel.a -lm

# GENERATE
cases: $(BUILD)/dsp_gen $(BUILD)/frame_expect
	$(BUILD)/dsp_gen check
	$(BUILD)/dsp_gen cases $(CASES)
	for corr in $(CASES)/*/corr.hex; do $(BUILD)/frame_expect $$(dirname $$corr) || exit 1; done
	$(BUILD)/dsp_gen verify $(CASES)

# RERUN AND COMPARE
cases-check: $(BUILD)/dsp_gen $(BUILD)/frame_expect
	rm -rf $(CASES_RERUN)
	$(BUILD)/dsp_gen cases $(CASES_RERUN) > /dev/null
	for corr in $(CASES_RERUN)/*/corr.hex; do $(BUILD)/frame_expect $$(dirname $$corr) > /dev/null || exit 1; done
	for corr in $(CASES)/*/corr.hex; do \
		name=$$(basename $$(dirname $$corr)); \
		test -d $(CASES_RERUN)/$$name || { echo "$$name is not generated any more"; exit 1; }; \
	done
	for corr in $(CASES_RERUN)/*/corr.hex; do \
		name=$$(basename $$(dirname $$corr)); \
		diff -r $(CASES)/$$name $(CASES_RERUN)/$$name || exit 1; \
	done
	@echo "tests/cases matches a fresh run"

.PHONY: cases cases-check
