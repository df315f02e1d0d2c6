# Metal-only change crozon_fast_metal
# Included by the Makefile after spares/spares.mk. STATUS bit 11 is added on
# the routed spare-cell base by its metal layers alone. The RTL and bench
# changes are patches applied to a copy after the release 1.1 and release
# 1.2 patches and the speed grade's own, and the base's database is never
# changed.

METAL_OUT := build/$(BLOCK)_fast_metal
METAL_RTL := $(patsubst rtl/%,$(METAL_OUT)/rtl/%,$(RTL))
METAL_BENCH := $(METAL_OUT)/tb/crozon_tb.sv
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_CONFIG := signoff/$(BLOCK)_fast_metal.toml

# Copy the RTL and the bench, and apply the patches to the copies
METAL_SOURCE_INPUTS := $(RTL) tb/crozon_tb.sv $(ECO_PATCHES) $(LP_PATCHES) $(FAST_PATCHES) $(METAL_PATCHES)
$(METAL_OUT)/sources.digest: FORCE
	$(call digest,$(METAL_SOURCE_INPUTS))

.PHONY: metal-sources metal-synth metal-layout metal-finish metal-equiv metal-picture metal-checks metal-views \
	metal-view-files metal-report metal-layers
metal-sources: $(METAL_OUT)/sources.done
$(METAL_OUT)/sources.done: $(METAL_OUT)/sources.digest
	@test -n "$(METAL_PATCHES)" || (echo "metal-sources: no patch in eco/metal/"; exit 1)
	rm -rf $(METAL_OUT)/rtl $(METAL_OUT)/tb
	mkdir -p $(METAL_OUT)/rtl $(METAL_OUT)/tb
	cp $(RTL) $(METAL_OUT)/rtl/
	cp tb/crozon_tb.sv $(METAL_OUT)/tb/
	for patch in $(ECO_PATCHES) $(LP_PATCHES) $(FAST_PATCHES) $(METAL_PATCHES); do \
		echo "metal-sources: applying $$patch"; \
		patch -p1 -d $(METAL_OUT) --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

$(METAL_RTL) $(METAL_BENCH): $(METAL_OUT)/sources.done

# Synthesis of the patched RTL, with the grade's script, constraints and
# margin
METAL_SYNTH_INPUTS := design.json $(METAL_OUT)/sources.done $(METAL_RTL) $(FAST_CONSTRAINTS)/func.sdc \
	$(FAST_CONSTRAINTS)/synthesis.sdc tools/synth.tcl tools/tools.mk
$(METAL_OUT)/synth.digest: FORCE $(METAL_OUT)/sources.done
	$(call digest,$(METAL_SYNTH_INPUTS))

metal-synth: $(METAL_OUT)/synth.v
$(METAL_OUT)/synth.v: SYNTH_MARGIN := $(FAST_CONSTRAINTS)/synthesis.sdc
$(METAL_OUT)/synth.v: $(METAL_OUT)/synth.digest
	@echo "metal-synth: $(words $(METAL_RTL)) patched RTL files"
	$(SYNTH) $(METAL_OUT) $(BLOCK) $(FAST_CONSTRAINTS)/func.sdc $(METAL_RTL) > $(METAL_OUT)/synth.log 2>&1 \
		|| (tail -20 $(METAL_OUT)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(METAL_OUT)/synth.log $(METAL_OUT)/synth.rpt

# The patch: each changed register's new next state on the base's own nets,
# proved by the solver, then mapped to the spares' masters
# The changed registers are named from the RTL patch: STATUS bit 11 enters
# the register read data at its bit 11 alone. The equivalence of the final
# netlist with the patched RTL shows that the list is complete.
METAL_ENDS := u_registers.r_data[11]
METAL_SETTINGS := flow/$(BLOCK)_fast_spares
METAL_LIBS = $(shell FLOW_HOME=$(FLOW_HOME) tclsh scripts/setting.tcl $(METAL_SETTINGS)/setup.tcl libraries)
METAL_MASTERS = $(shell FLOW_HOME=$(FLOW_HOME) tclsh scripts/setting.tcl $(METAL_SETTINGS)/setup.tcl spare_masters)
METAL_PATCH_INPUTS := $(SPARES_OUT)/final.odb $(METAL_OUT)/synth.v scripts/eco_patch.py scripts/setting.tcl tools/eco_map.tcl \
	tools/tools.mk $(METAL_SETTINGS)/setup.tcl eco/metal.mk
$(METAL_OUT)/patch.digest: FORCE spares-finish $(METAL_OUT)/synth.v
	$(call digest,$(METAL_PATCH_INPUTS))

.PHONY: metal-patch
metal-patch: $(METAL_OUT)/patch.tcl
$(METAL_OUT)/patch.tcl: $(METAL_OUT)/patch.digest
	python3 scripts/eco_patch.py --base $(SPARES_OUT)/final.v --patched $(METAL_OUT)/synth.v --liberty $(METAL_LIBS) \
		--ends $(METAL_ENDS) --module $(METAL_OUT)/patch.v --table $(METAL_OUT)/patch.tcl.new > $(METAL_OUT)/patch.log 2>&1 \
		|| (tail -20 $(METAL_OUT)/patch.log; exit 1)
	$(ECO_MAP) $(METAL_OUT)/patch.v $(METAL_OUT)/patch_mapped.v $(METAL_MASTERS) > $(METAL_OUT)/patch_map.log 2>&1 \
		|| (tail -20 $(METAL_OUT)/patch_map.log; exit 1)
	mv $(METAL_OUT)/patch.tcl.new $@
	@grep "^eco_patch: .* = old\|gates of the patched" $(METAL_OUT)/patch.log

# The change on the base's routed database: spares reconnected, the touched
# nets routed again, no cell added, removed, resized or moved
METAL_STAGE_ENV = OUT=$(METAL_OUT) THREADS=$(THREADS) PNR_SETTINGS=tools/pnr_settings_fast.tcl SETTINGS=$(METAL_SETTINGS) \
	CONSTRAINTS=$(FAST_CONSTRAINTS)
METAL_LAYOUT_INPUTS := $(METAL_OUT)/patch.tcl $(METAL_OUT)/patch_mapped.v flow/metal_eco.tcl $(METAL_SETTINGS)/setup.tcl \
	$(METAL_SETTINGS)/clock.tcl $(FAST_CONSTRAINTS)/func.sdc scripts/backend.tcl scripts/corner_views.tcl flow/checks.tcl \
	flow/report.tcl tools/pnr_settings_fast.tcl
$(METAL_OUT)/eco.digest: FORCE $(METAL_OUT)/patch.tcl
	$(call digest,$(METAL_LAYOUT_INPUTS))

metal-layout: $(METAL_OUT)/eco.odb
$(METAL_OUT)/eco.odb: $(METAL_OUT)/eco.digest
	BASE=$(SPARES_OUT) PATCH=$(METAL_OUT)/patch_mapped.v TABLE=$(METAL_OUT)/patch.tcl $(METAL_STAGE_ENV) \
		$(PNR) flow/metal_eco.tcl > $(METAL_OUT)/eco.log 2>&1 || (tail -20 $(METAL_OUT)/eco.log; exit 1)
	@grep "^metal_eco:" $(METAL_OUT)/eco.log

# Final database, DEF, netlist, parasitics and GDS, by the base flow's
# final stage
METAL_FINISH_INPUTS := $(METAL_OUT)/eco.odb flow/finish.tcl scripts/merge_gds.py $(METAL_LAYOUT_INPUTS)
$(METAL_OUT)/finish.digest: FORCE $(METAL_OUT)/eco.odb
	$(call digest,$(METAL_FINISH_INPUTS))

metal-finish: $(METAL_OUT)/final.odb
$(METAL_OUT)/final.odb: $(METAL_OUT)/finish.digest
	BLOCK=$(BLOCK) $(METAL_STAGE_ENV) $(PNR) flow/finish.tcl > $(METAL_OUT)/finish.log 2>&1 \
		|| (tail -20 $(METAL_OUT)/finish.log; exit 1)
	@grep "^finish:\|^final:\|^merge_gds:" $(METAL_OUT)/finish.log

# Equivalence of the changed layout's netlist with the patched RTL
metal-equiv: $(METAL_OUT)/final.odb
	DB=$(METAL_OUT)/final.odb SETTINGS=$(METAL_SETTINGS) $(EQUIV_PLACED) $(BLOCK) $(METAL_OUT) $(METAL_RTL)

# Layout picture of the change
metal-picture: $(METAL_OUT)/layout.png
$(METAL_OUT)/layout.png: $(METAL_OUT)/final.odb flow/picture.tcl
	DEF=$(METAL_OUT)/final.def PNG=$@ WIDTH=800 SETTINGS=$(METAL_SETTINGS) $(PICTURE) flow/picture.tcl \
		> $(METAL_OUT)/picture.log 2>&1 || (tail -20 $(METAL_OUT)/picture.log; exit 1)
	@grep "^picture:" $(METAL_OUT)/picture.log

# The project's own checks and the hand-off views on the changed layout
# The checks take the change's files through their own variables; the
# flow's stages stay those of the base.
METAL_MAKE = $(SPARES_MAKE) CHECKS=$(METAL_OUT)/checks XCHECK_RTL="$(METAL_RTL)" CHECK_DB=$(METAL_OUT)/final.odb \
	XCHECK_NETLISTS="$(METAL_OUT)/synth.v $(METAL_OUT)/final.v" BIST_NETLIST=$(METAL_OUT)/final.v VIEW_OUT=$(METAL_OUT)

metal-checks: metal-finish
	$(METAL_MAKE) own-checks

metal-views: metal-finish
	$(METAL_MAKE) views-check

metal-view-files: metal-finish
	$(METAL_MAKE) views

# Spare-cell report of the changed layout: which spares serve the change
metal-report: metal-finish
	OUT=$(METAL_OUT) DB=$(METAL_OUT)/final.odb SETTINGS=$(METAL_SETTINGS) $(PNR) scripts/spare_report.tcl \
		> $(METAL_OUT)/spare_report.log 2>&1 || (tail -20 $(METAL_OUT)/spare_report.log; exit 1)
	@grep "^spare_report:" $(METAL_OUT)/spare_report.log

# Shapes that the change adds and removes on each metal and via layer,
# against the base's final DEF
metal-layers: metal-finish
	python3 scripts/layer_changes.py $(SPARES_OUT)/final.def $(METAL_OUT)/final.def --table $(METAL_OUT)/layer_changes.rst \
		| tee $(METAL_OUT)/layer_changes.log
