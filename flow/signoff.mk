# Sign-off targets. Kept apart from the stage rules, whose stamps read backend.mk.

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_CONFIG := signoff/$(TOP).toml
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

# Checks of the project's own, as make targets, run after the sign-off
OWN_CHECKS ?=

.PHONY: signoff signoff-quick

# Sign-off of the whole block, both modes and every corner, then the project's own checks. The checks
# run even when the sign-off fails, and the target fails if either did. The sign-off's exit status goes
# through a file, so that its command stays apart from the line that calls make again.
signoff: backend
	mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/run.log 2>&1; echo $$? > $(BUILD)/signoff/run.status; \
	  tail -n 40 $(BUILD)/signoff/run.log
	status=0; for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	  test $$status -eq 0 && test "$$(cat $(BUILD)/signoff/run.status)" -eq 0

# Slack and electrical checks alone, between layouts
signoff-quick: backend
	mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical --out $(BUILD)/signoff/quick \
	  > $(BUILD)/signoff/quick.log 2>&1; status=$$?; tail -n 30 $(BUILD)/signoff/quick.log; exit $$status
