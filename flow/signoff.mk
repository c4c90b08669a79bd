# Sign-off targets. Kept apart from the stage rules, whose stamps read backend.mk.

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

# Checks of the project's own, as make targets, run after the sign-off
OWN_CHECKS ?=

.PHONY: signoff signoff-block signoff-quick setup-checksum

# Sign-off of the whole block, both modes and every corner, then the project's own checks, first of the base
# and then of each ECO on it, whose layout is built once the base's is signed off. Each derivative is built
# and checked beside them in its own build folder (make -j2 runs the two at once), and the sign-off runs take
# turns under a lock. The checks run even when a sign-off fails, and the target fails if any did.
# Each sign-off's exit status goes through a file, so that its command stays apart from the line that calls
# make again.
SIGNOFF_ECOS := eco1
SIGNOFF_DERIVATIVES := compact
SIGNOFF_STATUS = $(BUILD)/signoff/run.status $(BUILD)/signoff/checks.status \
  $(foreach eco,$(SIGNOFF_ECOS),$(BUILD)/signoff/$(eco).status $(BUILD)/signoff/$(eco)-checks.status) \
  $(foreach derivative,$(SIGNOFF_DERIVATIVES),$(BUILD)/signoff/$(derivative).status)
SIGNOFF_DERIVATIVE_TARGETS := $(addprefix signoff-,$(SIGNOFF_DERIVATIVES))

# One sign-off runs at a time, so that each run with --record finds the others' rows in runs/signoff.csv
SIGNOFF_LOCK ?= $(abspath $(BUILD))/signoff.lock
SIGNOFF_RUN = flock $(SIGNOFF_LOCK) $(SIGNOFF) run
.PHONY: $(SIGNOFF_DERIVATIVE_TARGETS)

signoff: signoff-block $(SIGNOFF_DERIVATIVE_TARGETS)
	test "$$(cat $(SIGNOFF_STATUS) | tr -d '0\n')" = ""

signoff-block: backend
	mkdir -p $(BUILD)/signoff
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/run.log 2>&1; echo $$? > $(BUILD)/signoff/run.status; \
	  tail -n 40 $(BUILD)/signoff/run.log
	$(MAKE) setup-checksum
	status=0; for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; echo $$status > $(BUILD)/signoff/checks.status
	for eco in $(SIGNOFF_ECOS); do \
	  if $(MAKE) $$eco-backend; then \
	    $(SIGNOFF_RUN) signoff/$(TOP)_$$eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$$eco.log 2>&1; \
	    echo $$? > $(BUILD)/signoff/$$eco.status; tail -n 40 $(BUILD)/signoff/$$eco.log; \
	    $(MAKE) $$eco-checks; echo $$? > $(BUILD)/signoff/$$eco-checks.status; \
	  else \
	    echo 1 > $(BUILD)/signoff/$$eco.status; echo 1 > $(BUILD)/signoff/$$eco-checks.status; \
	  fi; \
	done

# A derivative's layout is built with the base's (make backend), and its sign-off and checks run in its folder
$(SIGNOFF_DERIVATIVE_TARGETS): signoff-%: backend
	mkdir -p $(BUILD)/signoff
	$(MAKE) $*-signoff; echo $$? > $(BUILD)/signoff/$*.status

# Content checksum of the technology set-up that a sign-off ran on: the files that make builds from the kit
# and the platform's cell settings, one sum a file and one over the list. A recorded run keeps the list in
# runs/, so that the set-up can be compared with a later one.
SETUP_FILES := $(sort $(TECH_FILES)) flow/platform.tcl
SETUP_SUMS := $(BUILD)/signoff/setup_files.sha256

setup-checksum: $(TECH_FILES)
	mkdir -p $(BUILD)/signoff
	for file in $(SETUP_FILES); do printf '%s  %s\n' "$$(sha256sum < $$file | cut -d' ' -f1)" "$$(basename $$file)"; \
	  done > $(SETUP_SUMS)
	printf 'technology set-up %s\n' "$$(sha256sum < $(SETUP_SUMS) | cut -d' ' -f1)" | tee $(BUILD)/signoff/setup.sha256
	if echo " $(SIGNOFF_FLAGS) " | grep -q -- ' --record '; then \
	  { cat $(BUILD)/signoff/setup.sha256; cat $(SETUP_SUMS); } > runs/setup.sha256; fi

# Slack and electrical checks alone, between layouts
signoff-quick: backend
	mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical --out $(BUILD)/signoff/quick \
	  > $(BUILD)/signoff/quick.log 2>&1; status=$$?; tail -n 30 $(BUILD)/signoff/quick.log; exit $$status
