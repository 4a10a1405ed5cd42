// Result merge of the session pipes and misses under result credits
module gtpu_slice_output
  import gtpu_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  input  logic                miss_valid,
  input  logic [TAG_BITS-1:0] miss_tag,
  output logic                miss_space,

  input  logic                pipe_valid  [2],
  input  logic [RES_BITS-1:0] pipe_result [2],
  output logic                pipe_space  [2],

  output logic                res_valid,
  output logic [RES_BITS-1:0] res_data,
  input  logic                res_credit
);

  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_SPACE = 4;

  logic                credit_return;
  logic [3:0]          credits;
  logic                send;

  logic                push        [3];
  logic [RES_BITS-1:0] push_data   [3];
  logic                queue_empty [3];
  logic [RES_BITS-1:0] queue_head  [3];
  logic                queue_space [3];
  logic [TAG_BITS-1:0] miss_head;

  logic [2:0]          source_valid;
  logic [RES_BITS-1:0] source_data [3];
  logic [2:0]          pick;
  logic [1:0]          last;

  assign push[0] = miss_valid;
  assign push_data[0] = {16'd0, 10'd0, 32'd0, 10'd0, 6'd0, 2'd0, STATUS_MISS, miss_tag};
  assign push[1] = pipe_valid[0];
  assign push_data[1] = pipe_result[0];
  assign push[2] = pipe_valid[1];
  assign push_data[2] = pipe_result[1];

  // misses keep only their tag
  gtpu_slice_fifo #(
    .WIDTH (TAG_BITS),
    .DEPTH (QUEUE_DEPTH),
    .SPACE (QUEUE_SPACE)
  ) u_miss_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (push[0] && !(queue_empty[0] && pick[0])),
    .push_data (miss_tag),
    .pop       (pick[0] && !queue_empty[0]),
    .empty     (queue_empty[0]),
    .head      (miss_head),
    .space     (queue_space[0])
  );

  assign queue_head[0] = {16'd0, 10'd0, 32'd0, 10'd0, 6'd0, 2'd0, STATUS_MISS, miss_head};

  // one queue per pipe, bypassed while empty
  for (genvar source = 1; source < 3; source++) begin : g_source
    gtpu_slice_fifo #(
      .WIDTH (RES_BITS),
      .DEPTH (QUEUE_DEPTH),
      .SPACE (QUEUE_SPACE)
    ) u_queue (
      .clk       (clk),
      .rst_n     (reset_n),
      .push      (push[source] && !(queue_empty[source] && pick[source])),
      .push_data (push_data[source]),
      .pop       (pick[source] && !queue_empty[source]),
      .empty     (queue_empty[source]),
      .head      (queue_head[source]),
      .space     (queue_space[source])
    );
  end

  for (genvar source = 0; source < 3; source++) begin : g_select
    assign source_valid[source] = !queue_empty[source] || push[source];
    assign source_data[source] = queue_empty[source] ? push_data[source] : queue_head[source];
  end

  assign miss_space = queue_space[0];
  assign pipe_space[0] = queue_space[1];
  assign pipe_space[1] = queue_space[2];

  // round robin after the last source served
  always_comb begin
    pick = 3'd0;
    if (credits != 4'd0) begin
      case (last)
        2'd0: begin
          if (source_valid[1]) pick = 3'b010;
          else if (source_valid[2]) pick = 3'b100;
          else if (source_valid[0]) pick = 3'b001;
        end
        2'd1: begin
          if (source_valid[2]) pick = 3'b100;
          else if (source_valid[0]) pick = 3'b001;
          else if (source_valid[1]) pick = 3'b010;
        end
        default: begin
          if (source_valid[0]) pick = 3'b001;
          else if (source_valid[1]) pick = 3'b010;
          else if (source_valid[2]) pick = 3'b100;
        end
      endcase
    end
  end

  assign send = (pick != 3'd0);

  // credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= 1'b0;
      credits <= 4'(RES_CREDITS);
      last <= 2'd0;
      res_valid <= 1'b0;
    end else begin
      credit_return <= res_credit;
      credits <= credits + {3'd0, credit_return} - {3'd0, send};
      if (pick[0]) begin
        last <= 2'd0;
      end else if (pick[1]) begin
        last <= 2'd1;
      end else if (pick[2]) begin
        last <= 2'd2;
      end
      res_valid <= send;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (send) begin
      res_data <= pick[0] ? source_data[0] : (pick[1] ? source_data[1] : source_data[2]);
    end
  end

endmodule
