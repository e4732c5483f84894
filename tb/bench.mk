# Testbench build and runs

BENCH_BUILD := build/tb
BENCH_TOP := almond_sfw_tb
BENCH_JOBS ?= 4
BENCH_RTL ?= rtl/sfw_pkg.sv $(sort $(wildcard rtl/models/*.sv)) $(sort $(filter-out rtl/sfw_pkg.sv,$(wildcard rtl/*.sv)))
BENCH_SOURCES ?= tb/sfw_tb_pkg.sv tb/almond_sfw_tb.sv
BENCH_DATA := $(wildcard tests/cases/*.hex)
BENCH_RUNS ?= test=workload test=same_word test=evict_pressure test=flush test=descriptor test=decode_limits \
              test=overflow test=reset test=isolated_miss test=random,seed=1 test=random,seed=2 test=random,seed=3
BENCH_PERIOD_NS ?= 1
# Way count that the isolated-miss case aims its hits at; the design's default is 5
BENCH_WAYS_ARG ?= 5
BENCH_OBJ := $(BENCH_BUILD)/obj
BENCH_BINARY := $(BENCH_OBJ)/V$(BENCH_TOP)
MODEL := model/sfw_model.py

.PHONY: bench bench-build bench-files model-check model-cases

# List the sources once, for any simulator that reads a file list
# The list is rewritten only when it changes, so that another set of sources
# rebuilds the bench and the same set does not.
$(BENCH_BUILD)/bench.f: $(BENCH_RTL) $(BENCH_SOURCES) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(BENCH_RTL) $(BENCH_SOURCES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

bench-files: $(BENCH_BUILD)/bench.f

$(BENCH_BINARY): $(BENCH_BUILD)/bench.f $(BENCH_RTL) $(BENCH_SOURCES)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_OBJ) -f $(BENCH_BUILD)/bench.f > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -30 $(BENCH_BUILD)/build.log; exit 1; }

bench-build: $(BENCH_BINARY)

# Run every entry, one at a time, and require BENCH PASS as the last line of each
bench: $(BENCH_BINARY) $(BENCH_DATA)
	@mkdir -p $(BENCH_BUILD)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/logs/$$run.log; \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD_NS) +ways=$(BENCH_WAYS_ARG) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  verdict=$$(grep -v '^- ' $$log | grep -v '^FIGURE ' | grep -v '^ *$$' | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    printf 'bench %-22s PASS %6.2f s\n' $$run $$seconds; \
	  else \
	    printf 'bench %-22s FAIL %6.2f s: %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL\|%Error' $$log || echo "$$verdict")"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE ' $$log || true; \
	done; \
	exit $$failed

model-check:
	python3 $(MODEL) check

model-cases:
	python3 $(MODEL) cases

# Testbench at other way counts
# The bench may not override the design's parameters, so each count runs on a
# copy of the RTL whose bank default is changed.
BENCH_WAYS ?= 3 4 6

.PHONY: bench-ways
bench-ways:
	@failed=0; \
	for ways in $(BENCH_WAYS); do \
	  dir=build/ways-$$ways; \
	  rm -rf $$dir/rtl && mkdir -p $$dir && cp -r rtl $$dir/; \
	  sed -i "s/parameter int WAYS = [0-9]*/parameter int WAYS = $$ways/" $$dir/rtl/sfw_bank.sv; \
	  grep -q "parameter int WAYS = $$ways\$$" $$dir/rtl/sfw_bank.sv \
	    || { echo "bench-ways: FAIL, the copy's WAYS is not $$ways"; exit 1; }; \
	  echo "bench-ways: WAYS = $$ways"; \
	  $(MAKE) --no-print-directory bench BENCH_BUILD=$$dir/tb BENCH_WAYS_ARG=$$ways BENCH_RTL="$(subst rtl/,$$dir/rtl/,$(BENCH_RTL))" \
	    || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench-ways: FAIL"; else echo "bench-ways: PASS"; fi; \
	exit $$failed
