// Result merge. Each slice's results wait in their own queue in arrival order,
// and a round-robin choice takes one queue head per cycle while an output credit
// is free. The chosen result is registered with its slice and the endpoint bank
// it reads, and the slice gets its result credit back in the next cycle.
module gtpu_encap_merge
  import gtpu_pkg::*;
  import gtpu_encap_pkg::*;
#(
  parameter int OUTPUT_CREDITS = HOUT_CREDITS
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [SLICES-1:0]               res_valid,
  input  logic [SLICES-1:0][RES_BITS-1:0] res_data,
  output logic [SLICES-1:0]               res_credit,

  input  logic                            hout_credit,

  input  logic                            enable,
  input  logic                            hold,

  output logic                            merge_valid,
  output logic [1:0]                      merge_slice,
  output logic [RES_BITS-1:0]             merge_result,
  output logic [ENDPOINT_BANKS-1:0]       merge_bank
);

  localparam int CREDIT_BITS = $clog2(OUTPUT_CREDITS + 1);

  logic [SLICES-1:0]                       head_valid;
  logic [SLICES-1:0][RES_BITS-1:0]         head_data;
  logic [SLICES-1:0][ENDPOINT_BANKS-1:0]   head_bank;
  logic [SLICES-1:0]                       grant;
  logic [1:0]                              grant_slice;
  logic [1:0]                              last_slice;
  logic [1:0]                              candidate;
  logic                                    credit_return;
  logic [CREDIT_BITS-1:0]                  credits;
  logic                                    credit_free;
  logic                                    choose;
  logic [RES_BITS-1:0]                     chosen_data;
  logic [ENDPOINT_BANKS-1:0]               chosen_bank;

  // result queues
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    gtpu_encap_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .res_valid  (res_valid[s]),
      .res_data   (res_data[s]),
      .pop        (grant[s]),
      .head_valid (head_valid[s]),
      .head_data  (head_data[s])
    );
  end

  // Endpoint bank of each head, decoded ahead of the choice. Only forwarded
  // results and end markers read an endpoint.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [2:0] status;
      logic [1:0] bank;
      status = head_data[s][RES_STATUS_LO +: 3];
      bank = head_data[s][RES_ENDPOINT_LO + ENDPOINT_ROW_BITS +: 2];
      head_bank[s] = '0;
      if (status == STATUS_FORWARD || status == STATUS_END_MARKER) begin
        head_bank[s][bank] = 1'b1;
      end
    end
  end

  // output credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= hout_credit;
    end
  end

  assign credit_free = (credits != '0) | credit_return;
  assign choose = enable & ~hold & credit_free & (head_valid != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(OUTPUT_CREDITS);
    end else if (choose && !credit_return) begin
      credits <= credits - 1'b1;
    end else if (credit_return && !choose) begin
      credits <= credits + 1'b1;
    end
  end

  // round-robin choice, starting after the last slice served
  always_comb begin
    grant = '0;
    grant_slice = last_slice;
    for (int step = SLICES; step >= 1; step--) begin
      candidate = last_slice + 2'(step);
      if (choose && head_valid[candidate]) begin
        grant = '0;
        grant[candidate] = 1'b1;
        grant_slice = candidate;
      end
    end
  end

  always_comb begin
    chosen_data = '0;
    chosen_bank = '0;
    for (int s = 0; s < SLICES; s++) begin
      chosen_data = chosen_data | (head_data[s] & {RES_BITS{grant[s]}});
      chosen_bank = chosen_bank | (head_bank[s] & {ENDPOINT_BANKS{grant[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slice <= '0;
      merge_valid <= 1'b0;
      merge_bank <= '0;
      res_credit <= '0;
    end else begin
      last_slice <= grant_slice;
      merge_valid <= choose;
      merge_bank <= chosen_bank;
      res_credit <= grant;
    end
  end

  // merge register
  always_ff @(posedge clk) begin
    merge_slice <= grant_slice;
    merge_result <= chosen_data;
  end

endmodule
