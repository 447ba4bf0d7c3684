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

  input  logic [NSUB-1:0]   entry_valid,
  input  logic [NSUB-1:0]   entry_end,
  input  logic [NSUB-1:0]   entry_has_word,
  input  logic [9:0]        entry_address [NSUB],
  input  logic [5:0]        entry_key [NSUB],
  input  logic [55:0]       entry_weights [NSUB],
  output logic [NSUB-1:0]   entry_pop,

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

  logic [NSUB-1:0]         taken_q;
  logic                    segment_open_q;
  logic [CREDIT_WIDTH-1:0] credit_q;

  logic [NSUB-1:0]         pending;
  logic [NSUB-1:0]         first;
  logic [NSUB-1:0]         join_read;
  logic [NSUB-1:0]         finished;
  logic                    allowed;
  logic                    issue;
  logic                    close;
  logic                    opening;
  logic [9:0]              address;
  logic [55:0]             parts_q [NSUB];
  logic [63:0]             weights;

  // Heads that still hold a word of the open segment
  assign pending = entry_valid & entry_has_word & ~taken_q;

  // Word of the head furthest behind
  // The key, the sum of the record's voxel indices in the mirrored frame,
  // grows along every sub-ray. Reading the lagging tracer's word first lets
  // the others reach their shared words and join them, instead of reading a
  // leading word once for each tracer that arrives at it later.
  always_comb begin
    for (int k = 0; k < NSUB; k++) begin
      first[k] = pending[k];
      for (int j = 0; j < NSUB; j++) begin
        if (j < k && pending[j] && entry_key[j] <= entry_key[k]) begin
          first[k] = 1'b0;
        end
        if (j > k && pending[j] && entry_key[j] < entry_key[k]) begin
          first[k] = 1'b0;
        end
      end
    end
  end

  // Address equality between heads, formed beside the choice
  always_comb begin
    join_read = '0;
    for (int k = 0; k < NSUB; k++) begin
      for (int j = 0; j < NSUB; j++) begin
        if (first[j] && entry_address[j] == entry_address[k]) begin
          join_read[k] = issue & pending[k];
        end
      end
    end
  end

  // A read waits for every head, so that a tracer still tracing can join
  // it. A segment starts only with a count slot reserved for it, so the
  // memory and MAC pipeline never waits on the count port.
  assign allowed = memory_free & (segment_open_q | credit_q != '0);
  assign issue   = allowed & (|pending) & (&entry_valid);

  // Close once every head is an end marker with its word already read
  assign finished = entry_valid & entry_end & (~entry_has_word | taken_q | join_read);
  assign close    = allowed & (&finished);
  assign opening  = !segment_open_q & (issue | close);

  for (genvar k = 0; k < NSUB; k++) begin : g_pop
    assign entry_pop[k] = close | (join_read[k] & !entry_end[k]);
  end

  // Address of the chosen head
  always_comb begin
    address = '0;
    for (int k = 0; k < NSUB; k++) begin
      if (first[k]) begin
        address = address | entry_address[k];
      end
    end
  end

  // Segment state and count credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q        <= '0;
      segment_open_q <= 1'b0;
      credit_q       <= CREDIT_WIDTH'(COUNT_SLOTS);
    end else begin
      taken_q        <= close ? '0 : taken_q | (join_read & entry_end);
      segment_open_q <= !close & (segment_open_q | issue);
      credit_q       <= credit_q - CREDIT_WIDTH'(opening) + CREDIT_WIDTH'(count_returned);
    end
  end

  // Merged address register
  // The weights of the joined heads are held beside it and summed in the
  // next cycle, while the bank reads, to keep the adders off the choice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_enable  <= '0;
      read_address <= '0;
      read_close   <= 1'b0;
      for (int k = 0; k < NSUB; k++) begin
        parts_q[k] <= '0;
      end
    end else begin
      read_valid   <= issue;
      read_enable  <= {issue & address[9], issue & !address[9]};
      read_address <= address;
      read_close   <= close;
      for (int k = 0; k < NSUB; k++) begin
        parts_q[k] <= join_read[k] ? entry_weights[k] : '0;
      end
    end
  end

  // Weights summed per voxel, one cycle after the address
  always_comb begin
    weights = '0;
    for (int v = 0; v < 4; v++) begin
      for (int k = 0; k < NSUB; k++) begin
        weights[16*v +: 16] = weights[16*v +: 16] + {2'd0, parts_q[k][14*v +: 14]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_weights <= '0;
    end else begin
      read_weights <= weights;
    end
  end

  assign busy = (|entry_valid) | segment_open_q | read_valid | read_close;

  // verilator lint_off SYNCASYNCNET
  credit_bounds : assert property (@(posedge clk) disable iff (!rst_n)
    credit_q <= CREDIT_WIDTH'(COUNT_SLOTS) && !(opening && credit_q == '0));
  // verilator lint_on SYNCASYNCNET

endmodule
