// ============================================================================
// sdg_walker.sv : tile and bucket walker, read request issue
// ============================================================================
module sdg_walker (
  input  logic        clk,
  input  logic        rst_n,

  // tile descriptors
  input  logic        tile_valid,
  input  logic [63:0] tile_desc,
  output logic        tile_ready,

  // registers
  input  logic [33:0] bucket_base,
  input  logic [7:0]  slice_enable,

  // bucket queue
  input  logic        read_row,
  input  logic [1:0]  row_filled,
  input  logic [1:0]  row_error,
  output logic [2:0]  entry_select,
  output logic        release_row,
  input  logic [15:0] entry_draw_id,
  input  logic [9:0]  entry_groups,
  input  logic [33:0] entry_record,

  // read requests
  output logic        ar_push,
  output logic [33:0] ar_address,
  output logic [5:0]  ar_length,
  input  logic        ar_full,
  input  logic        ar_empty,

  // beat meaning of each request
  output logic        burst_bucket,
  output logic        burst_first,
  output logic        burst_last,
  output logic [15:0] burst_draw_id,
  output logic [9:0]  burst_groups,
  input  logic        burst_full,

  // draws completed on the state bus
  input  logic        token_sent,

  // slice control
  output logic [7:0]  ctl_enable,
  output logic [7:0]  ctl_clear,

  // counter event
  output logic        tile_event
);

  logic [1:0]       desc_valid;
  logic [1:0][15:0] desc_draws;
  logic [1:0][33:0] desc_offset;
  logic             desc_push;
  logic             desc_pop;
  logic             fetch_active;
  logic [33:0]      fetch_offset;
  logic [33:0]      tile_base;
  logic [33:0]      bucket_address;
  logic [13:0]      fetch_beats;
  logic [3:0]       fetch_last_count;
  logic             fetch_first;
  logic             reserve_row;
  logic [1:0]       row_used;
  logic [1:0]       row_first;
  logic [1:0]       row_last;
  logic [1:0][3:0]  row_count;
  logic             bucket_want;
  logic             bucket_go;
  logic             bucket_two;
  logic             fetch_done;
  logic             reserve_one_last;
  logic             reserve_two_last;
  logic [1:0]       row_reserve;
  logic [1:0]       row_reserve_last;
  logic [1:0]       row_reserve_first;
  logic             tile_open;
  logic             head_filled;
  logic [3:0]       head_count;
  logic             head_skip;
  logic             head_first;
  logic             head_last;
  logic             last_entry;
  logic             enable_pending;
  logic             enable_hold;
  logic             draw_slot_free;
  logic             draw_load;
  logic             consume;
  logic [5:0]       inflight;
  logic             record_go;
  logic             record_last;
  logic             enable_apply;
  logic             draw_valid;
  logic [33:0]      draw_address;
  logic [9:0]       draw_remaining;
  logic [9:0]       remaining_cut;
  logic             draw_fits;
  logic             entry_fits;
  logic [15:0]      draw_id;
  logic [9:0]       draw_groups;
  logic             draw_first;
  logic [5:0]       record_length;

  // --------------------------------------------------------------------------
  // Descriptor queue
  // --------------------------------------------------------------------------
  assign tile_ready = ~desc_valid[1] & rst_n;
  assign desc_push  = tile_valid & tile_ready;
  assign tile_event = desc_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= '0;
    end else begin
      if (desc_pop) begin
        desc_valid <= {1'b0, desc_valid[1] | desc_push};
        if (desc_valid[1]) begin
          desc_valid[1] <= desc_push;
        end
      end else if (desc_push) begin
        desc_valid <= {desc_valid[0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      if (desc_valid[1]) begin
        desc_draws[0]  <= desc_draws[1];
        desc_offset[0] <= desc_offset[1];
      end else begin
        desc_draws[0]  <= tile_desc[63:48];
        desc_offset[0] <= tile_desc[33:0];
      end
    end else if (desc_push && !desc_valid[0]) begin
      desc_draws[0]  <= tile_desc[63:48];
      desc_offset[0] <= tile_desc[33:0];
    end
    if (desc_push && (desc_valid[1] || (desc_valid[0] && !desc_pop))) begin
      desc_draws[1]  <= tile_desc[63:48];
      desc_offset[1] <= tile_desc[33:0];
    end
  end

  // --------------------------------------------------------------------------
  // Bucket fetch
  // --------------------------------------------------------------------------
  // Rows are reserved in order at issue, so the bucket beats that return
  // always have a row to go to and never block the record beats behind.
  assign desc_pop   = ~fetch_active & desc_valid[0];

  // A tile's first bucket burst is pushed only into an empty AR queue, so it
  // is presented in the next cycle with the bucket base of this cycle. In the
  // spare entry it would keep a base that a ring write may since have changed.
  assign bucket_want    = fetch_active & ~row_used[reserve_row] & ~burst_full;
  assign bucket_go      = bucket_want & (fetch_first ? ar_empty : ~ar_full);
  assign bucket_address = (fetch_first ? bucket_base : tile_base) + fetch_offset;
  assign bucket_two     = ~row_used[~reserve_row] & (fetch_beats != 14'd1) & (bucket_address[5:0] != 6'h3f);

  assign reserve_one_last = fetch_beats == 14'd1;
  assign reserve_two_last = fetch_beats == 14'd2;
  assign fetch_done       = bucket_two ? reserve_two_last : reserve_one_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
    end else if (desc_pop) begin
      fetch_active <= desc_draws[0] != 16'd0;
    end else if (bucket_go && fetch_done) begin
      fetch_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      fetch_offset     <= desc_offset[0];
      fetch_beats      <= {1'b0, desc_draws[0][15:3]} + 14'(desc_draws[0][2:0] != 3'd0);
      fetch_last_count <= {desc_draws[0][2:0] == 3'd0, desc_draws[0][2:0]};
      fetch_first      <= 1'b1;
    end else if (bucket_go) begin
      fetch_offset     <= fetch_offset + (bucket_two ? 34'd2 : 34'd1);
      fetch_beats      <= fetch_beats - (bucket_two ? 14'd2 : 14'd1);
      fetch_first      <= 1'b0;
    end
  end

  // base of the tile, taken with its first bucket burst
  always_ff @(posedge clk) begin
    if (bucket_go && fetch_first) begin
      tile_base <= bucket_base;
    end
  end

  // --------------------------------------------------------------------------
  // Bucket row reservation
  // --------------------------------------------------------------------------
  always_comb begin
    row_reserve       = '0;
    row_reserve_last  = '0;
    row_reserve_first = '0;
    if (bucket_go) begin
      row_reserve[reserve_row]       = 1'b1;
      row_reserve_first[reserve_row] = fetch_first;
      row_reserve_last[reserve_row]  = reserve_one_last;
      if (bucket_two) begin
        row_reserve[~reserve_row]      = 1'b1;
        row_reserve_last[~reserve_row] = reserve_two_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_row <= 1'b0;
      row_used    <= '0;
    end else begin
      if (bucket_go && !bucket_two) begin
        reserve_row <= ~reserve_row;
      end
      for (int r = 0; r < 2; r++) begin
        if (row_reserve[r]) begin
          row_used[r] <= 1'b1;
        end else if (release_row && (read_row == 1'(r))) begin
          row_used[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (row_reserve[r]) begin
        row_first[r] <= row_reserve_first[r];
        row_last[r]  <= row_reserve_last[r];
        row_count[r] <= row_reserve_last[r] ? fetch_last_count : 4'd8;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Draw entry selection
  // --------------------------------------------------------------------------
  assign head_filled    = row_filled[read_row];
  assign head_count     = row_error[read_row] ? 4'd0 : row_count[read_row];
  assign head_first     = row_first[read_row] & (entry_select == 3'd0);
  assign head_last      = row_last[read_row];
  assign head_skip      = head_count == 4'd0;
  assign last_entry     = {1'b0, entry_select} == head_count - 4'd1;

  // New slice enables wait at the start of a tile until every draw issued
  // before has left the state bus.
  assign enable_pending = slice_enable != ctl_enable;
  assign enable_hold    = enable_pending & ~tile_open;

  assign draw_slot_free = ~draw_valid | (record_go & record_last);
  assign draw_load      = head_filled & ~head_skip & draw_slot_free & ~enable_hold;
  assign consume        = draw_load | (head_filled & head_skip & ~enable_hold);
  assign release_row    = consume & (head_skip | last_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_select <= '0;
      tile_open    <= 1'b0;
    end else if (consume) begin
      entry_select <= release_row ? 3'd0 : entry_select + 3'd1;
      tile_open    <= (tile_open | head_first) & ~(head_last & release_row);
    end
  end

  // --------------------------------------------------------------------------
  // Slice enables
  // --------------------------------------------------------------------------
  assign enable_apply = enable_hold & (inflight == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_enable <= 8'hff;
      ctl_clear  <= '0;
    end else begin
      if (enable_apply) begin
        ctl_enable <= slice_enable;
      end
      ctl_clear <= {8{enable_apply}} & slice_enable & ~ctl_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Draws in flight
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else if (draw_load && !token_sent) begin
      inflight <= inflight + 6'd1;
    end else if (token_sent && !draw_load) begin
      inflight <= inflight - 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Record read
  // --------------------------------------------------------------------------
  // A record is split where it crosses a 4 KB boundary, which also keeps
  // every burst within 64 beats. draw_remaining counts the beats left
  // after the first, so it is the burst length of a burst that ends the
  // record, and ~draw_address[5:0] is that of one that ends the page.
  // After a burst to the end of the page, adding {4'hf, draw_address[5:0]}
  // takes off the 64 - draw_address[5:0] beats it carried. Whether the
  // rest fits in the page is registered with each load and burst.
  assign record_last   = draw_fits;
  assign record_length = record_last ? draw_remaining[5:0] : ~draw_address[5:0];
  assign entry_fits    = (entry_groups[9:6] == 4'd0) & (entry_groups[5:0] <= ~entry_record[5:0]);
  assign remaining_cut = draw_remaining + {4'hf, draw_address[5:0]};
  assign record_go     = draw_valid & ~bucket_want & ~ar_full & ~burst_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draw_valid <= 1'b0;
    end else if (draw_load) begin
      draw_valid <= 1'b1;
    end else if (record_go && record_last) begin
      draw_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (draw_load) begin
      draw_address   <= entry_record;
      draw_remaining <= entry_groups;
      draw_fits      <= entry_fits;
      draw_id        <= entry_draw_id;
      draw_groups    <= entry_groups;
      draw_first     <= 1'b1;
    end else if (record_go) begin
      draw_address   <= {draw_address[33:6] + 28'd1, 6'd0};
      draw_remaining <= remaining_cut;
      draw_fits      <= remaining_cut[9:6] == 4'd0;
      draw_first     <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Request issue
  // --------------------------------------------------------------------------
  assign ar_push       = bucket_go | record_go;
  assign ar_address    = bucket_go ? bucket_address : draw_address;
  assign ar_length     = bucket_go ? {5'd0, bucket_two} : record_length;

  assign burst_bucket  = bucket_go;
  assign burst_first   = draw_first;
  assign burst_last    = record_last;
  assign burst_draw_id = draw_id;
  assign burst_groups  = draw_groups;

endmodule
