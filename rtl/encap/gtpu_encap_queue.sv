// Result queue of one slice, behind its input register
module gtpu_encap_queue
  import gtpu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                res_valid,
  input  logic [RES_BITS-1:0] res_data,

  input  logic                pop,
  output logic                head_valid,
  output logic [RES_BITS-1:0] head_data
);

  localparam int DEPTH = RES_CREDITS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  arrival_valid;
  logic [RES_BITS-1:0]   arrival_data;

  logic [RES_BITS-1:0]   entry [DEPTH];
  logic [COUNT_BITS-1:0] stored;
  logic                  queued;
  logic                  push;
  logic                  drain;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= res_data;
  end

  // An arrival that finds the queue empty is offered at once and is stored
  // only if the merge does not take it in that cycle.
  assign head_valid = queued | arrival_valid;
  assign head_data = queued ? entry[0] : arrival_data;

  assign drain = pop & queued;
  assign push = arrival_valid & ~(pop & ~queued);

  // The oldest result sits in entry 0 and the rest move down as it leaves, so
  // the head needs no read multiplexer. pop comes late from the merge choice
  // and only selects between two values that are ready before it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (arrival_valid && stored == COUNT_BITS'(i + 1)) begin
          entry[i] <= arrival_data;
        end else if (queued && i < DEPTH - 1) begin
          entry[i] <= entry[(i + 1) % DEPTH];
        end
      end else if (arrival_valid && stored == COUNT_BITS'(i)) begin
        entry[i] <= arrival_data;
      end
    end
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      queued <= 1'b0;
    end else if (push && !drain) begin
      stored <= stored + 1'b1;
      queued <= 1'b1;
    end else if (drain && !push) begin
      stored <= stored - 1'b1;
      queued <= (stored != COUNT_BITS'(1));
    end
  end

endmodule
