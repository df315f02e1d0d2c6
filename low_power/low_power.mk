# Low-power derivative
# Included by the Makefile after eco/eco.mk, with BLOCK, OUT, RTL, ECO_PATCHES
# and the digest function set. The derivative is built from synthesis by the
# base flow's own rules in a make of its own, with its folder, RTL and
# settings, so that no stage writes into the released layouts.

LP_OUT := build/$(BLOCK)_low_power
LP_RTL := $(patsubst rtl/%,$(LP_OUT)/rtl/%,$(RTL))
LP_PATCHES ?= $(sort $(wildcard low_power/*.patch))
LP_SETTINGS := flow/$(BLOCK)_low_power
LP_CONFIG := signoff/$(BLOCK)_low_power.toml

# Released settings that the derivative's own settings source
LP_SOURCED := $(addprefix flow/$(BLOCK)/,setup.tcl floorplan.tcl pdn.tcl clock.tcl eco.tcl)

LP_MAKE = $(MAKE) --no-print-directory OUT=$(LP_OUT) RTL="$(LP_RTL)" SETTINGS=$(LP_SETTINGS) \
	SOURCED_SETTINGS="$(LP_SOURCED)" SIGNOFF_CONFIG=$(LP_CONFIG) CHECKS=$(LP_OUT)/checks

# Copy the RTL and the bench, and apply the release 1.1 patches and then
# the derivative's own, which leave the bench alone
LP_SOURCE_INPUTS := $(RTL) tb/crozon_tb.sv $(ECO_PATCHES) $(LP_PATCHES)
$(LP_OUT)/sources.digest: FORCE
	$(call digest,$(LP_SOURCE_INPUTS))

lp-sources: $(LP_OUT)/sources.done
$(LP_OUT)/sources.done: $(LP_OUT)/sources.digest
	@test -n "$(LP_PATCHES)" || (echo "lp-sources: no patch in low_power/"; exit 1)
	rm -rf $(LP_OUT)/rtl $(LP_OUT)/tb
	mkdir -p $(LP_OUT)/rtl $(LP_OUT)/tb
	cp $(RTL) $(LP_OUT)/rtl/
	cp tb/crozon_tb.sv $(LP_OUT)/tb/
	for patch in $(ECO_PATCHES) $(LP_PATCHES); do \
		echo "lp-sources: applying $$patch"; \
		patch -p1 -d $(LP_OUT) --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# Stages and checks of the base flow on the derivative
LP_TARGETS := synth floorplan place cts route eco finish equiv early check-floorplan picture
.PHONY: lp-sources $(addprefix lp-,$(LP_TARGETS))
$(addprefix lp-,$(LP_TARGETS)): lp-%: $(LP_OUT)/sources.done
	$(LP_MAKE) $*

# The project's own checks and the hand-off views on the derivative's layout
.PHONY: lp-checks lp-views lp-view-files
lp-checks: lp-finish
	$(LP_MAKE) own-checks

lp-views: lp-finish
	$(LP_MAKE) views-check

lp-view-files: lp-finish
	$(LP_MAKE) views

# Release 1.1 and the derivative side by side in every bench run, their
# outputs compared on every cycle
.PHONY: lp-lockstep
lp-lockstep: $(LP_OUT)/sources.done eco-sources
	SIM="$(SIM)" python3 low_power/lockstep.py $(ECO_OUT)/rtl $(LP_OUT)/rtl $(LP_OUT)/tb/crozon_tb.sv low_power/design.json $(LP_OUT)/lockstep
