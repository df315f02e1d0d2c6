# Crozon-CPR build

include tools/tools.mk

BLOCK := crozon
OUT := build/$(BLOCK)
FLOW_HOME ?= /opt/orfs/flow

# Settings folder of the layout
# A derivative's folder sources the released block's files, which it names
# in SOURCED_SETTINGS so that they count among every stage's inputs.
SETTINGS ?= flow/$(BLOCK)
SOURCED_SETTINGS ?=

# Constraints folder of the layout, holding func.sdc and shift.sdc
CONSTRAINTS ?= constraints
export BLOCK SETTINGS FLOW_HOME CONSTRAINTS

RTL := $(shell tclsh scripts/design_value.tcl files)
SETUP := $(SETTINGS)/setup.tcl $(SOURCED_SETTINGS)
SIGNOFF_CONFIG := signoff/$(BLOCK).toml

.PHONY: all synth floorplan place equiv early check-floorplan pin-order bumps ci signoff clean
.DELETE_ON_ERROR:

all: place

# Stages are redone when the content of their inputs changes. Each stage's
# digest file is rewritten only when the digest differs. The new digest is
# written to a file named after its shell, since make signoff runs makes
# side by side that may check the same stage.
define digest
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.$$$$.new && \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "$(@F): inputs changed"; fi
endef

# Pin order and bump map, both committed
# They belong to the block's own settings, which a derivative points at.
# Each is committed with the digest of the inputs it was made from, and is
# made again only when that digest changes, so that a fresh checkout,
# whose files all bear the time of the checkout, builds from them as
# committed.
PIN_ORDER := flow/$(BLOCK)/pin_order.tcl
PIN_ORDER_INPUTS := rtl/$(BLOCK).sv flow/pin_order.tcl
BUMP_TABLE := flow/$(BLOCK)/bumps.csv
BUMP_INPUTS := $(SETUP) flow/bump_map.tcl

pin-order: $(PIN_ORDER)
$(PIN_ORDER): FORCE
	@sha256sum $(PIN_ORDER_INPUTS) | cmp -s - $(basename $@).sha256 || { \
		tclsh flow/pin_order.tcl rtl/$(BLOCK).sv $@ && sha256sum $(PIN_ORDER_INPUTS) > $(basename $@).sha256; }

bumps: $(BUMP_TABLE)
$(BUMP_TABLE): FORCE
	@sha256sum $(BUMP_INPUTS) | cmp -s - $(basename $@).sha256 || { \
		tclsh flow/bump_map.tcl $@ signoff/$(BLOCK).sources.toml && sha256sum $(BUMP_INPUTS) > $(basename $@).sha256; }

# Synthesis
# A constraints folder can add a margin that synthesis alone reads.
SYNTH_MARGIN := $(wildcard $(CONSTRAINTS)/synthesis.sdc)
SYNTH_INPUTS := design.json $(RTL) $(CONSTRAINTS)/func.sdc $(SYNTH_MARGIN) tools/synth.tcl tools/tools.mk
$(OUT)/synth.digest: FORCE $(SYNTH_INPUTS)
	$(call digest,$(SYNTH_INPUTS))

synth: $(OUT)/synth.v
$(OUT)/synth.v: $(OUT)/synth.digest
	@echo "synth: $(words $(RTL)) RTL files"
	$(SYNTH) $(OUT) $(BLOCK) $(CONSTRAINTS)/func.sdc $(RTL) > $(OUT)/synth.log 2>&1 || (tail -20 $(OUT)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(OUT)/synth.log $(OUT)/synth.rpt

# Floorplan, power grid and scan flops
FLOORPLAN_INPUTS := $(OUT)/synth.v $(CONSTRAINTS)/func.sdc flow/views.tcl flow/checks.tcl flow/floorplan.tcl flow/scan_swap.tcl \
	$(SETUP) $(SETTINGS)/floorplan.tcl $(SETTINGS)/pdn.tcl $(SETTINGS)/pin_order.tcl $(SETTINGS)/bumps.csv
$(OUT)/floorplan.digest: FORCE $(FLOORPLAN_INPUTS)
	$(call digest,$(FLOORPLAN_INPUTS))

floorplan: $(OUT)/floorplan.odb
$(OUT)/floorplan.odb: $(OUT)/floorplan.digest
	NETLIST=$(OUT)/synth.v OUT=$(OUT) $(PNR) flow/floorplan.tcl > $(OUT)/floorplan.log 2>&1 || (tail -20 $(OUT)/floorplan.log; exit 1)
	@grep "^floorplan:\|^scan_swap:\|^Design area" $(OUT)/floorplan.log

# Global placement, scan stitching and repair
PLACE_INPUTS := $(OUT)/floorplan.odb $(CONSTRAINTS)/func.sdc flow/views.tcl flow/checks.tcl flow/place.tcl flow/scan_stitch.tcl \
	flow/spares.tcl flow/report.tcl $(SETUP)
$(OUT)/place.digest: FORCE $(PLACE_INPUTS)
	$(call digest,$(PLACE_INPUTS))

place: $(OUT)/place.odb
$(OUT)/place.odb: $(OUT)/place.digest
	OUT=$(OUT) $(PNR) flow/place.tcl > $(OUT)/place.log 2>&1 || (tail -20 $(OUT)/place.log; exit 1)
	@grep "^place:\|^scan_stitch:\|^Design area" $(OUT)/place.log

# Clock tree, routing, ECO and final stages
include flow/backend.mk

# Hand-off views and their read-back
include flow/views.mk

# Functional ECO on the released layout, and the low-power derivative
# Both start from the released sources, so a make for another layout, such
# as the derivative's own (OUT, RTL and SETTINGS given), leaves them out.
ifeq ($(OUT),build/$(BLOCK))
include eco/eco.mk
include low_power/low_power.mk
include fast/fast.mk
include spares/spares.mk
include eco/metal.mk
endif

# Equivalence of the placed netlist with the RTL
equiv: place
	$(EQUIV_PLACED) $(BLOCK) $(OUT) $(RTL)

# Constraints and taps on the placed layout
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/place.def

# Floorplan and scan targets on the placed layout
check-floorplan: place
	OUT=$(OUT) $(PNR) scripts/check_floorplan.tcl

# Project's own checks
include scripts/checks.mk

# Memory BIST on the final netlist
include scripts/bist.mk

# Bump map and pin order pages from the final layout
include scripts/docs.mk

# Whole sign-off from a clean checkout: the released layout to GDS, the
# functional ECO on it, the low-power derivative, the speed grade and the
# spare-cell base from synthesis, and the metal change on that base, then
# the sign-off command on the six layouts, each with the project's own
# checks, the hand-off views and their read-back beside it, all run even
# when one fails. SIGNOFF_ARGS, ECO_SIGNOFF_ARGS, LP_SIGNOFF_ARGS,
# FAST_SIGNOFF_ARGS, SPARES_SIGNOFF_ARGS and METAL_SIGNOFF_ARGS can add
# options such as --record or --release, and RUN_RECORD names the run
# record that the IR page's figures belong to.
SIGNOFF_ARGS ?=
ECO_SIGNOFF_ARGS ?=
LP_SIGNOFF_ARGS ?=
FAST_SIGNOFF_ARGS ?=
SPARES_SIGNOFF_ARGS ?=
METAL_SIGNOFF_ARGS ?=
RUN_RECORD ?= r13_release
ECO_CHECKS := build/checks_$(ECO)
# The ECO's checks take the ECO's files through the checks' own variables.
# RTL and OUT stay as they are, since the flow's stages are built from them.
ECO_MAKE = $(MAKE) --no-print-directory CHECKS=$(ECO_CHECKS) XCHECK_RTL="$(ECO_RTL)" CHECK_DB=$(ECO_OUT)/final.odb \
	XCHECK_NETLISTS="$(ECO_OUT)/synth.v $(ECO_OUT)/final.v" BIST_NETLIST=$(ECO_OUT)/final.v VIEW_OUT=$(ECO_OUT)

# The sign-offs run in lanes, each sign-off of a lane after the one before
# it and with its own threads. A memory watch samples the memory of every
# sign-off's processes and of the machine, and gives each peak at the end.
# The spare-cell base's sign-off peaked at 26.0 GB, about 50 minutes in,
# and the metal change's at 26.8 GB, and the two side by side took the
# machine to 42.0 GB of its 47 (run 24), so a third lane could run it out
# of memory as in run 17. Two lanes of three take all six, with the base
# first in one lane and the change last in the other, so that the two never
# run side by side. SIGNOFF_LANES and SIGNOFF_THREADS set the lanes and each
# sign-off's threads.
SIGNOFF_LANES ?= "spares released low_power" "bypass fast metal"
SIGNOFF_THREADS ?= 4

# Start the lanes SIGNOFF_LANE_DELAY seconds apart. Every sign-off also peaks
# about 13 minutes in, and the base's and the ECO's first peaks together took
# the machine to 47.0 GB and the base's sign-off was killed for memory
# (run 27).
SIGNOFF_LANE_DELAY ?= 1200
SIGNOFF_PARTS := released bypass low_power fast spares metal
.PHONY: signoff-released signoff-bypass signoff-low_power signoff-fast signoff-spares signoff-metal
signoff: finish eco-finish lp-finish fast-finish spares-finish metal-finish
	@status=0; mkdir -p build/logs; rm -f build/logs/signoff_*.status; \
	python3 scripts/memory_watch.py build/logs/signoff_memory.tsv & watch=$$!; \
	lanes=""; delay=0; \
	for lane in $(SIGNOFF_LANES); do \
		( sleep $$delay; for part in $$lane; do \
			echo "make signoff: $$part, log build/logs/signoff_$$part.log"; \
			$(MAKE) --no-print-directory signoff-$$part > build/logs/signoff_$$part.log 2>&1; \
			echo $$? > build/logs/signoff_$$part.status; \
		done ) & \
		lanes="$$lanes $$!"; delay=$$((delay + $(SIGNOFF_LANE_DELAY))); \
	done; \
	wait $$lanes; kill $$watch; wait $$watch 2>/dev/null; \
	python3 scripts/memory_watch.py --summary build/logs/signoff_memory.tsv || status=1; \
	for part in $(SIGNOFF_PARTS); do \
		grep "^SIGNOFF \|OWN_CHECKS\|VIEWS_CHECK\|^equiv:\|^LOCKSTEP \|^spare_report: \(PASS\|FAIL\)\|^make signoff-" build/logs/signoff_$$part.log; \
		test "$$(cat build/logs/signoff_$$part.status 2>/dev/null)" = 0 || { status=1; echo "make signoff: a step of $$part failed"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: every step passed"; else echo "make signoff: a step failed"; fi; \
	exit $$status

# Each layout's sign-off, with its own checks beside it
# The released layout's views are written alone here, since the other
# parts write their own at the same time.
signoff-released:
	@status=0; \
	( steps=0; $(MAKE) --no-print-directory own-checks || steps=1; \
		$(MAKE) --no-print-directory views-check VIEWS_ALONE=1 || steps=1; \
		$(MAKE) -k --no-print-directory docs ir-page picture IR_RUN=$(RUN_RECORD) || steps=1; \
		exit $$steps ) > build/logs/own_released.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || { status=1; echo "make signoff-released: a step of build/logs/own_released.log failed"; }; \
	grep "OWN_CHECKS\|VIEWS_CHECK" build/logs/own_released.log; \
	exit $$status

signoff-bypass:
	@status=0; \
	( steps=0; $(MAKE) --no-print-directory eco-checks || steps=1; \
		$(MAKE) -k --no-print-directory eco-views eco-equiv eco-picture || steps=1; \
		exit $$steps ) > build/logs/own_bypass.log 2>&1 & own=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(ECO_SIGNOFF_ARGS) || status=1; \
	wait $$own || { status=1; echo "make signoff-bypass: a step of build/logs/own_bypass.log failed"; }; \
	grep "OWN_CHECKS\|VIEWS_CHECK\|^equiv:" build/logs/own_bypass.log; \
	exit $$status

signoff-low_power:
	@status=0; \
	( steps=0; $(MAKE) --no-print-directory lp-checks || steps=1; \
		$(MAKE) -k --no-print-directory lp-views lp-equiv lp-picture lp-lockstep || steps=1; \
		exit $$steps ) > build/logs/own_low_power.log 2>&1 & own=$$!; \
	signoff run $(LP_CONFIG) -j $(SIGNOFF_THREADS) $(LP_SIGNOFF_ARGS) || status=1; \
	wait $$own || { status=1; echo "make signoff-low_power: a step of build/logs/own_low_power.log failed"; }; \
	grep "OWN_CHECKS\|VIEWS_CHECK\|^equiv:\|^LOCKSTEP " build/logs/own_low_power.log; \
	exit $$status

signoff-fast:
	@status=0; \
	( steps=0; $(MAKE) --no-print-directory fast-checks || steps=1; \
		$(MAKE) -k --no-print-directory fast-views fast-equiv fast-picture || steps=1; \
		exit $$steps ) > build/logs/own_fast.log 2>&1 & own=$$!; \
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_THREADS) $(FAST_SIGNOFF_ARGS) || status=1; \
	wait $$own || { status=1; echo "make signoff-fast: a step of build/logs/own_fast.log failed"; }; \
	grep "OWN_CHECKS\|VIEWS_CHECK\|^equiv:" build/logs/own_fast.log; \
	exit $$status

signoff-spares:
	@status=0; \
	( steps=0; $(MAKE) --no-print-directory spares-checks || steps=1; \
		$(MAKE) -k --no-print-directory spares-views spares-equiv spares-picture spares-report || steps=1; \
		exit $$steps ) > build/logs/own_spares.log 2>&1 & own=$$!; \
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_THREADS) $(SPARES_SIGNOFF_ARGS) || status=1; \
	wait $$own || { status=1; echo "make signoff-spares: a step of build/logs/own_spares.log failed"; }; \
	grep "OWN_CHECKS\|VIEWS_CHECK\|^equiv:\|^spare_report: \(PASS\|FAIL\)" build/logs/own_spares.log; \
	exit $$status

signoff-metal:
	@status=0; \
	( steps=0; $(MAKE) --no-print-directory metal-checks || steps=1; \
		$(MAKE) -k --no-print-directory metal-views metal-equiv metal-picture metal-report metal-layers || steps=1; \
		exit $$steps ) > build/logs/own_metal.log 2>&1 & own=$$!; \
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_THREADS) $(METAL_SIGNOFF_ARGS) || status=1; \
	wait $$own || { status=1; echo "make signoff-metal: a step of build/logs/own_metal.log failed"; }; \
	grep "OWN_CHECKS\|VIEWS_CHECK\|^equiv:\|^spare_report: \(PASS\|FAIL\)" build/logs/own_metal.log; \
	exit $$status

# The project's own checks and the hand-off views on the ECO's layout
# make views writes the ECO's and the derivative's views beside the
# released ones.
.PHONY: eco-checks eco-views eco-view-files
eco-checks: eco-finish
	$(ECO_MAKE) own-checks

eco-views: eco-finish
	$(ECO_MAKE) views-check

eco-view-files: eco-finish
	$(ECO_MAKE) views

ifeq ($(VIEW_OUT),build/$(BLOCK))
ifndef VIEWS_ALONE
views: eco-view-files lp-view-files fast-view-files spares-view-files metal-view-files
endif
endif

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(OUT)

FORCE:
