# The ECO stage's sessions (flow/flow.mk) with doubles of ORFS and of the
# corner timing, for the resumption test (run.sh).
include flow/flow.mk
ORFS := $(MAKE) --no-print-directory -f tests/cases/eco/resume/fake_orfs.mk
ECO_CORNERS := tests/cases/eco/resume/fake_corners.sh
export ECO_CHECKPOINT ECO_CHECKPOINT_RESULTS

.PHONY: resume-stage
resume-stage:
	status=0; flow/scripts/eco_checkpoint.sh '$(ECO_CHECKPOINT)' $(FAKE_RESULTS) || status=$$?; \
	if [ $$status -eq 1 ]; then \
		rm -rf $(FAKE_RESULTS) && mkdir -p $(FAKE_RESULTS) && echo start > $(FAKE_RESULTS)/history; \
	else \
		[ $$status -eq 0 ]; \
	fi
	$(call eco_sessions,$(FAKE_RESULTS),fake,,ECO_POST_REPAIR=1)
