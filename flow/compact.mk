# The compact derivative (ictcp_tmo_compact): the ECO's patched sources synthesized and laid out anew in the
# chip's slot. Its stages are this Makefile's, run again in a build folder of their own with the derivative's
# settings folder; make compact-TARGET runs TARGET there, such as compact-place or compact-signoff.

COMPACT := $(TOP)_compact
COMPACT_BUILD := $(BUILD)/compact
COMPACT_MAKE = $(MAKE) BUILD=$(COMPACT_BUILD) TECH_DIR=$(TECH_DIR) CONFIG=$(COMPACT) BLOCK_DIR=flow/$(COMPACT) \
  DESIGN_JSON=$(ECO1_DESIGN) SIGNOFF_ECOS= SIGNOFF_DERIVATIVES= SIGNOFF_LOCK=$(SIGNOFF_LOCK)

ifeq ($(CONFIG)$(H_BUILD),$(TOP)$(BUILD))

compact-%: $(ECO1_DESIGN) $(TECH_FILES) FORCE
	$(COMPACT_MAKE) $*

# make handoff writes and checks the derivative's views too, and make backend builds them
handoff: compact-handoff
handoff-views: compact-handoff-views

endif
