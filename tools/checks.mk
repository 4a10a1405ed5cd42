# Simulator options of the scan and reset simulations, and the bench's idle runs

# Netlists and memory models carry no timescale, and every run is zero-delay,
# so the cell models' timing checks stay off.
CHECK_SIMULATE_OPTIONS := -nospecify --timescale 1ns/1ps
check_simulate_top = --top $(1)

# The bench's runs that reach inside the design, each its own simulation: the
# idle case, the refresh cases and one slice at its pipes' peak for 200,000
# cycles, with the responder that sets the slices' time base and steers the
# pipes' refresh. Their registers start at 0 as in
# the sign-off's bench runs, because from X the AXI handshakes stay unknown
# after the resets and the bench stops. The simulator exits 0 on a BENCH
# FAIL, so the verdict is read from each log.
BENCH_IDLE_OPTIONS := $(CHECK_SIMULATE_OPTIONS) --x-initial 0
BENCH_IDLE_FILES := tb/gtpu_tb_pkg.sv tb/gtpu_axi_master.sv tb/gtpu_tb.sv tb/gtpu_tb_time_base.sv
BENCH_IDLE_TESTS := idle refresh sustain

bench-idle:
	@mkdir -p $(CHECK_BUILD)/bench-idle
	@verdict=PASS; \
	for test in $(BENCH_IDLE_TESTS); do \
	  log=$(CHECK_BUILD)/bench-idle/$$test.log; result=PASS; start=$$SECONDS; \
	  $(SIMULATE) $(BENCH_IDLE_OPTIONS) $(RVT_MODELS) $(CHECK_MACROS) $(CHECK_RTL) $(BENCH_IDLE_FILES) \
	    $(call check_simulate_top,gtpu_tb) +test=$$test > $$log 2>&1 || result=FAIL; \
	  echo "bench-idle: $$test simulation took $$((SECONDS - start)) s" >> $$log; \
	  grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log || result=FAIL; \
	  grep -E '^(BENCH|bench:)' $$log; \
	  echo "bench-idle: $$test $$result" | tee -a $$log; \
	  [ $$result = PASS ] || verdict=FAIL; \
	done; \
	echo "bench-idle: $$verdict"; \
	[ $$verdict = PASS ]

.PHONY: bench-idle
