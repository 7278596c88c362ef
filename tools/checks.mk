# FOUR-STATE RESET SIMULATION
# The netlist starts from all X in the simulator, with the cell models written for the project checks
.PHONY: check-reset check-reset-bad

check-reset: $(CHECK_RUN)/netlist.v $(CHECK_RUN)/probes/flops.svh $(CELL_MODELS) $(MACRO_MODELS) tests/netlist/reset_tb.sv
	@mkdir -p $(CHECK_RUN)/reset
	poppy sim --top reset_tb -nospecify --threads $(CHECK_THREADS) +incdir+$(CHECK_RUN)/probes \
	  $(CELL_MODELS) $(MACRO_MODELS) $< tests/netlist/reset_tb.sv > $(CHECK_RUN)/reset/run.log 2>&1; \
	  grep -h "^unknown flop\|^flops unknown\|released" $(CHECK_RUN)/reset/run.log | head -60; \
	  $(call check_passed,$(CHECK_RUN)/reset/run.log)

check-reset-bad:
	$(MAKE) --no-print-directory check-reset CHECK_RUN=$(CHECKS_DIR)/bad-reset CHECK_BREAK="--loop status_busy"
