# A double of ORFS's make for the resumption test: its run target hands the
# session to fake_orfs.sh. Called through make, as ORFS is, so that make -n
# of the stage runs these lines and the sub-make only prints.
.PHONY: run
run:
	@tests/cases/eco/resume/fake_orfs.sh RUN_SCRIPT=$(RUN_SCRIPT) RUN_LOG_NAME_STEM=$(RUN_LOG_NAME_STEM)
