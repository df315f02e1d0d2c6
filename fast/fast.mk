# Speed grade crozon_fast
# Included by the Makefile after low_power/low_power.mk, with BLOCK, OUT,
# RTL, ECO_PATCHES, LP_PATCHES and the digest function set. The grade is
# release 1.2 built from synthesis under its own constraints by the base
# flow's rules, in a make of its own with its folder, RTL, settings and
# constraints.

FAST_OUT := build/$(BLOCK)_fast
FAST_RTL := $(patsubst rtl/%,$(FAST_OUT)/rtl/%,$(RTL))
FAST_PATCHES ?= $(sort $(wildcard fast/*.patch))
FAST_SETTINGS := flow/$(BLOCK)_fast
FAST_CONSTRAINTS := constraints/$(BLOCK)_fast
FAST_CONFIG := signoff/$(BLOCK)_fast.toml

# Released and derivative settings that the grade's own settings source
FAST_SOURCED := $(LP_SOURCED) $(addprefix $(LP_SETTINGS)/,setup.tcl floorplan.tcl pdn.tcl clock.tcl eco.tcl)

FAST_MAKE = $(MAKE) --no-print-directory OUT=$(FAST_OUT) RTL="$(FAST_RTL)" SETTINGS=$(FAST_SETTINGS) \
	SOURCED_SETTINGS="$(FAST_SOURCED)" CONSTRAINTS=$(FAST_CONSTRAINTS) SIGNOFF_CONFIG=$(FAST_CONFIG) CHECKS=$(FAST_OUT)/checks \
	PNR_SETTINGS=tools/pnr_settings_fast.tcl POWER_BENCH_ARGS=+period_ns=0.908

# Copy the RTL and the bench, and apply the release 1.1 and release 1.2
# patches and then the grade's own
FAST_SOURCE_INPUTS := $(RTL) tb/crozon_tb.sv $(ECO_PATCHES) $(LP_PATCHES) $(FAST_PATCHES)
$(FAST_OUT)/sources.digest: FORCE
	$(call digest,$(FAST_SOURCE_INPUTS))

fast-sources: $(FAST_OUT)/sources.done
$(FAST_OUT)/sources.done: $(FAST_OUT)/sources.digest
	rm -rf $(FAST_OUT)/rtl $(FAST_OUT)/tb
	mkdir -p $(FAST_OUT)/rtl $(FAST_OUT)/tb
	cp $(RTL) $(FAST_OUT)/rtl/
	cp tb/crozon_tb.sv $(FAST_OUT)/tb/
	for patch in $(ECO_PATCHES) $(LP_PATCHES) $(FAST_PATCHES); do \
		echo "fast-sources: applying $$patch"; \
		patch -p1 -d $(FAST_OUT) --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# Stages and checks of the base flow on the grade
FAST_TARGETS := synth floorplan place cts route eco finish equiv early check-floorplan picture
.PHONY: fast-sources $(addprefix fast-,$(FAST_TARGETS))
$(addprefix fast-,$(FAST_TARGETS)): fast-%: $(FAST_OUT)/sources.done
	$(FAST_MAKE) $*

# The project's own checks and the hand-off views on the grade's layout
.PHONY: fast-checks fast-views fast-view-files
fast-checks: fast-finish
	$(FAST_MAKE) own-checks

fast-views: fast-finish
	$(FAST_MAKE) views-check

fast-view-files: fast-finish
	$(FAST_MAKE) views
