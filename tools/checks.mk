# Simulator options of the scan and reset simulations, and the bench's idle run

# Netlists and memory models carry no timescale, and every run is zero-delay,
# so the cell models' timing checks stay off.
CHECK_SIMULATE_OPTIONS := -nospecify --timescale 1ns/1ps
check_simulate_top = --top $(1)

# The bench's idle run, with the responder that sets the slices' time base.
# Its registers start at 0 as in the sign-off's bench runs, because from X
# the AXI handshakes stay unknown after the resets and the bench stops. The
# simulator exits 0 on a BENCH FAIL, so the verdict is read from the log.
BENCH_IDLE_OPTIONS := $(CHECK_SIMULATE_OPTIONS) --x-initial 0
BENCH_IDLE_FILES := tb/gtpu_tb_pkg.sv tb/gtpu_axi_master.sv tb/gtpu_tb.sv tb/gtpu_tb_time_base.sv

bench-idle:
	@mkdir -p $(CHECK_BUILD)/bench-idle
	@log=$(CHECK_BUILD)/bench-idle/idle.log; verdict=PASS; start=$$SECONDS; \
	$(SIMULATE) $(BENCH_IDLE_OPTIONS) $(RVT_MODELS) $(CHECK_MACROS) $(CHECK_RTL) $(BENCH_IDLE_FILES) \
	  $(call check_simulate_top,gtpu_tb) +test=idle > $$log 2>&1 || verdict=FAIL; \
	echo "bench-idle: simulation took $$((SECONDS - start)) s" >> $$log; \
	grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log || verdict=FAIL; \
	grep -E '^(BENCH|bench:)' $$log; \
	echo "bench-idle: $$verdict" | tee -a $$log; \
	[ $$verdict = PASS ]

.PHONY: bench-idle
