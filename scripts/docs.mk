# Documentation pages from the final layout
# Included by the Makefile after tools/tools.mk, with BLOCK, OUT and SETTINGS set.

.PHONY: docs pin-order-page bump-map-page unit-size-page

DOCS_LOGS := $(OUT)/docs

docs: pin-order-page bump-map-page unit-size-page

# Pin order, checked against the RTL, the interface page and the plan
pin-order-page: $(OUT)/final.odb
	@mkdir -p $(DOCS_LOGS)
	tclsh scripts/doc_pin_order.tcl $(BLOCK) $(OUT)/final.def doc/pin_order.rst > $(DOCS_LOGS)/pin_order_page.log 2>&1 \
		|| (cat $(DOCS_LOGS)/pin_order_page.log; exit 1)
	@grep "^pin_order_page:" $(DOCS_LOGS)/pin_order_page.log

# Bump map, checked against the straps and the sign-off supply points, and
# its pictures
bump-map-page: $(OUT)/final.odb
	@mkdir -p $(DOCS_LOGS)
	DEF=$(OUT)/final.def PAGE=doc/bump_map.rst $(PICTURE) -threads 1 scripts/doc_bump_map.tcl > $(DOCS_LOGS)/bump_map_page.log 2>&1 \
		|| (grep -v "^\[INFO" $(DOCS_LOGS)/bump_map_page.log | tail -20; exit 1)
	@grep "^bump_map_page:" $(DOCS_LOGS)/bump_map_page.log
	klayout -zz -r scripts/doc_bump_map.py -rd gds=$(OUT)/final.gds -rd top=$(BLOCK) \
		-rd bumps=$(SETTINGS)/bumps.csv -rd sources=signoff/$(BLOCK).sources.toml \
		-rd png=doc/bump_map.png -rd corner_png=doc/bump_map_corner.png -rd width=640

# Cells and registers by unit, for the plan's sizing section
unit-size-page: $(OUT)/synth.v
	@mkdir -p $(DOCS_LOGS)
	NETLIST=$(OUT)/synth.v PAGE=doc/unit_size.inc $(PNR) scripts/doc_unit_size.tcl > $(DOCS_LOGS)/unit_size_page.log 2>&1 \
		|| (grep -v "^\[INFO" $(DOCS_LOGS)/unit_size_page.log | tail -20; exit 1)
	@grep "^unit_size:" $(DOCS_LOGS)/unit_size_page.log
