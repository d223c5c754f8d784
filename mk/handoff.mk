HANDOFF_CHECK := $(BUILD)/handoff_check

.PHONY: check-handoff check-handoff-bad check-top-abstract

# The top's hand-off views read back as the chip reads them, against flat
# timing of both levels' routed netlists, in both modes at SS, TT and FF.
check-handoff:
	python3 scripts/handoff_readback.py --handoff $(HANDOFF) --work $(HANDOFF_CHECK)/readback

# The read-back must refuse an SS view with one arc a quarter slower.
check-handoff-bad:
	python3 tests/cases/handoff_readback_bad.py --handoff $(HANDOFF) --work $(HANDOFF_CHECK)/bad

# The top's abstract with the reserved M7 bands open, written from the routed
# top into the check folder and read back there.
check-top-abstract:
	@mkdir -p $(HANDOFF_CHECK)
	LEVEL=bbfb BUILD_DIR=$(TOP) LANE_DIR=$(LANE) LEF_OUT=$(HANDOFF_CHECK)/bbfb.lef \
	  $(OPENROAD) flow/pnr/abstract_top_lef.tcl 2>&1 | tee $(HANDOFF_CHECK)/abstract_top_lef.log

# figures of both sign-off runs and the project checks, for the integration notes
.PHONY: release-figures check-release-figures-bad
release-figures:
	python3 scripts/release_figures.py runs/release-figures.csv

# The collector must refuse a sign-off report with a figure taken out.
check-release-figures-bad:
	python3 tests/cases/release_figures_missing.py
