# the reorder manager bench that places the tick against the r3 cycle of a record that starts t-reordering, on
# release 1.1's rtl and on the grade's; the grade must expire at offset k as release 1.1 does at k + 1
FAST_TIMER_EDGE := $(FAST_BUILD)/timer_edge
FAST_TIMER_EDGE_BENCH := fast/tb/timer_edge_tb.sv
# tick sampled on the edge before the r3 cycle, the case of review row V1
FAST_TIMER_EDGE_V1 := -1

.PHONY: fast-timer-edge

fast-timer-edge: $(FAST_SRC)/.patched $(ECO_SRC)/.patched $(FAST_TIMER_EDGE_BENCH) scripts/compare_timer_edge.py
	rm -rf $(FAST_TIMER_EDGE)
	mkdir -p $(FAST_TIMER_EDGE)
	for build in release:$(ECO_SRC)/rtl grade:$(FAST_RTL); do \
	  name=$${build%%:*}; rtl=$${build#*:}; log=$(FAST_TIMER_EDGE)/$$name.log; \
	  verilator $(UNIT_FLAGS) --top-module timer_edge_tb --Mdir $(FAST_TIMER_EDGE)/$$name $$rtl/rlc_pkg.sv \
	    rtl/macros/fakeram7_2048x39.sv $$rtl/sram_2048x39_wrap.sv $$rtl/reorder_job_fifo.sv $$rtl/reorder_segment.sv \
	    $$rtl/reorder_manager.sv $(FAST_TIMER_EDGE_BENCH) > $(FAST_TIMER_EDGE)/$${name}_build.log 2>&1 \
	    || { tail -20 $(FAST_TIMER_EDGE)/$${name}_build.log; exit 1; }; \
	  $(FAST_TIMER_EDGE)/$$name/Vtimer_edge_tb > $$log 2>&1; status=$$?; \
	  echo "$$name: $$(grep -cE '^case ' $$log) cases, $$(grep -E 'errors$$' $$log)"; grep -E '^FAIL' $$log | head -5; \
	  test $$status -eq 0 && grep -qx PASS $$log && grep -qx '0 errors' $$log || exit 1; \
	done
	python3 scripts/compare_timer_edge.py --release $(FAST_TIMER_EDGE)/release.log --grade $(FAST_TIMER_EDGE)/grade.log \
	  --v1-offset $(FAST_TIMER_EDGE_V1) > $(FAST_TIMER_EDGE)/compare.txt; status=$$?; cat $(FAST_TIMER_EDGE)/compare.txt; \
	  exit $$status
