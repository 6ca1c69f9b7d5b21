// ============================================================================
// sdg_top.sv : state-difference generator top level
// ============================================================================
module sdg_top (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  // AXI read address
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI read data
  input  logic [3:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // state bus
  output logic [3:0]   sb_valid,
  output logic [51:0]  sb_addr,
  output logic [127:0] sb_data,
  output logic         sb_token,
  output logic [15:0]  sb_token_id,
  output logic         sb_token_err,
  input  logic [2:0]   sb_credit,

  // tile descriptors
  input  logic         tile_valid,
  input  logic [63:0]  tile_desc,
  output logic         tile_ready,

  // register ring
  input  logic         ring_in_valid,
  input  logic [46:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [46:0]  ring_out_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------
  logic              reset_core_n;
  logic              reset_ring_n;

  logic              burst_push;
  logic              burst_push_bucket;
  logic              burst_push_first;
  logic              burst_push_last;
  logic [15:0]       burst_push_draw_id;
  logic [9:0]        burst_push_groups;
  logic              burst_full;
  logic              burst_pop;
  logic              burst_valid;
  logic              burst_bucket;
  logic              burst_first;
  logic              burst_last;
  logic [15:0]       burst_draw_id;
  logic [9:0]        burst_groups;

  logic              ar_push;
  logic [33:0]       ar_address;
  logic [5:0]        ar_length;
  logic              ar_full;
  logic              ar_empty;

  logic              beat_valid;
  logic [511:0]      beat_data;
  logic              beat_error;
  logic              beat_bucket;
  logic              beat_header;
  logic              beat_record_end;
  logic [15:0]       beat_draw_id;
  logic [9:0]        beat_groups;
  logic              parser_stall;
  logic              header_ready;
  logic              header_accepted;
  logic              stall_event;

  logic              bucket_fill;
  logic              read_row;
  logic [1:0]        row_filled;
  logic [1:0]        row_error;
  logic [2:0]        entry_select;
  logic              release_row;
  logic [15:0]       entry_draw_id;
  logic [9:0]        entry_groups;
  logic [33:0]       entry_record;

  logic [7:0]        grp_valid;
  logic [5:0]        grp_index;
  logic [511:0]      grp_data;
  logic              grp_end;
  logic [7:0]        grp_stall;

  logic              draw_push;
  logic [15:0]       draw_push_id;
  logic              draw_push_error;
  logic              draw_queue_high;
  logic [15:0]       draw_id;
  logic              draw_error;

  logic [7:0][3:0]   pkt_valid;
  logic [7:0][39:0]  pkt_index;
  logic [7:0][127:0] pkt_data;
  logic [7:0]        pkt_end;
  logic [7:0]        crd_return;

  logic [7:0]        done;
  logic [7:0][3:0]   head_avail;
  logic [7:0][15:0]  head_rank;
  logic [7:0]        head_end;
  logic [7:0][39:0]  head_index;
  logic [7:0][127:0] head_data;
  logic [7:0][3:0]   take;

  logic [3:0]        limit;
  logic [3:0]        sent;
  logic              fits;
  logic              token;
  logic [3:0]        lane_valid;
  logic [51:0]       lane_addr;
  logic [127:0]      lane_data;
  logic              token_valid;
  logic [15:0]       token_id;
  logic              token_error;
  logic [2:0]        grant;
  logic              overflow_event;
  logic [3:0]        lanes_sent;
  logic              token_sent;

  logic [7:0]        ctl_enable;
  logic [7:0]        ctl_clear;
  logic [33:0]       bucket_base;
  logic [7:0]        slice_enable;
  logic              tile_event;
  logic              error_event;

  logic              start;
  logic              done_ring;
  logic              access;
  logic [31:0]       read_data;
  logic              hold_write;
  logic [7:0]        hold_address;
  logic [31:0]       hold_data;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  sdg_reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_core_n)
  );

  sdg_reset_sync u_ring_reset (
    .clk         (clk_ring),
    .reset_in_n  (rst_ring_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_ring_n)
  );

  // --------------------------------------------------------------------------
  // Walker and read requests
  // --------------------------------------------------------------------------
  sdg_walker u_walker (
    .clk           (clk_core),
    .rst_n         (reset_core_n),
    .tile_valid    (tile_valid),
    .tile_desc     (tile_desc),
    .tile_ready    (tile_ready),
    .bucket_base   (bucket_base),
    .slice_enable  (slice_enable),
    .read_row      (read_row),
    .row_filled    (row_filled),
    .row_error     (row_error),
    .entry_select  (entry_select),
    .release_row   (release_row),
    .entry_draw_id (entry_draw_id),
    .entry_groups  (entry_groups),
    .entry_record  (entry_record),
    .ar_push       (ar_push),
    .ar_address    (ar_address),
    .ar_length     (ar_length),
    .ar_full       (ar_full),
    .ar_empty      (ar_empty),
    .burst_bucket  (burst_push_bucket),
    .burst_first   (burst_push_first),
    .burst_last    (burst_push_last),
    .burst_draw_id (burst_push_draw_id),
    .burst_groups  (burst_push_groups),
    .burst_full    (burst_full),
    .token_sent    (token_sent),
    .ctl_enable    (ctl_enable),
    .ctl_clear     (ctl_clear),
    .tile_event    (tile_event)
  );

  assign burst_push = ar_push;

  sdg_ar_queue u_ar_queue (
    .clk          (clk_core),
    .rst_n        (reset_core_n),
    .push         (ar_push),
    .push_address (ar_address),
    .push_length  (ar_length),
    .full         (ar_full),
    .empty        (ar_empty),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen)
  );

  assign axi_arid    = 4'd0;
  assign axi_arsize  = 3'd6;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot  = 3'b000;

  sdg_burst_queue u_burst_queue (
    .clk          (clk_core),
    .rst_n        (reset_core_n),
    .scan_en      (scan_en),
    .push         (burst_push),
    .push_bucket  (burst_push_bucket),
    .push_first   (burst_push_first),
    .push_last    (burst_push_last),
    .push_draw_id (burst_push_draw_id),
    .push_groups  (burst_push_groups),
    .full         (burst_full),
    .pop          (burst_pop),
    .head_valid   (burst_valid),
    .head_bucket  (burst_bucket),
    .head_first   (burst_first),
    .head_last    (burst_last),
    .head_draw_id (burst_draw_id),
    .head_groups  (burst_groups)
  );

  sdg_bucket_queue u_bucket_queue (
    .clk           (clk_core),
    .rst_n         (reset_core_n),
    .scan_en       (scan_en),
    .fill          (bucket_fill),
    .fill_error    (beat_error),
    .fill_data     (beat_data),
    .read_row      (read_row),
    .row_filled    (row_filled),
    .row_error     (row_error),
    .entry_select  (entry_select),
    .release_row   (release_row),
    .entry_draw_id (entry_draw_id),
    .entry_groups  (entry_groups),
    .entry_record  (entry_record)
  );

  // --------------------------------------------------------------------------
  // AXI capture and record parser
  // --------------------------------------------------------------------------
  // The AXI read ID is not used, since every request carries ID 0.
  sdg_axi_capture u_capture (
    .clk             (clk_core),
    .rst_n           (reset_core_n),
    .scan_en         (scan_en),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .stall           (parser_stall),
    .burst_valid     (burst_valid),
    .burst_bucket    (burst_bucket),
    .burst_first     (burst_first),
    .burst_last      (burst_last),
    .burst_draw_id   (burst_draw_id),
    .burst_groups    (burst_groups),
    .burst_pop       (burst_pop),
    .header_ready    (header_ready),
    .header_accepted (header_accepted),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_error      (beat_error),
    .beat_bucket     (beat_bucket),
    .beat_header     (beat_header),
    .beat_record_end (beat_record_end),
    .beat_draw_id    (beat_draw_id),
    .beat_groups     (beat_groups),
    .stall_cycle     (stall_event)
  );

  sdg_parser u_parser (
    .clk             (clk_core),
    .rst_n           (reset_core_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_error      (beat_error),
    .beat_bucket     (beat_bucket),
    .beat_header     (beat_header),
    .beat_record_end (beat_record_end),
    .beat_draw_id    (beat_draw_id),
    .beat_groups     (beat_groups),
    .header_ready    (header_ready),
    .header_accepted (header_accepted),
    .header          (axi_rdata),
    .slice_stall     (grp_stall),
    .draw_queue_high (draw_queue_high),
    .stall           (parser_stall),
    .grp_valid       (grp_valid),
    .grp_index       (grp_index),
    .grp_data        (grp_data),
    .grp_end         (grp_end),
    .bucket_fill     (bucket_fill),
    .draw_push       (draw_push),
    .draw_push_id    (draw_push_id),
    .draw_push_error (draw_push_error),
    .error_event     (error_event)
  );

  sdg_draw_queue u_draw_queue (
    .clk        (clk_core),
    .rst_n      (reset_core_n),
    .scan_en    (scan_en),
    .push       (draw_push),
    .push_id    (draw_push_id),
    .push_error (draw_push_error),
    .high       (draw_queue_high),
    .pop        (token),
    .head_id    (draw_id),
    .head_error (draw_error)
  );

  // --------------------------------------------------------------------------
  // State slices
  // --------------------------------------------------------------------------
  sdg_slice u_slice0 (
    .clk_core     (clk_core),
    .rst_core_n   (reset_core_n),
    .grp_valid    (grp_valid[0]),
    .grp_index    (grp_index),
    .grp_data     (grp_data),
    .grp_end      (grp_end),
    .grp_stall    (grp_stall[0]),
    .pkt_valid    (pkt_valid[0]),
    .pkt_index    (pkt_index[0]),
    .pkt_data     (pkt_data[0]),
    .pkt_end      (pkt_end[0]),
    .crd_return   (crd_return[0]),
    .ctl_enable   (ctl_enable[0]),
    .ctl_clear    (ctl_clear[0]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     ()
  );

  sdg_slice u_slice1 (
    .clk_core     (clk_core),
    .rst_core_n   (reset_core_n),
    .grp_valid    (grp_valid[1]),
    .grp_index    (grp_index),
    .grp_data     (grp_data),
    .grp_end      (grp_end),
    .grp_stall    (grp_stall[1]),
    .pkt_valid    (pkt_valid[1]),
    .pkt_index    (pkt_index[1]),
    .pkt_data     (pkt_data[1]),
    .pkt_end      (pkt_end[1]),
    .crd_return   (crd_return[1]),
    .ctl_enable   (ctl_enable[1]),
    .ctl_clear    (ctl_clear[1]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     ()
  );

  sdg_slice u_slice2 (
    .clk_core     (clk_core),
    .rst_core_n   (reset_core_n),
    .grp_valid    (grp_valid[2]),
    .grp_index    (grp_index),
    .grp_data     (grp_data),
    .grp_end      (grp_end),
    .grp_stall    (grp_stall[2]),
    .pkt_valid    (pkt_valid[2]),
    .pkt_index    (pkt_index[2]),
    .pkt_data     (pkt_data[2]),
    .pkt_end      (pkt_end[2]),
    .crd_return   (crd_return[2]),
    .ctl_enable   (ctl_enable[2]),
    .ctl_clear    (ctl_clear[2]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     ()
  );

  sdg_slice u_slice3 (
    .clk_core     (clk_core),
    .rst_core_n   (reset_core_n),
    .grp_valid    (grp_valid[3]),
    .grp_index    (grp_index),
    .grp_data     (grp_data),
    .grp_end      (grp_end),
    .grp_stall    (grp_stall[3]),
    .pkt_valid    (pkt_valid[3]),
    .pkt_index    (pkt_index[3]),
    .pkt_data     (pkt_data[3]),
    .pkt_end      (pkt_end[3]),
    .crd_return   (crd_return[3]),
    .ctl_enable   (ctl_enable[3]),
    .ctl_clear    (ctl_clear[3]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     ()
  );

  sdg_slice u_slice4 (
    .clk_core     (clk_core),
    .rst_core_n   (reset_core_n),
    .grp_valid    (grp_valid[4]),
    .grp_index    (grp_index),
    .grp_data     (grp_data),
    .grp_end      (grp_end),
    .grp_stall    (grp_stall[4]),
    .pkt_valid    (pkt_valid[4]),
    .pkt_index    (pkt_index[4]),
    .pkt_data     (pkt_data[4]),
    .pkt_end      (pkt_end[4]),
    .crd_return   (crd_return[4]),
    .ctl_enable   (ctl_enable[4]),
    .ctl_clear    (ctl_clear[4]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     ()
  );

  sdg_slice u_slice5 (
    .clk_core     (clk_core),
    .rst_core_n   (reset_core_n),
    .grp_valid    (grp_valid[5]),
    .grp_index    (grp_index),
    .grp_data     (grp_data),
    .grp_end      (grp_end),
    .grp_stall    (grp_stall[5]),
    .pkt_valid    (pkt_valid[5]),
    .pkt_index    (pkt_index[5]),
    .pkt_data     (pkt_data[5]),
    .pkt_end      (pkt_end[5]),
    .crd_return   (crd_return[5]),
    .ctl_enable   (ctl_enable[5]),
    .ctl_clear    (ctl_clear[5]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     ()
  );

  sdg_slice u_slice6 (
    .clk_core     (clk_core),
    .rst_core_n   (reset_core_n),
    .grp_valid    (grp_valid[6]),
    .grp_index    (grp_index),
    .grp_data     (grp_data),
    .grp_end      (grp_end),
    .grp_stall    (grp_stall[6]),
    .pkt_valid    (pkt_valid[6]),
    .pkt_index    (pkt_index[6]),
    .pkt_data     (pkt_data[6]),
    .pkt_end      (pkt_end[6]),
    .crd_return   (crd_return[6]),
    .ctl_enable   (ctl_enable[6]),
    .ctl_clear    (ctl_clear[6]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     ()
  );

  sdg_slice u_slice7 (
    .clk_core     (clk_core),
    .rst_core_n   (reset_core_n),
    .grp_valid    (grp_valid[7]),
    .grp_index    (grp_index),
    .grp_data     (grp_data),
    .grp_end      (grp_end),
    .grp_stall    (grp_stall[7]),
    .pkt_valid    (pkt_valid[7]),
    .pkt_index    (pkt_index[7]),
    .pkt_data     (pkt_data[7]),
    .pkt_end      (pkt_end[7]),
    .crd_return   (crd_return[7]),
    .ctl_enable   (ctl_enable[7]),
    .ctl_clear    (ctl_clear[7]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     ()
  );

  // --------------------------------------------------------------------------
  // Merge, gather, fence and credits
  // --------------------------------------------------------------------------
  sdg_merge u_merge (
    .clk        (clk_core),
    .rst_n      (reset_core_n),
    .scan_en    (scan_en),
    .pkt_valid  (pkt_valid),
    .pkt_index  (pkt_index),
    .pkt_data   (pkt_data),
    .pkt_end    (pkt_end),
    .crd_return (crd_return),
    .head_avail (head_avail),
    .head_rank  (head_rank),
    .head_end   (head_end),
    .head_index (head_index),
    .head_data  (head_data),
    .take       (take),
    .token      (token),
    .done       (done)
  );

  sdg_gather u_gather (
    .clk        (clk_core),
    .rst_n      (reset_core_n),
    .scan_en    (scan_en),
    .head_avail (head_avail),
    .head_rank  (head_rank),
    .head_index (head_index),
    .head_data  (head_data),
    .limit      (limit),
    .take       (take),
    .sent       (sent),
    .fits       (fits),
    .lane_valid (lane_valid),
    .lane_addr  (lane_addr),
    .lane_data  (lane_data)
  );

  sdg_fence u_fence (
    .clk         (clk_core),
    .rst_n       (reset_core_n),
    .head_end    (head_end),
    .done        (done),
    .fits        (fits),
    .limit_any   (limit[0]),
    .token       (token),
    .draw_id     (draw_id),
    .draw_error  (draw_error),
    .token_valid (token_valid),
    .token_id    (token_id),
    .token_error (token_error)
  );

  sdg_credit u_credit (
    .clk         (clk_core),
    .rst_n       (reset_core_n),
    .grant       (grant),
    .sent        (sent),
    .token_alone (token & ~sent[0]),
    .limit       (limit),
    .overflow    (overflow_event)
  );

  // --------------------------------------------------------------------------
  // State bus
  // --------------------------------------------------------------------------
  sdg_state_bus u_state_bus (
    .clk          (clk_core),
    .rst_n        (reset_core_n),
    .scan_en      (scan_en),
    .lane_valid   (lane_valid),
    .lane_addr    (lane_addr),
    .lane_data    (lane_data),
    .token_valid  (token_valid),
    .token_id     (token_id),
    .token_error  (token_error),
    .sb_valid     (sb_valid),
    .sb_addr      (sb_addr),
    .sb_data      (sb_data),
    .sb_token     (sb_token),
    .sb_token_id  (sb_token_id),
    .sb_token_err (sb_token_err),
    .sb_credit    (sb_credit),
    .grant        (grant),
    .lanes_sent   (lanes_sent),
    .token_sent   (token_sent)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------
  sdg_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (reset_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .start          (start),
    .done           (done_ring),
    .read_data      (read_data),
    .hold_write     (hold_write),
    .hold_address   (hold_address),
    .hold_data      (hold_data)
  );

  sdg_ring_crossing u_crossing (
    .clk_ring   (clk_ring),
    .rst_ring_n (reset_ring_n),
    .start      (start),
    .done       (done_ring),
    .clk_core   (clk_core),
    .rst_core_n (reset_core_n),
    .access     (access)
  );

  sdg_registers u_registers (
    .clk            (clk_core),
    .rst_n          (reset_core_n),
    .access         (access),
    .access_write   (hold_write),
    .access_address (hold_address),
    .access_data    (hold_data),
    .read_data      (read_data),
    .bucket_base    (bucket_base),
    .slice_enable   (slice_enable),
    .tile_event     (tile_event),
    .token_event    (token_sent),
    .group_event    (|grp_valid),
    .lane_event     (lanes_sent),
    .error_event    (error_event),
    .overflow_event (overflow_event),
    .stall_event    (stall_event)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
