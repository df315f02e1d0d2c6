# Functional ECO on the released layout
# Included by the Makefile after the base flow, with BLOCK, OUT, RTL and the
# digest function set. The released database in $(OUT) is never changed.

.PHONY: eco-sources eco-synth eco-layout eco-finish eco-equiv eco-picture

ECO := bypass
ECO_OUT := build/$(BLOCK)_$(ECO)
ECO_RTL := $(patsubst rtl/%,$(ECO_OUT)/rtl/%,$(RTL))
ECO_BENCH := $(ECO_OUT)/tb/crozon_tb.sv
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_CONFIG := signoff/$(BLOCK)_$(ECO).toml

# Copy the RTL and the bench, and apply the patches to the copies
ECO_SOURCE_INPUTS := $(RTL) tb/crozon_tb.sv $(ECO_PATCHES)
$(ECO_OUT)/sources.digest: FORCE
	$(call digest,$(ECO_SOURCE_INPUTS))

eco-sources: $(ECO_OUT)/sources.done
$(ECO_OUT)/sources.done: $(ECO_OUT)/sources.digest
	rm -rf $(ECO_OUT)/rtl $(ECO_OUT)/tb
	mkdir -p $(ECO_OUT)/rtl $(ECO_OUT)/tb
	cp $(RTL) $(ECO_OUT)/rtl/
	cp tb/crozon_tb.sv $(ECO_OUT)/tb/
	for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 -d $(ECO_OUT) --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

$(ECO_RTL) $(ECO_BENCH): $(ECO_OUT)/sources.done

# Synthesis of the patched RTL, with the base flow's script and constraints
ECO_SYNTH_INPUTS := design.json $(ECO_OUT)/sources.done $(ECO_RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk
$(ECO_OUT)/synth.digest: FORCE $(ECO_OUT)/sources.done
	$(call digest,$(ECO_SYNTH_INPUTS))

eco-synth: $(ECO_OUT)/synth.v
$(ECO_OUT)/synth.v: $(ECO_OUT)/synth.digest
	@echo "eco-synth: $(words $(ECO_RTL)) patched RTL files"
	$(SYNTH) $(ECO_OUT) $(BLOCK) constraints/func.sdc $(ECO_RTL) > $(ECO_OUT)/synth.log 2>&1 || (tail -20 $(ECO_OUT)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(ECO_OUT)/synth.log $(ECO_OUT)/synth.rpt

# The patch on the released routed database: new and changed cones, scan,
# placement of the new cells, incremental routing and timing repair
ECO_LAYOUT_INPUTS := $(OUT)/final.odb $(OUT)/synth.v $(ECO_OUT)/synth.v flow/functional_eco.tcl flow/$(BLOCK)/functional_eco.tcl \
	$(BACKEND_INPUTS)
$(ECO_OUT)/eco.digest: FORCE $(OUT)/final.odb $(ECO_OUT)/synth.v
	$(call digest,$(ECO_LAYOUT_INPUTS))

eco-layout: $(ECO_OUT)/eco.odb
$(ECO_OUT)/eco.odb: $(ECO_OUT)/eco.digest
	BASE=$(OUT) NETLIST=$(ECO_OUT)/synth.v $(subst OUT=$(OUT),OUT=$(ECO_OUT),$(STAGE_ENV)) $(PNR) flow/functional_eco.tcl > $(ECO_OUT)/eco.log 2>&1 \
		|| (tail -20 $(ECO_OUT)/eco.log; exit 1)
	@grep "^functional_eco:" $(ECO_OUT)/eco.log

# Final database, DEF, netlist, parasitics and GDS of the ECO, by the base
# flow's final stage
ECO_FINISH_INPUTS := $(ECO_OUT)/eco.odb flow/finish.tcl scripts/merge_gds.py $(BACKEND_INPUTS)
$(ECO_OUT)/finish.digest: FORCE $(ECO_OUT)/eco.odb
	$(call digest,$(ECO_FINISH_INPUTS))

eco-finish: $(ECO_OUT)/final.odb
$(ECO_OUT)/final.odb: $(ECO_OUT)/finish.digest
	$(subst OUT=$(OUT),OUT=$(ECO_OUT),$(STAGE_ENV)) $(PNR) flow/finish.tcl > $(ECO_OUT)/finish.log 2>&1 \
		|| (tail -20 $(ECO_OUT)/finish.log; exit 1)
	@grep "^finish:\|^final:\|^merge_gds:" $(ECO_OUT)/finish.log

# Equivalence of the ECO's final netlist with the patched RTL
eco-equiv: $(ECO_OUT)/final.odb
	DB=$(ECO_OUT)/final.odb $(EQUIV_PLACED) $(BLOCK) $(ECO_OUT) $(ECO_RTL)

# Layout picture of the ECO
eco-picture: $(ECO_OUT)/layout.png
$(ECO_OUT)/layout.png: $(ECO_OUT)/final.odb flow/picture.tcl
	DEF=$(ECO_OUT)/final.def PNG=$@ WIDTH=800 $(PICTURE) flow/picture.tcl > $(ECO_OUT)/picture.log 2>&1 || (tail -20 $(ECO_OUT)/picture.log; exit 1)
	@grep "^picture:" $(ECO_OUT)/picture.log
