// Result drain and egress link

module tmt_drain (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [7:0] res_base,
  input  logic [7:0] res_stride,
  input  logic [6:0] word_columns,
  input  logic [8:0] block_rows,
  output logic read,
  output logic read_bank,
  output logic [7:0] read_row,
  input  logic [1:0][63:0] read_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data,
  output logic out_last,
  output logic drain_end
);

  localparam int DEPTH = 4;
  localparam int RING = DEPTH - 1;

  logic issuing;
  logic [6:0] words_left;
  logic [8:0] rows_left;
  logic last_word;
  logic [2:0] credit;
  logic access_valid;
  logic access_bank;
  logic access_last;
  logic return_valid;
  logic return_bank;
  logic return_last;
  logic pop;
  logic head_valid;
  logic head_last;
  logic head_load;
  logic ring_empty;
  logic ring_push;
  logic ring_pop;
  logic [63:0] return_word;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [RING-1:0] ring_valid;
  logic [RING-1:0] ring_last;
  logic [RING-1:0][63:0] ring_data;

  // Issue a read only against a free buffer entry: a word returns two cycles after its issue and
  // its entry comes back a cycle after it leaves, so four entries keep one word a cycle going.
  assign read = issuing & (credit != 3'd0);
  assign last_word = read_bank & (words_left == 7'd1) & (rows_left == 9'd1);

  // walk the packet, bank 0 then bank 1 of every pair row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
    end else if (read && last_word) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_bank <= 1'b0;
      read_row <= res_base;
      words_left <= word_columns;
      rows_left <= block_rows;
    end else if (read) begin
      read_bank <= ~read_bank;
      if (read_bank) begin
        read_row <= read_row + res_stride;
        if (words_left == 7'd1) begin
          words_left <= word_columns;
          rows_left <= rows_left - 9'd1;
        end else begin
          words_left <= words_left - 7'd1;
        end
      end
    end
  end

  // count free entries, less the reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 3'(DEPTH);
    end else begin
      credit <= credit - 3'(read) + 3'(pop);
    end
  end

  // follow each read to its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      access_valid <= read;
      return_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_bank <= read_bank;
    access_last <= last_word;
    return_bank <= access_bank;
    return_last <= access_last;
  end

  // Hold the word on offer in its own register, with a ring of the words behind it, so that the
  // egress data leaves straight from flip-flops and the egress ready selects only the head load.
  assign pop = head_valid & out_ready;
  assign head_load = ~head_valid | pop;
  assign ring_empty = ~|ring_valid;
  assign ring_pop = head_load & ~ring_empty;
  assign ring_push = return_valid & ~(head_load & ring_empty);
  assign return_word = read_data[return_bank];

  // refill the head from the ring, or straight from the banks when the ring is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_last <= 1'b0;
    end else if (head_load) begin
      head_valid <= ~ring_empty | return_valid;
      head_last <= ring_empty ? (return_valid & return_last) : ring_last[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data <= ring_empty ? return_word : ring_data[read_pointer];
    end
  end

  // queue the words that find the head taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      ring_valid <= '0;
    end else begin
      if (ring_pop) begin
        read_pointer <= (read_pointer == 2'(RING - 1)) ? 2'd0 : read_pointer + 2'd1;
        ring_valid[read_pointer] <= 1'b0;
      end
      if (ring_push) begin
        write_pointer <= (write_pointer == 2'(RING - 1)) ? 2'd0 : write_pointer + 2'd1;
        ring_valid[write_pointer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_push) begin
      ring_last[write_pointer] <= return_last;
      ring_data[write_pointer] <= return_word;
    end
  end

  // Offer nothing in the first cycle of a reset, before the registers clear. The logic behind the
  // port uses the registers alone, since the reset discards whatever leaves in that cycle.
  assign out_valid = head_valid & rst_n;
  assign out_last = head_last;
  assign drain_end = pop & head_last;

  // check that no word is queued over one still held
  // Checking starts at the first sampled reset, because a simulation from random state can show rst_n
  // high before the column's asynchronous clear of it has acted.
  always @(posedge clk) begin : ring_check
    static bit reset_seen = 1'b0;
    if (rst_n && reset_seen) begin
      assert (!(ring_push && ring_valid[write_pointer]));
    end
    reset_seen |= !rst_n;
  end

endmodule
