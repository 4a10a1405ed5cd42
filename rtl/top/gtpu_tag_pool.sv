// Pool of 64 tags kept as a list of free tags
//
// Freed tags are appended to the list and an allocation takes its head. The
// header port's valid comes late from the west edge, so the allocation is given
// for both of its values and the valid only picks one, to move the head
// pointer and the two count flags. After
// reset the list is filled with every tag, one a cycle, which ends long before
// the slices finish their sweep. The in-use map behind DRAIN is marked from a
// register one cycle after the allocation. The drain snapshot copies it, and
// drain_busy stays high until every tag of the snapshot has been freed.
module gtpu_tag_pool
  import gtpu_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  input  logic                allocate_valid,
  input  logic                allocate_if_valid,
  input  logic                allocate_if_idle,
  output logic [TAG_BITS-1:0] candidate,
  output logic                candidate_valid,
  output logic                second_valid,

  input  logic                free_valid,
  input  logic [TAG_BITS-1:0] free_tag,

  input  logic                drain_request,
  output logic                drain_busy
);

  localparam int COUNT_BITS = TAG_BITS + 1;
  localparam logic [COUNT_BITS-1:0] ALL_TAGS = COUNT_BITS'(TAGS);

  logic                  reset_q;
  logic [TAG_BITS-1:0]   list_data [TAGS];
  logic [TAG_BITS-1:0]   head_q;
  logic [TAG_BITS-1:0]   tail_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  count_one_q;
  logic                  count_two_q;
  logic [COUNT_BITS-1:0] fill_q;
  logic                  filling_q;
  logic [TAGS-1:0]       in_use_q;
  logic [TAG_BITS-1:0]   allocated_q;
  logic                  allocated_valid_q;
  logic [TAGS-1:0]       drain_pending_q;
  logic                  drain_busy_q;

  logic                  allocate;
  logic                  one_if_valid;
  logic                  one_if_idle;
  logic                  two_if_valid;
  logic                  two_if_idle;
  logic                  push;
  logic [TAG_BITS-1:0]   push_tag;
  logic [COUNT_BITS-1:0] count_sum;
  logic [TAGS-1:0]       free_mask;
  logic [TAGS-1:0]       in_use_now;
  logic [TAGS-1:0]       drain_pending_next;

  // local reset stage
  always_ff @(posedge clk) begin
    reset_q <= reset_n;
  end

  // list of free tags, filled with every tag after reset
  assign push = free_valid || filling_q;
  assign push_tag = filling_q ? fill_q[TAG_BITS-1:0] : free_tag;

  for (genvar i = 0; i < TAGS; i++) begin : g_list
    logic [TAG_BITS-1:0] entry_q;

    always_ff @(posedge clk) begin
      if (push && tail_q == TAG_BITS'(i)) begin
        entry_q <= push_tag;
      end
    end

    assign list_data[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      fill_q <= '0;
      filling_q <= 1'b1;
    end else if (filling_q) begin
      fill_q <= fill_q + 1'b1;
      filling_q <= fill_q != ALL_TAGS - 1'b1;
    end
  end

  // Pointers and count. The count takes an allocation a cycle late, from the
  // register that also marks the in-use map, so allocate itself only moves
  // the head and selects the two count flags.
  assign allocate = allocate_valid ? allocate_if_valid : allocate_if_idle;
  assign count_sum = count_q + COUNT_BITS'(push) - COUNT_BITS'(allocated_valid_q);
  assign one_if_valid = allocate_if_valid ? count_sum >= COUNT_BITS'(2) : count_sum >= COUNT_BITS'(1);
  assign one_if_idle = allocate_if_idle ? count_sum >= COUNT_BITS'(2) : count_sum >= COUNT_BITS'(1);
  assign two_if_valid = allocate_if_valid ? count_sum >= COUNT_BITS'(3) : count_sum >= COUNT_BITS'(2);
  assign two_if_idle = allocate_if_idle ? count_sum >= COUNT_BITS'(3) : count_sum >= COUNT_BITS'(2);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      count_one_q <= 1'b0;
      count_two_q <= 1'b0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 1'b1;
      end
      if (allocate) begin
        head_q <= head_q + 1'b1;
      end
      count_q <= count_sum;
      count_one_q <= allocate_valid ? one_if_valid : one_if_idle;
      count_two_q <= allocate_valid ? two_if_valid : two_if_idle;
    end
  end

  assign candidate = list_data[head_q];
  assign candidate_valid = count_one_q;
  assign second_valid = count_two_q;

  // in-use map, marked a cycle after the allocation
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      allocated_valid_q <= 1'b0;
    end else begin
      allocated_valid_q <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    allocated_q <= candidate;
  end

  assign free_mask = free_valid ? (TAGS'(1) << free_tag) : '0;
  assign in_use_now = in_use_q | (allocated_valid_q ? (TAGS'(1) << allocated_q) : '0);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      in_use_q <= '0;
    end else begin
      in_use_q <= in_use_now & ~free_mask;
    end
  end

  // Drain snapshot. Its flag is a register of its own, set from the
  // snapshot's next value, so that the wire to the configuration station starts
  // at a flop.
  assign drain_pending_next = drain_request ? (in_use_now & ~free_mask) : (drain_pending_q & ~free_mask);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      drain_pending_q <= '0;
      drain_busy_q <= 1'b0;
    end else begin
      drain_pending_q <= drain_pending_next;
      drain_busy_q <= |drain_pending_next;
    end
  end

  assign drain_busy = drain_busy_q;

endmodule
