// Bank reads in close order, coordinate widening and the correction stream.
module qdec_readout (
  input  logic            clk,
  input  logic            rst,
  // close queue
  input  logic            close_push,
  input  logic [2:0]      close_patch,
  input  logic [15:0]     close_base,
  output logic            close_room,
  // regions
  input  logic [7:0]      head_done,
  input  logic [8*7-1:0]  head_count,
  output logic            read_valid,
  output logic [2:0]      read_bank,
  output logic [5:0]      read_index,
  input  logic            read_grant,
  output logic            release_region,
  output logic [2:0]      release_bank,
  input  logic [8*32-1:0] bank_rdata,
  // correction stream
  output logic            cor_tvalid,
  output logic [63:0]     cor_tdata,
  output logic            cor_tlast,
  input  logic            cor_tready,
  output logic            count_pair,
  output logic            idle
);

  localparam int QUEUE_DEPTH = 16;
  localparam int WORD_DEPTH = 4;

  // Close queue
  logic        push_valid;
  logic [2:0]  push_patch;
  logic [15:0] push_base;
  logic [18:0] queue_head;
  logic        queue_empty;
  logic        queue_full;
  logic [4:0]  queue_count;
  logic        queue_pop;
  logic [2:0]  head_patch;
  logic [15:0] head_base;

  // Window being read
  logic        active;
  logic [2:0]  window_patch;
  logic [15:0] window_base;
  logic        window_done;                // region done, seen a cycle late
  logic [6:0]  window_last;                // last index, fixed once the region is done
  logic [6:0]  index;
  logic        last_read;

  // Bank word arriving
  logic        fetch_valid;
  logic        fetch_last;
  logic [2:0]  fetch_patch;
  logic [15:0] fetch_base;
  logic [24:0] fetch_pair;

  // Word buffer
  logic [44:0] word_head;
  logic        word_empty;
  logic [2:0]  word_count;
  logic        word_pop;
  logic [24:0] word_pair;
  logic        word_last;
  logic [2:0]  word_patch;
  logic [15:0] word_base;
  logic [15:0] first_round;
  logic [10:0] first_event;                // patch, basis, y, x
  logic [15:0] second_round;
  logic [10:0] second_event;

  // Output register
  logic        out_valid;
  logic        out_load;
  logic [15:0] out_first_round;
  logic [10:0] out_first_event;
  logic [15:0] out_second_round;
  logic [10:0] out_second_event;
  logic        out_boundary;

  // CLOSE QUEUE

  // Pushes leave the extractor from a register and are registered again
  // here, before they reach the queue's write enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= close_push;
    end
  end

  always_ff @(posedge clk) begin
    push_patch <= close_patch;
    push_base <= close_base;
  end

  qdec_fifo #(
    .WIDTH (19),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (push_valid),
    .push_data ({push_patch, push_base}),
    .pop       (queue_pop),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  // Room comes from a register and counts the queue and the push register,
  // but no pops. The extractor reads a row only with room, and decides the
  // row's pushes three and four cycles after the read. Rows are read at least
  // two cycles apart, so the pushes that the room has not yet counted are
  // the last of the row read three rows before, those of the two rows read
  // before, and the two of this row. The flush walk starts after the rows'
  // last push and pushes at most once a cycle. Room for seven pushes
  // therefore never lets the queue overflow, which the assertion checks.
  always_ff @(posedge clk) begin
    if (rst) begin
      close_room <= 1'b0;
    end else if (push_valid) begin
      close_room <= queue_count <= 5'(QUEUE_DEPTH - 8);
    end else begin
      close_room <= queue_count <= 5'(QUEUE_DEPTH - 7);
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push_valid && queue_full));

  assign head_patch = queue_head[18:16];
  assign head_base = queue_head[15:0];

  // WINDOW READ

  // The head descriptor is taken at once, and the reads wait for the done
  // bit of its region. The region's done bit and count are registered from
  // the bank's side, and are ignored in the cycle after a new descriptor.
  assign queue_pop = !active && !queue_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (queue_pop) begin
      active <= 1'b1;
    end else if (read_grant && last_read) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      window_patch <= head_patch;
      window_base <= head_base;
      index <= 7'd0;
    end else if (read_grant) begin
      index <= index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || queue_pop) begin
      window_done <= 1'b0;
    end else begin
      window_done <= active && head_done[window_patch];
    end
  end

  always_ff @(posedge clk) begin
    window_last <= head_count[7*window_patch +: 7] - 7'd1;
  end

  // A read is issued only when the word buffer has room for every read in
  // flight, so a word is never lost while cor_tready is low.
  assign last_read = index == window_last;
  assign read_valid = active && window_done && ({2'b0, fetch_valid} + word_count) < 3'(WORD_DEPTH);
  assign read_bank = window_patch;
  assign read_index = index[5:0];

  // The region is freed in the cycle after its last read, before any new
  // window can be reserved into it.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_region <= 1'b0;
    end else begin
      release_region <= read_grant && last_read;
    end
  end

  always_ff @(posedge clk) begin
    release_bank <= window_patch;
  end

  // READ DATA

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      fetch_last <= last_read;
      fetch_patch <= window_patch;
      fetch_base <= window_base;
    end
  end

  assign fetch_pair = bank_rdata[32*fetch_patch +: 25];

  /* verilator lint_off PINCONNECTEMPTY */
  qdec_fifo #(
    .WIDTH (45),
    .DEPTH (WORD_DEPTH)
  ) u_words (
    .clk       (clk),
    .rst       (rst),
    .push      (fetch_valid),
    .push_data ({fetch_last, fetch_patch, fetch_base, fetch_pair}),
    .pop       (word_pop),
    .head      (word_head),
    .empty     (word_empty),
    .full      (),
    .count     (word_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // WIDENING

  assign word_pair = word_head[24:0];
  assign word_base = word_head[40:25];
  assign word_patch = word_head[43:41];
  assign word_last = word_head[44];

  // A boundary pair carries only the flag in its second half.
  always_comb begin
    first_round = word_base + 16'(word_pair[10:7]);
    first_event = {word_patch, word_pair[11], word_pair[6:0]};
    second_round = word_base + 16'(word_pair[22:19]);
    second_event = {word_patch, word_pair[23], word_pair[18:12]};
    if (word_pair[24]) begin
      second_round = 16'd0;
      second_event = 11'd0;
    end
  end

  // OUTPUT REGISTER

  // The register loads whenever it is free or taken, so that cor_tready
  // reaches its enables through one gate. A load from an empty buffer
  // leaves cor_tvalid low. cor_tlast loads only with a word, because the
  // buffer's storage has no reset.
  assign out_load = !out_valid || cor_tready;
  assign word_pop = out_load && !word_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= !word_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_first_round <= first_round;
      out_first_event <= first_event;
      out_second_round <= second_round;
      out_second_event <= second_event;
      out_boundary <= word_pair[24];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cor_tlast <= 1'b0;
    end else if (out_load && !word_empty) begin
      cor_tlast <= word_last;
    end
  end

  // Reserved fields are wired to zero, not stored.
  assign cor_tdata = {out_second_round, out_boundary, 4'd0, out_second_event, out_first_round, 5'd0, out_first_event};
  assign cor_tvalid = out_valid && !rst;

  // Registered to keep cor_tready off the counter's carry chain
  always_ff @(posedge clk) begin
    if (rst) begin
      count_pair <= 1'b0;
    end else begin
      count_pair <= cor_tvalid && cor_tready;
    end
  end

  always_ff @(posedge clk) begin
    idle <= !push_valid && queue_empty && !active && !release_region && !fetch_valid && word_empty && !out_valid;
  end

endmodule
