# Spare-cell base crozon_fast_spares
# Included by the Makefile after fast/fast.mk. The base is the speed grade
# built from synthesis again with groups of spare cells placed over every
# standard-cell region, in a make of its own with its folder and settings.
# Its RTL is the grade's patched copy.

SPARES_OUT := build/$(BLOCK)_fast_spares
SPARES_SETTINGS := flow/$(BLOCK)_fast_spares
SPARES_CONFIG := signoff/$(BLOCK)_fast_spares.toml

# Settings of the grade that the base's own settings source
SPARES_SOURCED := $(FAST_SOURCED) $(addprefix $(FAST_SETTINGS)/,setup.tcl floorplan.tcl pdn.tcl clock.tcl eco.tcl)

SPARES_MAKE = $(MAKE) --no-print-directory OUT=$(SPARES_OUT) RTL="$(FAST_RTL)" SETTINGS=$(SPARES_SETTINGS) \
	SOURCED_SETTINGS="$(SPARES_SOURCED)" CONSTRAINTS=$(FAST_CONSTRAINTS) SIGNOFF_CONFIG=$(SPARES_CONFIG) \
	CHECKS=$(SPARES_OUT)/checks PNR_SETTINGS=tools/pnr_settings_fast.tcl POWER_BENCH_ARGS=+period_ns=0.908

# Stages and checks of the base flow on the spare-cell base
SPARES_TARGETS := synth floorplan place cts route eco finish equiv early check-floorplan picture
.PHONY: $(addprefix spares-,$(SPARES_TARGETS)) spares-checks spares-views spares-view-files spares-report
$(addprefix spares-,$(SPARES_TARGETS)): spares-%: $(FAST_OUT)/sources.done
	$(SPARES_MAKE) $*

# The project's own checks and the hand-off views on the base
spares-checks: spares-finish
	$(SPARES_MAKE) own-checks

spares-views: spares-finish
	$(SPARES_MAKE) views-check

spares-view-files: spares-finish
	$(SPARES_MAKE) views

# Spare-cell report and picture from the final database
spares-report: spares-finish
	OUT=$(SPARES_OUT) SETTINGS=$(SPARES_SETTINGS) $(PNR) scripts/spare_report.tcl > $(SPARES_OUT)/spare_report.log 2>&1 \
		|| (tail -20 $(SPARES_OUT)/spare_report.log; exit 1)
	@grep "^spare_report:" $(SPARES_OUT)/spare_report.log

# The base flow's spares-picture draws the layout, and also the spare cells
spares-picture: $(SPARES_OUT)/spares.png
$(SPARES_OUT)/spares.png: spares-finish flow/spares_picture.tcl
	DEF=$(SPARES_OUT)/final.def PNG=$@ WIDTH=800 SETTINGS=$(SPARES_SETTINGS) $(PICTURE) flow/spares_picture.tcl \
		> $(SPARES_OUT)/spares_picture.log 2>&1 || (tail -20 $(SPARES_OUT)/spares_picture.log; exit 1)
	@grep "^spares_picture:" $(SPARES_OUT)/spares_picture.log
