# Memory BIST on the final netlist
# Included by the Makefile after scripts/checks.mk, with BLOCK, OUT, CHECKS,
# SIM_NETLIST, CELL_MODELS, MACRO_MODELS and RUN_CHECK set.

.PHONY: bist-netlist

BIST_NETLIST ?= $(OUT)/final.v
BIST := $(CHECKS)/bist
BIST_TIMEOUT ?= 600

# Macros under test
# Each entry is the run name, the macro instance (as the SRAM models' %m
# shows it), its BIST_FAIL bit as a hex value, then the row, victim bit and
# aggressor bit of its planted faults.
BIST_MACROS ?= \
	buffer0:u_buffer.g_macro[0].u_sram.u_macro:001:0:0:1 \
	buffer1:u_buffer.g_macro[1].u_sram.u_macro:002:1:255:254 \
	buffer2:u_buffer.g_macro[2].u_sram.u_macro:004:37:100:102 \
	buffer3:u_buffer.g_macro[3].u_sram.u_macro:008:128:239:240 \
	buffer4:u_buffer.g_macro[4].u_sram.u_macro:010:255:17:200 \
	buffer5:u_buffer.g_macro[5].u_sram.u_macro:020:254:128:127 \
	buffer6:u_buffer.g_macro[6].u_sram.u_macro:040:90:64:65 \
	buffer7:u_buffer.g_macro[7].u_sram.u_macro:080:200:5:3 \
	buffer8:u_buffer.g_macro[8].u_sram.u_macro:100:127:250:10 \
	buffer9:u_buffer.g_macro[9].u_sram.u_macro:200:63:31:32 \
	sums:u_detector.slot_sums.u_macro:400:0:63:0 \
	track:u_estimator.track.u_macro:800:127:31:33
BIST_FAULTS ?= stuck0 stuck1 coupling

# Run the clean netlist, then every fault in every macro, even after a failure
# Globbing is off because the instance names hold brackets. Every run must
# end with its own BIST_NETLIST PASS line and status 0.
bist-netlist: $(CELL_MODELS)
	@test -s $(BIST_NETLIST) || (echo "BIST_NETLIST FAIL no netlist $(BIST_NETLIST)"; exit 1)
	$(call file_list,$(BIST)/files.f,$(CELL_MODELS) $(MACRO_MODELS) $(BIST_NETLIST) tb/bist_netlist_tb.sv)
	@set -f; failed=""; runs=0; \
	simulate() { \
		name=$$1; shift; \
		runs=$$((runs + 1)); \
		start=$$(date +%s); \
		echo "bist-netlist: run $$name $$*"; \
		$(RUN_CHECK) BIST_NETLIST $(BIST)/$$name.log timeout $(BIST_TIMEOUT) \
			$(SIM_NETLIST) -f $(BIST)/files.f --top bist_netlist_tb --seed 1 "$$@" || failed="$$failed $$name"; \
		echo "bist-netlist: $$name took $$(($$(date +%s) - start)) s"; \
	}; \
	simulate clean +bist_expect=000; \
	for macro in $(BIST_MACROS); do \
		set -- $$(echo "$$macro" | tr ':' ' '); \
		test $$# -eq 6 || { echo "bist-netlist: malformed macro entry $$macro"; failed="$$failed $$macro"; continue; }; \
		for kind in $(BIST_FAULTS); do \
			simulate $${kind}_$$1 +bist_expect=$$3 +sram_fault=$$kind +sram_fault_macro=$$2 \
				+sram_fault_word=$$4 +sram_fault_bit=$$5 +sram_fault_aggressor=$$6; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "BIST_NETLIST FAIL$$failed"; exit 1; fi; \
	echo "BIST_NETLIST PASS $$runs runs on $(BIST_NETLIST)"
