// Register FIFO with a registered free-space flag
module gtpu_slice_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int SPACE = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head,
  output logic             space
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]  mem [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic [PTR_BITS:0]   count_next;

  assign empty = (count == '0);
  assign head = mem[read_ptr];

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      space <= 1'b1;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count_next;
      space <= (count_next <= (PTR_BITS+1)'(DEPTH - SPACE));
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      mem[write_ptr] <= push_data;
    end
  end

endmodule
