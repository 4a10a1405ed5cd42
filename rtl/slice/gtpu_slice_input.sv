// Dispatch input register, way hashes and the credited beat queue
module gtpu_slice_input
  import gtpu_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  input  logic                key_valid,
  input  logic [KEY_BITS-1:0] key_data,
  output logic                key_credit,

  output logic                head_valid,
  output logic [KEY_BITS-1:0] head_beat,
  output logic [31:0]         head_rows,
  input  logic                head_take
);

  localparam int ENTRY_BITS = KEY_BITS + 32;

  logic                  in_valid;
  logic [KEY_BITS-1:0]   in_beat;
  logic [31:0]           in_rows;
  logic [ENTRY_BITS-1:0] queue_head;
  logic                  queue_empty;

  // partition input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_beat <= key_data;
  end

  // way rows, downlink or uplink masks by kind
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (in_beat[KEY_BITS-1 -: 2] == KIND_UPLINK) begin
          in_rows[8*way + bit_index] = ^(in_beat[31:0] & UL_ROW_MASK[way][bit_index]);
        end else begin
          in_rows[8*way + bit_index] = ^(in_beat[31:0] & DL_ROW_MASK[way][bit_index]);
        end
      end
    end
  end

  // beat queue, bypassed while empty
  gtpu_slice_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (KEY_CREDITS),
    .SPACE (1)
  ) u_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (in_valid && !(queue_empty && head_take)),
    .push_data ({in_beat, in_rows}),
    .pop       (head_take && !queue_empty),
    .empty     (queue_empty),
    .head      (queue_head),
    .space     ()
  );

  assign head_valid = !queue_empty || in_valid;
  assign head_beat = queue_empty ? in_beat : queue_head[ENTRY_BITS-1 -: KEY_BITS];
  assign head_rows = queue_empty ? in_rows : queue_head[31:0];

  // one credit per beat that leaves the queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_credit <= 1'b0;
    end else begin
      key_credit <= head_take;
    end
  end

endmodule
