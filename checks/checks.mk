# descriptor reads of delivery against the writes since each allocation, on the top-level testbench
DESCRIPTOR_CHECK := checks/descriptor_written.sv
DESCRIPTOR_DIR ?= $(BUILD)/checks/descriptor
DESCRIPTOR_DESIGN ?= design.json
DESCRIPTOR_EXTRA ?=
DESCRIPTOR_RUNS := workload review capacity
DESCRIPTOR_MIN_READS := 1000

# a run's plusargs as design.json lists them, by test name
DESCRIPTOR_PLUSARGS := python3 -c 'import json, sys; \
  print(next(r for r in json.load(open("$(DESCRIPTOR_DESIGN)"))["bench"]["plusargs"] if r.split()[0] == "+test=" + sys.argv[1]))'

# every write to this index is lost on its way to the pool, while its client sees it taken
DESCRIPTOR_LOST_INDEX := 0
DESCRIPTOR_BAD_RTL := $(DESCRIPTOR_DIR)/bad/rtl
DESCRIPTOR_BAD_FILES := $(patsubst rtl/%,$(DESCRIPTOR_BAD_RTL)/%,$(RTL_FILES))

.PHONY: bench-descriptor-check bench-descriptor-check-test

bench-descriptor-check: $(DESCRIPTOR_CHECK)
	rm -rf $(DESCRIPTOR_DIR)/good
	mkdir -p $(DESCRIPTOR_DIR)/good
	for test in $(DESCRIPTOR_RUNS); do \
	  log=$(DESCRIPTOR_DIR)/good/$$test.log; run=$$($(DESCRIPTOR_PLUSARGS) $$test) || exit 1; \
	  $(MAKE) --no-print-directory sim RUN="$$run $(DESCRIPTOR_EXTRA)" RTL_FILES="$(RTL_FILES)" BENCH_FILES="$(BENCH_FILES) $(DESCRIPTOR_CHECK)" > $$log 2>&1; status=$$?; \
	  reads=$$(sed -n 's/^descriptor check: \([0-9]*\) reads checked.*/\1/p' $$log); \
	  echo "$$test: $$(grep -E '^BENCH (PASS|FAIL)' $$log), $$(grep -E '^descriptor check' $$log)"; \
	  grep -E '^FAIL descriptor' $$log | head -5; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $$log && ! grep -q '^FAIL descriptor' $$log || exit 1; \
	  test "$${reads:-0}" -ge $(DESCRIPTOR_MIN_READS) || { echo "$$test: $${reads:-no} reads checked"; exit 1; }; \
	done

bench-descriptor-check-test: $(DESCRIPTOR_CHECK)
	rm -rf $(DESCRIPTOR_DIR)/bad
	mkdir -p $(DESCRIPTOR_BAD_RTL)
	cp $(RTL_FILES) $(DESCRIPTOR_BAD_RTL)/
	sed -e '/^  logic \[CLIENTS\*128-1:0\] *descriptor_write_data;$$/a\  logic [CLIENTS-1:0] pool_write_ready;\n  logic [CLIENTS-1:0] write_lost;\n  for (genvar client = 0; client < CLIENTS; client++) begin : g_lost\n    assign write_lost[client] = descriptor_write_index[client*11 +: 11] == 11'"'"'d$(DESCRIPTOR_LOST_INDEX);\n  end\n  assign descriptor_write_ready = pool_write_ready | (descriptor_write_valid & write_lost);' \
	  -e 's/^\(    \.write_valid  *\)(descriptor_write_valid),$$/\1(descriptor_write_valid \& ~write_lost),/' \
	  -e 's/^\(    \.write_ready  *\)(descriptor_write_ready),$$/\1(pool_write_ready),/' \
	  rtl/rlc_ul.sv > $(DESCRIPTOR_BAD_RTL)/rlc_ul.sv
	test $$(diff rtl/rlc_ul.sv $(DESCRIPTOR_BAD_RTL)/rlc_ul.sv | grep -c '^>') -eq 8 \
	  || { echo "lost write not planted"; diff rtl/rlc_ul.sv $(DESCRIPTOR_BAD_RTL)/rlc_ul.sv; exit 1; }
	for test in $(DESCRIPTOR_RUNS); do \
	  log=$(DESCRIPTOR_DIR)/bad/$$test.log; run=$$($(DESCRIPTOR_PLUSARGS) $$test) || exit 1; \
	  $(MAKE) --no-print-directory sim RUN="$$run" RTL_FILES="$(DESCRIPTOR_BAD_FILES)" \
	    BENCH_FILES="$(BENCH_FILES) $(DESCRIPTOR_CHECK)" > $$log 2>&1; status=$$?; \
	  echo "$$test: $$(grep -E '^BENCH (PASS|FAIL)' $$log), $$(grep -E '^descriptor check' $$log)"; \
	  grep -E '^FAIL descriptor' $$log | head -2; \
	  test $$status -ne 0 && grep -q '^FAIL descriptor [0-9]* read by delivery before it was written' $$log \
	    || { echo "$$test: lost write of descriptor $(DESCRIPTOR_LOST_INDEX) not caught"; exit 1; }; \
	done
