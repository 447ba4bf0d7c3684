// ----------------------------------------------------------------------------
// merge.sv : joins tracer records of one image word into one read
// ----------------------------------------------------------------------------
module merge
  import kfp_pkg::*;
#(
  parameter int COUNT_SLOTS = 3
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [NSUB-1:0]   head_valid,
  input  logic [NSUB-1:0]   head_end,
  input  logic [NSUB-1:0]   head_word,
  input  logic [9:0]        head_address [NSUB],
  input  logic [5:0]        head_key [NSUB],
  input  logic [55:0]       head_weights [NSUB],
  input  logic [NSUB-1:0]   second_valid,
  input  logic [NSUB-1:0]   second_end,
  input  logic [NSUB-1:0]   second_word,
  input  logic [9:0]        second_address [NSUB],
  input  logic [55:0]       second_weights [NSUB],
  output logic [NSUB-1:0]   remove_head,
  output logic [NSUB-1:0]   remove_second,
  output logic [NSUB-1:0]   clear_head,
  output logic [NSUB-1:0]   clear_second,

  input  logic              memory_free,
  input  logic              count_returned,

  output logic              read_valid,
  output logic [1:0]        read_enable,
  output logic [9:0]        read_address,
  output logic [63:0]       read_weights,
  output logic              read_close,

  output logic              busy
);

  localparam int CREDIT_WIDTH = $clog2(COUNT_SLOTS + 1);

  logic                    segment_open_q;
  logic [CREDIT_WIDTH-1:0] credit_q;

  logic [NSUB-1:0]         pending;
  logic [NSUB-1:0]         following;
  logic [NSUB-1:0]         first;
  logic [NSUB-1:0]         join_head;
  logic [NSUB-1:0]         join_second;
  logic [NSUB-1:0]         finished;
  logic                    allowed;
  logic                    issue;
  logic                    close;
  logic                    opening;
  logic [9:0]              address;
  logic [55:0]             parts [NSUB];
  logic [63:0]             weights;

  // Words of the open segment at the heads, and behind heads that are not
  // end markers
  assign pending   = head_valid & head_word;
  assign following = head_valid & ~head_end & second_valid & second_word;

  // Word of the head furthest behind
  // The key, the sum of the record's voxel indices in the mirrored frame,
  // grows along every sub-ray. Reading the lagging tracer's word first lets
  // the others reach their shared words and join them, instead of reading a
  // leading word once for each tracer that arrives at it later.
  always_comb begin
    for (int k = 0; k < NSUB; k++) begin
      first[k] = pending[k];
      for (int j = 0; j < NSUB; j++) begin
        if (j < k && pending[j] && head_key[j] <= head_key[k]) begin
          first[k] = 1'b0;
        end
        if (j > k && pending[j] && head_key[j] < head_key[k]) begin
          first[k] = 1'b0;
        end
      end
    end
  end

  // Address equality with the chosen head, formed beside the choice
  // A tracer that has just left the chosen word often holds it in its
  // second entry, behind a word that the others have not reached yet.
  // Joining it there saves the read that it would need later.
  always_comb begin
    join_head   = '0;
    join_second = '0;
    for (int k = 0; k < NSUB; k++) begin
      for (int j = 0; j < NSUB; j++) begin
        if (first[j] && head_address[j] == head_address[k]) begin
          join_head[k] = issue & pending[k];
        end
        if (first[j] && j != k && head_address[j] == second_address[k]) begin
          join_second[k] = issue & following[k];
        end
      end
    end
  end

  // A read waits for every head, so that a tracer still tracing can join
  // it. A segment starts only with a count slot reserved for it, so the
  // memory and MAC pipeline never waits on the count port.
  assign allowed = memory_free & (segment_open_q | credit_q != '0);
  assign issue   = allowed & (|pending) & (&head_valid);

  // Close once every head is an end marker with its word read
  assign finished = head_valid & head_end & (~head_word | join_head);
  assign close    = allowed & (&finished);
  assign opening  = !segment_open_q & (issue | close);

  assign remove_head   = {NSUB{close}} | (join_head & ~head_end);
  assign clear_head    = join_head & head_end;
  assign remove_second = join_second & ~second_end;
  assign clear_second  = join_second & second_end;

  // Address of the chosen head
  always_comb begin
    address = '0;
    for (int k = 0; k < NSUB; k++) begin
      if (first[k]) begin
        address = address | head_address[k];
      end
    end
  end

  // Segment state and count credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_open_q <= 1'b0;
      credit_q       <= CREDIT_WIDTH'(COUNT_SLOTS);
    end else begin
      segment_open_q <= !close & (segment_open_q | issue);
      credit_q       <= credit_q - CREDIT_WIDTH'(opening) + CREDIT_WIDTH'(count_returned);
    end
  end

  // Weights of the joined records summed per voxel
  always_comb begin
    weights = '0;
    for (int k = 0; k < NSUB; k++) begin
      parts[k] = join_head[k] ? head_weights[k] : join_second[k] ? second_weights[k] : '0;
    end
    for (int v = 0; v < 4; v++) begin
      for (int k = 0; k < NSUB; k++) begin
        weights[16*v +: 16] = weights[16*v +: 16] + {2'd0, parts[k][14*v +: 14]};
      end
    end
  end

  // Merged address register and its weights
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_enable  <= '0;
      read_address <= '0;
      read_weights <= '0;
      read_close   <= 1'b0;
    end else begin
      read_valid   <= issue;
      read_enable  <= {issue & address[9], issue & !address[9]};
      read_address <= address;
      read_weights <= weights;
      read_close   <= close;
    end
  end

  assign busy = (|head_valid) | segment_open_q | read_valid | read_close;

  // verilator lint_off SYNCASYNCNET
  credit_bounds : assert property (@(posedge clk) disable iff (!rst_n)
    credit_q <= CREDIT_WIDTH'(COUNT_SLOTS) && !(opening && credit_q == '0));

  one_join_per_tracer : assert property (@(posedge clk) disable iff (!rst_n)
    (join_head & join_second) == '0);
  // verilator lint_on SYNCASYNCNET

endmodule
