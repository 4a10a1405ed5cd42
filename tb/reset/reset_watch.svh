// Checks shared by the reset benches
//
// The including module declares clk, rst_n and the localparams LEVEL, WATCHED
// and SETTLE_CYCLES, then one WATCH line per control output and one SETTLE_ON
// line for the output that shows the level ready. It sets checking once the
// first reset has ended, or lets reset_twice() do it.

`define WATCH(index, signal) \
  assign watched[index] = 64'(signal); \
  initial watched_name[index] = `"signal`";

`define SETTLE_ON(signal) \
  function automatic string ready_name(); \
    return `"signal`"; \
  endfunction \
  function automatic bit ready_high(); \
    return signal === 1'b1; \
  endfunction

  logic [63:0] watched [WATCHED];
  string       watched_name [WATCHED];
  int          unknown_cycles [WATCHED];
  int          first_unknown [WATCHED];
  bit          checking = 1'b0;
  int          cycle = 0;
  int          checked_cycles = 0;
  int          ready_late = 0;
  string       view = "rtl";

  initial void'($value$plusargs("view=%s", view));

  // sample on every falling clk edge
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked_cycles++;
      for (int index = 0; index < WATCHED; index++) begin
        if ($isunknown(watched[index])) begin
          if (unknown_cycles[index] == 0) first_unknown[index] = cycle;
          unknown_cycles[index]++;
        end
      end
    end
  end

  // wait out one release
  task automatic settle(string phase);
    int ready_cycle = -1;
    int release_cycle = cycle;
    for (int count = 1; count <= SETTLE_CYCLES; count++) begin
      @(negedge clk);
      if (ready_cycle < 0 && ready_high()) ready_cycle = count;
    end
    if (ready_cycle < 0) begin
      ready_late++;
      $display("reset-sim %s %s: %s released in cycle %0d, %s not high within %0d cycles", LEVEL, view, phase,
               release_cycle, ready_name(), SETTLE_CYCLES);
    end else begin
      $display("reset-sim %s %s: %s released in cycle %0d, %s high %0d cycles later", LEVEL, view, phase,
               release_cycle, ready_name(), ready_cycle);
    end
  endtask

  // two core resets from an unknown state
  task automatic reset_twice(int reset_cycles);
    for (int round = 0; round < 2; round++) begin
      rst_n = 1'b0;
      repeat (reset_cycles) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      @(posedge clk);
      checking = 1'b1;
      settle(round == 0 ? "first reset" : "second reset");
      @(negedge clk);
    end
  endtask

  // one line per output, then the number that failed
  function automatic int report_watched();
    int failures = 0;
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_cycles[index] != 0) begin
        failures++;
        $display("reset-sim %s %s %s: FAIL, unknown in %0d of %0d cycles, first in cycle %0d", LEVEL, view,
                 watched_name[index], unknown_cycles[index], checked_cycles, first_unknown[index]);
      end else begin
        $display("reset-sim %s %s %s: PASS, known in all %0d cycles", LEVEL, view, watched_name[index],
                 checked_cycles);
      end
    end
    return failures;
  endfunction

  // ready line and verdict, then the end of the run
  task automatic finish_run(int failures);
    $display("reset-sim %s %s %s after each reset: %s", LEVEL, view, ready_name(), ready_late == 0 ? "PASS" : "FAIL");
    failures += ready_late;
    if (failures != 0) $error("reset-sim %s %s: %0d checks failed", LEVEL, view, failures);
    $display("reset-sim %s %s simulation: %s", LEVEL, view, failures == 0 ? "PASS" : "FAIL");
    $finish;
  endtask
