# Clock tree, routing, ECO and final stages
# Included by the Makefile after tools/tools.mk, with BLOCK, OUT, SETTINGS,
# SETUP and the digest function set.

.PHONY: cts route eco finish picture

# The place-and-route tool's own settings, sourced by every stage below
PNR_SETTINGS ?= tools/pnr_settings.tcl
STAGE_ENV = OUT=$(OUT) THREADS=$(THREADS) PNR_SETTINGS=$(PNR_SETTINGS)
BACKEND_INPUTS := $(CONSTRAINTS)/func.sdc $(SETUP) $(SETTINGS)/clock.tcl flow/checks.tcl flow/report.tcl \
	scripts/corner_views.tcl scripts/backend.tcl $(PNR_SETTINGS)

# Clock tree, timing repair and legal placement
CTS_INPUTS := $(OUT)/place.odb flow/cts.tcl $(BACKEND_INPUTS)
$(OUT)/cts.digest: $(OUT)/place.odb FORCE
	$(call digest,$(CTS_INPUTS))

cts: $(OUT)/cts.odb
$(OUT)/cts.odb: $(OUT)/cts.digest
	$(STAGE_ENV) $(PNR) flow/cts.tcl > $(OUT)/cts.log 2>&1 || (tail -20 $(OUT)/cts.log; exit 1)
	@grep "^cts:" $(OUT)/cts.log

# Global and detailed routing
ROUTE_INPUTS := $(OUT)/cts.odb flow/route.tcl $(BACKEND_INPUTS)
$(OUT)/route.digest: $(OUT)/cts.odb FORCE
	$(call digest,$(ROUTE_INPUTS))

route: $(OUT)/route.odb
$(OUT)/route.odb: $(OUT)/route.digest
	$(STAGE_ENV) $(PNR) flow/route.tcl > $(OUT)/route.log 2>&1 || (tail -20 $(OUT)/route.log; exit 1)
	@grep "^route:\|^global_route:\|^repaired_route:" $(OUT)/route.log

# Fixes on the routed layout
ECO_INPUTS := $(OUT)/route.odb flow/eco.tcl $(SETTINGS)/eco.tcl $(BACKEND_INPUTS)
$(OUT)/eco.digest: $(OUT)/route.odb FORCE
	$(call digest,$(ECO_INPUTS))

eco: $(OUT)/eco.odb
$(OUT)/eco.odb: $(OUT)/eco.digest
	$(STAGE_ENV) $(PNR) flow/eco.tcl > $(OUT)/eco.log 2>&1 || (tail -20 $(OUT)/eco.log; exit 1)
	@grep "^eco:" $(OUT)/eco.log

# Final database, DEF, netlist, parasitics and GDS
FINISH_INPUTS := $(OUT)/eco.odb flow/finish.tcl scripts/merge_gds.py $(BACKEND_INPUTS)
$(OUT)/finish.digest: $(OUT)/eco.odb FORCE
	$(call digest,$(FINISH_INPUTS))

finish: $(OUT)/final.odb
$(OUT)/final.odb: $(OUT)/finish.digest
	$(STAGE_ENV) $(PNR) flow/finish.tcl > $(OUT)/finish.log 2>&1 || (tail -20 $(OUT)/finish.log; exit 1)
	@grep "^finish:\|^final:\|^merge_gds:" $(OUT)/finish.log

# Layout picture for the README
picture: $(OUT)/layout.png
$(OUT)/layout.png: $(OUT)/final.odb flow/picture.tcl
	DEF=$(OUT)/final.def PNG=$@ WIDTH=800 $(PICTURE) flow/picture.tcl > $(OUT)/picture.log 2>&1 || (tail -20 $(OUT)/picture.log; exit 1)
	@grep "^picture:" $(OUT)/picture.log
