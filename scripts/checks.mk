# Own checks beside the sign-off
# Included by the Makefile after tools/tools.mk, with BLOCK, OUT, SETTINGS,
# SETUP and RTL set.

.PHONY: own-checks xcheck scan-shift slvt-share utilization clock-slew skew-latency ir-125

CHECKS ?= build/checks
RUN_CHECK := bash scripts/run_check.sh

# Netlists run with the kit's cell models, without their timing, where
# the tools' include gives the command for it.
SIM_NETLIST ?= $(SIM)

# The latest database of the flow
CHECK_DB ?= $(lastword $(wildcard $(OUT)/place.odb $(OUT)/cts.odb $(OUT)/route.odb $(OUT)/eco.odb $(OUT)/final.odb))

MACRO_MODELS := tb/models/fakeram7_256x256.sv tb/models/fakeram7_128x64.sv
GATE_MODEL := tb/models/ICGx2_ASAP7_75t_L.sv
CELL_MODELS := $(CHECKS)/sim/cells.v

# Run every check, even after one fails
OWN_CHECKS := xcheck scan-shift slvt-share utilization clock-slew skew-latency ir-125 bist-netlist
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "OWN_CHECKS FAIL$$failed"; exit 1; fi; \
	echo "OWN_CHECKS PASS $(words $(OWN_CHECKS)) checks"

# Write a file list for the simulator, one file a line
define file_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2) > $(1)
endef

# Record the database that a cached result came from
# The checks read the databases as they stand and never rebuild them, so
# the record holds the path and the time of the file, and is rewritten
# only when either changes.
define database_record
	@mkdir -p $(@D)
	@echo "$(1) $$(stat -c %y $(1) 2>/dev/null)" | cmp -s - $@ || echo "$(1) $$(stat -c %y $(1) 2>/dev/null)" > $@
endef

$(CELL_MODELS): scripts/cell_models.tcl $(SETUP)
	tclsh scripts/cell_models.tcl $@

# Four-state reset check on the RTL and the netlists
# XCHECK_ARGS=+skip_reset leaves the resets out and must fail.
# XCHECK_RTL can name other RTL, such as an ECO's patched copies.
XCHECK_RTL ?= $(RTL)
XCHECK_NETLISTS ?= $(OUT)/synth.v $(wildcard $(OUT)/final.v)
XCHECK_ARGS ?=
xcheck: $(CELL_MODELS)
	$(call file_list,$(CHECKS)/xcheck/rtl.f,$(XCHECK_RTL) $(MACRO_MODELS) $(GATE_MODEL) tb/reset_xcheck_tb.sv)
	@echo "xcheck: RTL"
	$(RUN_CHECK) XCHECK $(CHECKS)/xcheck/rtl.log $(SIM) -f $(CHECKS)/xcheck/rtl.f --top reset_xcheck_tb --seed 1 $(XCHECK_ARGS)
	$(foreach netlist,$(XCHECK_NETLISTS),$(call xcheck_netlist,$(netlist)))

define xcheck_netlist
	$(call file_list,$(CHECKS)/xcheck/$(basename $(notdir $(1))).f,$(CELL_MODELS) $(MACRO_MODELS) $(1) tb/reset_xcheck_tb.sv)
	@echo "xcheck: netlist $(1)"
	$(RUN_CHECK) XCHECK $(CHECKS)/xcheck/$(basename $(notdir $(1))).log $(SIM_NETLIST) -f $(CHECKS)/xcheck/$(basename $(notdir $(1))).f \
		--top reset_xcheck_tb --seed 1 $(XCHECK_ARGS)

endef

# Scan shift through every chain of the layout's netlist
# The chains are traced in SCAN_DB. SCAN_NETLIST can name another netlist,
# such as a copy with one scan input cut, which must fail.
SCAN_DB ?= $(CHECK_DB)
SCAN_NETLIST ?= $(CHECKS)/scan/netlist.v
scan-shift: $(CELL_MODELS) FORCE
	$(RUN_CHECK) SCAN_CHAINS $(CHECKS)/scan/chains.log env DB=$(SCAN_DB) CHAINS=$(CHECKS)/scan/chains.txt $(PNR) scripts/scan_chains.tcl
	$(RUN_CHECK) NETLIST $(CHECKS)/scan/netlist.log env DB=$(SCAN_DB) NETLIST=$(CHECKS)/scan/netlist.v $(PNR) scripts/write_netlist.tcl
	$(call file_list,$(CHECKS)/scan/files.f,$(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv)
	$(RUN_CHECK) SCAN_SHIFT $(CHECKS)/scan/shift.log $(SIM_NETLIST) -f $(CHECKS)/scan/files.f --top scan_shift_tb --seed 1 +chains=$(CHECKS)/scan/chains.txt

# SLVT share
SLVT_DB ?= $(CHECK_DB)
slvt-share:
	$(RUN_CHECK) SLVT_SHARE $(CHECKS)/slvt_share.log env DB=$(SLVT_DB) $(PNR) scripts/slvt_share.tcl

# Utilization of the layout, and at the start
UTILIZATION_DB ?= $(CHECK_DB)
UTILIZATION_START_DB ?= $(OUT)/floorplan.odb
utilization:
	$(RUN_CHECK) UTILIZATION $(CHECKS)/utilization.log env DB=$(UTILIZATION_DB) START_DB=$(UTILIZATION_START_DB) \
		$(PNR) scripts/utilization.tcl

# Clock trees, one measurement for each mode and corner
# A measurement that cannot run writes its reason, which the judging
# scripts report. CLOCK_SDC can name a folder that holds other copies of
# the modes' constraints, such as one with too low a slew limit, which must
# fail.
CLOCK_DB ?= $(CHECK_DB)
CLOCK_SDC ?= $(CONSTRAINTS)
CLOCK_CORNERS := SS TT FF
clock_results = $(foreach mode,$(1),$(foreach corner,$(CLOCK_CORNERS),$(CHECKS)/clocks/$(mode)_$(corner).txt))

$(CHECKS)/clocks/database: FORCE
	$(call database_record,$(CLOCK_DB))

# The parasitics come from the DEF written beside the database. A failed
# extraction leaves no file, which the measurements report.
CLOCK_DEF ?= $(basename $(CLOCK_DB)).def
$(CHECKS)/clocks/parasitics.spef: $(CHECKS)/clocks/database scripts/clock_parasitics.tcl
	-env DEF=$(CLOCK_DEF) SPEF=$@ $(EXTRACT) scripts/clock_parasitics.tcl > $(CHECKS)/clocks/parasitics.log 2>&1
	@grep "^clock_parasitics:\|^Error" $(CHECKS)/clocks/parasitics.log || true

$(CHECKS)/clocks/%.txt: $(CHECKS)/clocks/database $(CHECKS)/clocks/parasitics.spef scripts/clock_tree.tcl scripts/check_common.tcl \
		$(CLOCK_SDC)/func.sdc $(CLOCK_SDC)/shift.sdc
	-env DB=$(CLOCK_DB) SPEF=$(CHECKS)/clocks/parasitics.spef MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SDC=$(CLOCK_SDC)/$(word 1,$(subst _, ,$*)).sdc \
		RESULT=$@ $(PNR) scripts/clock_tree.tcl > $(CHECKS)/clocks/$*.log 2>&1
	@grep "^clock_tree:" $(CHECKS)/clocks/$*.log || true

clock-slew: $(call clock_results,func shift)
	$(RUN_CHECK) CLOCK_SLEW $(CHECKS)/clock_slew.log tclsh scripts/clock_slew.tcl $^

skew-latency: $(call clock_results,func)
	$(RUN_CHECK) SKEW_LATENCY $(CHECKS)/skew_latency.log tclsh scripts/skew_latency.tcl $^

# Static IR drop at 1.25 times peak power
# Peak power comes from the workload's power window, run on the netlist of
# IR_DB at the bench's clock (POWER_BENCH_ARGS can give +period_ns), and the
# drop is taken at the bumps of BUMPS.
IR_DB ?= $(CHECK_DB)
POWER_BENCH_ARGS ?=
BUMPS ?= $(SETTINGS)/bumps.csv
POWER := $(CHECKS)/power

$(POWER)/database: FORCE
	$(call database_record,$(IR_DB))

$(POWER)/netlist.v: $(POWER)/database scripts/write_netlist.tcl
	$(RUN_CHECK) NETLIST $(POWER)/netlist.log env DB=$(IR_DB) NETLIST=$@ $(PNR) scripts/write_netlist.tcl \
		|| (echo "IR_125 FAIL no netlist of '$(IR_DB)'"; exit 1)

# Run the workload on the netlist for its power window, then again to dump it
$(POWER)/window.txt: $(POWER)/netlist.v $(CELL_MODELS) $(MACRO_MODELS) tb/crozon_tb.sv
	$(call file_list,$(POWER)/files.f,$(CELL_MODELS) $(MACRO_MODELS) $(POWER)/netlist.v tb/crozon_tb.sv)
	$(RUN_CHECK) BENCH $(POWER)/workload.log $(SIM_NETLIST) -f $(POWER)/files.f --top crozon_tb --seed 1 +test=workload $(POWER_BENCH_ARGS) \
		|| (echo "IR_125 FAIL the workload does not pass on $(POWER)/netlist.v"; exit 1)
	awk '$$1 == "FIGURE" && $$2 ~ /^peak_(from|to)_ns$$/ { print $$2, $$3 }' $(POWER)/workload.log > $@
	@test $$(wc -l < $@) -eq 2 || (rm -f $@; echo "IR_125 FAIL the workload gave no power window"; exit 1)

$(POWER)/workload.vcd: $(POWER)/window.txt scripts/power_window.sv
	$(RUN_CHECK) POWER_WINDOW $(POWER)/dump.log $(SIM_NETLIST) -f $(POWER)/files.f scripts/power_window.sv \
		--top crozon_tb --seed 1 +test=workload $(POWER_BENCH_ARGS) \
		+power_from_ns=$$(awk '$$1 == "peak_from_ns" { print $$2 }' $<) +power_to_ns=$$(awk '$$1 == "peak_to_ns" { print $$2 }' $<) \
		+power_vcd=$@ || (rm -f $@; echo "IR_125 FAIL no activity dump of the power window"; exit 1)

ir-125: $(POWER)/workload.vcd
	$(RUN_CHECK) IR_125 $(CHECKS)/ir_125.log env DB=$(IR_DB) VCD=$< OUT=$(CHECKS)/ir BUMPS=$(BUMPS) $(PNR) scripts/ir_125.tcl

# Drop maps and tables of the IR analysis page, from a fresh ir-125 run
# IR_RUN names the run record that the figures belong to, such as r09_ir.
.PHONY: ir-page
IR_PAGE ?= doc
ir-page:
	@test -n "$(IR_RUN)" || (echo "ir-page: give IR_RUN, the run record of the analysis"; exit 1)
	$(MAKE) --no-print-directory ir-125
	python3 scripts/ir_page.py $(CHECKS)/ir $(POWER)/window.txt $(BUMPS) signoff/$(BLOCK).limits.toml $(IR_RUN) $(IR_PAGE)

