// ============================================================================
// sdg_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module sdg_tb;

  // --------------------------------------------------------------------------
  // Script operations
  // --------------------------------------------------------------------------

  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_TILE       = 8'h01;
  localparam logic [7:0] OP_WAIT_IDLE  = 8'h02;
  localparam logic [7:0] OP_RING       = 8'h03;
  localparam logic [7:0] OP_WAIT       = 8'h04;
  localparam logic [7:0] OP_MEASURE    = 8'h05;
  localparam logic [7:0] OP_L2         = 8'h06;
  localparam logic [7:0] OP_CREDIT     = 8'h07;
  localparam logic [7:0] OP_OVERFLOW   = 8'h08;
  localparam logic [7:0] OP_CORE_RESET = 8'h09;
  localparam logic [7:0] OP_RING_RESET = 8'h0A;
  localparam logic [7:0] OP_BOTH_RESET = 8'h0B;
  localparam logic [7:0] OP_TILE_GAP   = 8'h0C;
  localparam logic [7:0] OP_WAIT_RING  = 8'h0D;
  localparam logic [7:0] OP_CONFIG     = 8'h0E;
  localparam logic [7:0] OP_LATENCY    = 8'h0F;
  localparam logic [7:0] OP_WAIT_GROUP = 8'h10;
  localparam logic [7:0] OP_FRONT_END  = 8'h11;

  localparam int RING_WAIT      = 1 << 0;
  localparam int RING_STALLS    = 1 << 2;
  localparam int RING_INJECTED  = 1 << 4;
  localparam int RING_TIMED     = 1 << 5;

  localparam int RESET_RANDOM   = 1 << 0;
  localparam int RESET_RING_REQ = 1 << 1;
  localparam int RESET_SAME_END = 1 << 2;

  localparam int SCRIPT_WORDS   = 4096;
  localparam int CORE_RESET_MIN = 16;
  localparam int RING_RESET_MIN = 8;
  localparam int WAIT_LIMIT     = 10000;
  localparam int RUN_LIMIT      = 40000;
  localparam int TIMED_SLACK    = 8;       // lanes of two cycles: count edge, read edge

  // --------------------------------------------------------------------------
  // Clocks, resets and run options
  // --------------------------------------------------------------------------

  real    period_ns;
  real    ring_period_ns;
  int     seed;
  string  test_name;

  logic   clk_core;
  logic   clk_ring;
  logic   rst_core_n;
  logic   rst_ring_n;
  longint cycle;
  longint ring_cycle;

  // options are read before any clock starts, in this one process
  initial begin
    real ring_phase_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.938;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    ring_period_ns = 5.0;
    void'($urandom(seed));
    ring_phase_ns = 0.1 + ring_period_ns * real'($urandom_range(999)) / 1000.0;
    clk_core = 1'b0;
    clk_ring = 1'b0;
    fork
      begin
        #(period_ns / 2.0);
        forever #(period_ns / 2.0) clk_core = ~clk_core;
      end
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
      end
    join
  end

  initial cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  initial ring_cycle = 0;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   sb_valid;
  logic [51:0]  sb_addr;
  logic [127:0] sb_data;
  logic         sb_token;
  logic [15:0]  sb_token_id;
  logic         sb_token_err;
  logic [2:0]   sb_credit;
  logic         tile_valid;
  logic [63:0]  tile_desc;
  logic         tile_ready;
  logic         ring_in_valid;
  logic [46:0]  ring_in_data;
  logic         ring_out_valid;
  logic [46:0]  ring_out_data;
  logic [16:0]  scan_out;

  sdg_top dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .sb_valid       (sb_valid),
    .sb_addr        (sb_addr),
    .sb_data        (sb_data),
    .sb_token       (sb_token),
    .sb_token_id    (sb_token_id),
    .sb_token_err   (sb_token_err),
    .sb_credit      (sb_credit),
    .tile_valid     (tile_valid),
    .tile_desc      (tile_desc),
    .tile_ready     (tile_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // L2, render front end and ring
  // --------------------------------------------------------------------------

  logic [39:0]  window_base;
  int           l2_latency;
  int           l2_gap_percent;
  int           l2_arready_low_percent;
  logic         l2_garble_errors;
  logic         measuring;
  int           skip_draws;
  int           l2_errors;
  longint       stall_cycles;
  longint       group_cycles;
  longint       skipped_group_cycles;
  longint       first_beat_cycle;
  longint       last_beat_cycle;
  longint       last_group_accept;

  int           credit_mode;
  int           credit_depth;
  int           credit_probability;
  int           front_end_release;
  int           front_end_quiet;
  int           early_grant_edge;
  logic         credit_hold;
  logic         overflow_request;
  logic         overflow_done;
  int           segment;
  logic         latency_enable;
  logic         latency_strict;
  int           front_end_errors;
  int           tokens;
  longint       lanes_total;
  longint       latency_max;

  int           ring_errors;
  int           ring_open;
  int           ring_busy;

  initial begin
    window_base            = '0;
    l2_latency             = 20;
    l2_gap_percent         = 0;
    l2_arready_low_percent = 0;
    l2_garble_errors       = 1'b0;
    measuring              = 1'b0;
    skip_draws             = 0;
    credit_mode            = 0;
    credit_depth           = 63;
    credit_probability     = 100;
    front_end_release      = 2;
    front_end_quiet        = 6;
    early_grant_edge       = 0;
    credit_hold            = 1'b0;
    overflow_request       = 1'b0;
    segment                = 0;
    latency_enable         = 1'b0;
    latency_strict         = 1'b0;
  end

  sdg_tb_l2_model u_l2 (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .cycle               (cycle),
    .arid                (axi_arid),
    .araddr              (axi_araddr),
    .arlen               (axi_arlen),
    .arsize              (axi_arsize),
    .arburst             (axi_arburst),
    .arcache             (axi_arcache),
    .arprot              (axi_arprot),
    .arvalid             (axi_arvalid),
    .arready             (axi_arready),
    .rid                 (axi_rid),
    .rdata               (axi_rdata),
    .rresp               (axi_rresp),
    .rlast               (axi_rlast),
    .rvalid              (axi_rvalid),
    .rready              (axi_rready),
    .window_base         (window_base),
    .latency             (l2_latency),
    .gap_percent         (l2_gap_percent),
    .arready_low_percent (l2_arready_low_percent),
    .garble_errors       (l2_garble_errors),
    .measuring           (measuring),
    .skip_draws          (skip_draws),
    .errors              (l2_errors),
    .stall_cycles        (stall_cycles),
    .group_cycles        (group_cycles),
    .skipped_group_cycles(skipped_group_cycles),
    .first_beat_cycle    (first_beat_cycle),
    .last_beat_cycle     (last_beat_cycle),
    .last_group_accept   (last_group_accept)
  );

  sdg_tb_front_end u_front_end (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .cycle             (cycle),
    .sb_valid          (sb_valid),
    .sb_addr           (sb_addr),
    .sb_data           (sb_data),
    .sb_token          (sb_token),
    .sb_token_id       (sb_token_id),
    .sb_token_err      (sb_token_err),
    .sb_credit         (sb_credit),
    .credit_mode       (credit_mode),
    .depth             (credit_depth),
    .probability       (credit_probability),
    .release_edge      (front_end_release),
    .quiet_edges       (front_end_quiet),
    .early_grant_edge  (early_grant_edge),
    .hold              (credit_hold),
    .overflow_request  (overflow_request),
    .overflow_done     (overflow_done),
    .segment           (segment),
    .latency_enable    (latency_enable),
    .latency_strict    (latency_strict),
    .last_group_accept (last_group_accept),
    .errors            (front_end_errors),
    .tokens            (tokens),
    .lanes_total       (lanes_total),
    .latency_max       (latency_max)
  );

  sdg_tb_ring_driver u_ring (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n),
    .cycle          (ring_cycle),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_rst_n     (rst_core_n),
    .errors         (ring_errors),
    .open_requests  (ring_open),
    .busy_replies   (ring_busy)
  );

  // --------------------------------------------------------------------------
  // Bench errors
  // --------------------------------------------------------------------------

  int bench_errors;

  initial bench_errors = 0;

  function automatic void fail(input string message);
    bench_errors++;
    if (bench_errors <= 20) $display("ERROR bench cycle %0d: %s", cycle, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + l2_errors + front_end_errors + ring_errors;
  endfunction

  // --------------------------------------------------------------------------
  // No transfer while a reset is in force
  // --------------------------------------------------------------------------

  int core_released_edges;
  int ring_released_edges;

  initial begin
    core_released_edges = 0;
    ring_released_edges = 0;
  end

  function automatic void check_core_quiet(input string when);
    if (tile_ready || axi_arvalid || axi_rready || sb_valid != 4'd0 || sb_token)
      fail($sformatf("core port active in reset (%s): tile_ready %b arvalid %b rready %b sb_valid %b sb_token %b",
                     when, tile_ready, axi_arvalid, axi_rready, sb_valid, sb_token));
  endfunction

  function automatic void check_ring_quiet(input string when);
    if (ring_out_valid)
      fail($sformatf("ring_out_valid high in ring reset (%s)", when));
  endfunction

  // ports are looked at 1 ps after each event, once the design has settled
  always @(negedge rst_core_n) begin
    core_released_edges = 0;
    #0.001;
    check_core_quiet("at the falling reset pin");
  end

  always @(negedge rst_ring_n) begin
    ring_released_edges = 0;
    #0.001;
    check_ring_quiet("at the falling reset pin");
  end

  always @(posedge clk_core) begin
    if (rst_core_n) core_released_edges++;
    #0.001;
    if (!rst_core_n || core_released_edges < 2) check_core_quiet("rising clock");
  end

  always @(negedge clk_core) begin
    #0.001;
    if (!rst_core_n || core_released_edges < 2) check_core_quiet("falling clock");
  end

  always @(posedge clk_ring) begin
    if (rst_ring_n) ring_released_edges++;
    #0.001;
    if (!rst_ring_n || ring_released_edges < 2) check_ring_quiet("rising clock");
  end

  always @(negedge clk_ring) begin
    #0.001;
    if (!rst_ring_n || ring_released_edges < 2) check_ring_quiet("falling clock");
  end

  // --------------------------------------------------------------------------
  // Timed counter reads
  // --------------------------------------------------------------------------

  // The core performs a read before it raises the acknowledge, which passes two
  // ring flops before the ring side can queue the reply, so the value read is the
  // counter of some core edge between the request's arrival and three ring
  // periods before the reply is seen.
  realtime history_ns [$];
  longint  history_lanes [$];

  always @(posedge clk_core) begin
    #0.002;
    history_ns.push_back($realtime);
    history_lanes.push_back(lanes_total);
  end

  always @(negedge rst_core_n) begin
    history_ns.delete();
    history_lanes.delete();
  end

  function automatic longint lanes_at(input realtime when_ns);
    for (int i = history_ns.size() - 1; i >= 0; i--)
      if (history_ns[i] <= when_ns) return history_lanes[i];
    return 0;
  endfunction

  function automatic void check_timed(input logic [7:0] address, input logic [31:0] data,
                                      input realtime taken_ns, input realtime reply_ns);
    longint lowest;
    longint highest;
    lowest  = lanes_at(taken_ns) - TIMED_SLACK;
    highest = lanes_at(reply_ns - 3.0 * ring_period_ns) + TIMED_SLACK;
    if (address != 8'h13)
      fail($sformatf("timed read of %h, only REGISTERS is timed", address));
    else if (longint'(data) < lowest || longint'(data) > highest)
      fail($sformatf("REGISTERS read %0d, the counter was %0d to %0d while the read could be performed",
                     data, lowest + TIMED_SLACK, highest - TIMED_SLACK));
    else
      $display("timed REGISTERS read %0d within %0d to %0d", data,
               lowest + TIMED_SLACK, highest - TIMED_SLACK);
  endfunction

  always @(posedge clk_core) begin
    while (u_ring.timed_data.size() > 0)
      check_timed(u_ring.timed_address.pop_front(), u_ring.timed_data.pop_front(),
                  u_ring.timed_taken_ns.pop_front(), u_ring.timed_reply_ns.pop_front());
  end

  // --------------------------------------------------------------------------
  // Tile descriptors
  // --------------------------------------------------------------------------

  int tile_gap;

  initial begin
    tile_gap   = 0;
    tile_valid = 1'b0;
    tile_desc  = '0;
  end

  task automatic send_tile(input logic [63:0] descriptor, input logic another_follows);
    int gap;
    gap = tile_gap > 0 ? $urandom_range(tile_gap) : 0;
    if (gap > 0) begin
      @(negedge clk_core);
      tile_valid = 1'b0;
      repeat (gap - 1) @(negedge clk_core);
    end
    @(negedge clk_core);
    tile_valid = 1'b1;
    tile_desc  = descriptor;
    begin
      int waited;
      waited = 0;
      do begin
        @(posedge clk_core);
        waited++;
        if (waited == WAIT_LIMIT) fail("tile descriptor never accepted");
      end while (!(tile_ready && rst_core_n) && waited < WAIT_LIMIT);
    end
    if (!another_follows || tile_gap > 0) begin
      @(negedge clk_core);
      tile_valid = 1'b0;
      tile_desc  = {$urandom, $urandom};
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic core_reset_pulse(input int length);
    #(period_ns * real'($urandom_range(1, 99)) / 100.0);
    $display("core reset at cycle %0d after %0d tokens, %0d lanes and %0d stall cycles of segment %0d",
             cycle, tokens, lanes_total, stall_cycles, segment);
    rst_core_n = 1'b0;
    segment    = segment + 1;
    repeat (length) @(posedge clk_core);
    #(period_ns * real'($urandom_range(1, 99)) / 100.0);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int length);
    #(ring_period_ns * real'($urandom_range(1, 99)) / 100.0);
    $display("ring reset at cycle %0d with %0d ring requests open, %0d tokens",
             cycle, ring_open, tokens);
    rst_ring_n = 1'b0;
    repeat (length) @(posedge clk_ring);
    #(ring_period_ns * real'($urandom_range(1, 99)) / 100.0);
    rst_ring_n = 1'b1;
  endtask

  task automatic core_reset(input int flags, input int x32, input logic [63:0] a64,
                            input logic [63:0] b64);
    int delay;
    int length;
    int id;
    delay  = (flags & RESET_RANDOM) != 0 ? $urandom_range(x32 & 32'hFFFF) : (x32 & 32'hFFFF);
    length = x32 >> 16;
    if (length < CORE_RESET_MIN) fail("core reset shorter than its minimum");
    repeat (delay) @(posedge clk_core);
    if ((flags & RESET_RING_REQ) != 0) begin
      fork
        begin
          repeat (4) @(posedge clk_core);
          u_ring.push(a64[46:0], 32'h2, b64[31:0], b64[63:32], id);
        end
      join_none
    end
    core_reset_pulse(length);
  endtask

  task automatic ring_reset(input int flags, input int x32);
    int delay;
    delay = (flags & RESET_RANDOM) != 0 ? $urandom_range(x32 & 32'hFFFF) : (x32 & 32'hFFFF);
    repeat (delay) @(posedge clk_ring);
    ring_reset_pulse(x32 >> 16);
  endtask

  // both asserted together; the core's release returns, the ring's may follow
  task automatic both_reset(input int flags, input int x32, input logic [63:0] a64);
    int core_length;
    int ring_length;
    int delay;
    core_length = x32 & 32'hFFFF;
    ring_length = x32 >> 16;
    delay       = (flags & RESET_RANDOM) != 0 ? $urandom_range(int'(a64)) : int'(a64);
    repeat (delay) @(posedge clk_core);
    #(period_ns * real'($urandom_range(1, 99)) / 100.0);
    $display("both resets at cycle %0d after %0d tokens and %0d lanes of segment %0d",
             cycle, tokens, lanes_total, segment);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    segment    = segment + 1;
    if ((flags & RESET_SAME_END) != 0) begin
      fork
        repeat (core_length) @(posedge clk_core);
        repeat (ring_length) @(posedge clk_ring);
      join
      #(period_ns * real'($urandom_range(1, 99)) / 100.0);
      rst_core_n = 1'b1;
      rst_ring_n = 1'b1;
    end else begin
      fork
        begin
          repeat (ring_length) @(posedge clk_ring);
          #(ring_period_ns * real'($urandom_range(1, 99)) / 100.0);
          rst_ring_n = 1'b1;
        end
      join_none
      repeat (core_length) @(posedge clk_core);
      #(period_ns * real'($urandom_range(1, 99)) / 100.0);
      rst_core_n = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic [191:0] script [SCRIPT_WORDS];
  real          window_start_ns;
  int           window_start_tokens;
  real          replay_cycles;
  real          port_cycles;

  task automatic wait_idle(input int expected_tokens);
    int waited;
    waited = 0;
    while (tokens < expected_tokens && waited < WAIT_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    if (tokens < expected_tokens)
      fail($sformatf("%0d of %0d tokens after %0d cycles", tokens, expected_tokens, WAIT_LIMIT));
    repeat (16) @(posedge clk_core);
    if (tokens != expected_tokens)
      fail($sformatf("%0d tokens, expected %0d", tokens, expected_tokens));
  endtask

  task automatic ring_operation(input int flags, input logic [63:0] a64, input logic [63:0] b64);
    logic [31:0] expected;
    int          id;
    expected = (flags & RING_STALLS) != 0 ? 32'(stall_cycles) : b64[31:0];
    u_ring.push(a64[46:0], flags, expected, b64[63:32], id);
    if ((flags & RING_INJECTED) != 0) u_ring.wait_injected(id);
    if ((flags & RING_WAIT) != 0) u_ring.wait_finished(id);
  endtask

  task automatic run_script();
    int step;
    step = 0;
    forever begin
      logic [7:0]  code;
      int          flags;
      int          x32;
      logic [63:0] a64;
      logic [63:0] b64;
      logic        another_tile;
      code  = script[step][191:184];
      flags = int'(script[step][183:160]);
      x32   = int'(script[step][159:128]);
      a64   = script[step][127:64];
      b64   = script[step][63:0];
      another_tile = script[step + 1][191:184] == 8'(OP_TILE);
      step++;
      case (code)
        OP_END:        return;
        OP_CONFIG:     window_base = a64[39:0];
        OP_TILE:       send_tile(a64, another_tile);
        OP_WAIT_IDLE:  wait_idle(x32);
        OP_RING:       ring_operation(flags, a64, b64);
        OP_WAIT:       repeat (x32) @(posedge clk_core);
        OP_WAIT_RING:  u_ring.wait_idle();
        OP_TILE_GAP:   tile_gap = x32;
        OP_LATENCY: begin
          latency_enable = x32[0];
          latency_strict = x32[1];
        end
        OP_WAIT_GROUP: begin
          longint start;
          int     waited;
          start  = cycle;
          waited = 0;
          while (last_group_accept < start && waited < WAIT_LIMIT) begin
            @(posedge clk_core);
            waited++;
          end
          if (last_group_accept < start) fail("no group beat accepted");
          repeat (x32) @(posedge clk_core);
        end
        OP_L2: begin
          l2_latency             = x32 & 32'hFFFF;
          l2_gap_percent         = (x32 >> 16) & 32'hFF;
          l2_arready_low_percent = (x32 >> 24) & 32'hFF;
          l2_garble_errors       = flags[0];
        end
        OP_CREDIT: begin
          credit_mode        = x32 & 32'hFF;
          credit_depth       = (x32 >> 8) & 32'hFF;
          credit_probability = (x32 >> 16) & 32'hFF;
        end
        OP_FRONT_END: begin
          front_end_release = x32 & 32'hFF;
          front_end_quiet   = (x32 >> 8) & 32'hFF;
          credit_hold       = x32[16];
          early_grant_edge  = (x32 >> 24) & 32'hFF;
        end
        OP_OVERFLOW: begin
          overflow_request = 1'b1;
          while (!overflow_done) @(posedge clk_core);
          repeat (4) @(posedge clk_core);
          overflow_request = 1'b0;
        end
        OP_MEASURE: begin
          if (x32[0]) begin
            skip_draws          = (x32 >> 8) & 32'hFF;
            measuring           = 1'b1;
            window_start_ns     = $realtime;
            window_start_tokens = tokens;
          end else begin
            int draws;
            measuring = 1'b0;
            draws     = tokens - window_start_tokens - skip_draws;
            if (draws <= 0) fail("no draws in the measured window");
            else begin
              replay_cycles = real'(group_cycles) / real'(draws);
              port_cycles   = real'(last_beat_cycle - first_beat_cycle + 1) / real'(draws);
            end
            if (test_name == "workload") begin
              $display("FIGURE replay_cycles %0.2f", replay_cycles);
              $display("FIGURE port_cycles_per_draw %0.2f", port_cycles);
              $display("FIGURE power_window_start_ns %0.1f", window_start_ns);
              $display("FIGURE power_window_end_ns %0.1f", $realtime);
            end else begin
              $display("FIGURE %s_replay_cycles %0.2f", test_name, replay_cycles);
              $display("FIGURE %s_port_cycles_per_draw %0.2f", test_name, port_cycles);
              if (skip_draws > 0)
                $display("FIGURE %s_first_draw_cycles %0.2f", test_name,
                         real'(skipped_group_cycles) / real'(skip_draws));
            end
          end
        end
        OP_CORE_RESET: core_reset(flags, x32, a64, b64);
        OP_RING_RESET: ring_reset(flags, x32);
        OP_BOTH_RESET: both_reset(flags, x32, a64);
        default:       fail($sformatf("unknown script operation %h", code));
      endcase
      if (total_errors() > 60) return;
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    rst_core_n    = 1'b1;
    rst_ring_n    = 1'b1;
    for (int i = 0; i < SCRIPT_WORDS; i++) script[i] = '0;
    #0.1;
    $readmemh($sformatf("tests/cases/%s/script.hex", test_name), script);
    if (script[0][191:184] != 8'(OP_CONFIG)) fail("script missing or empty");

    // both resets at their minimum length from power-up
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge clk_core);
        #(period_ns * real'($urandom_range(1, 99)) / 100.0);
        rst_core_n = 1'b1;
      end
      begin
        repeat (RING_RESET_MIN) @(posedge clk_ring);
        #(ring_period_ns * real'($urandom_range(1, 99)) / 100.0);
        rst_ring_n = 1'b1;
      end
    join

    run_script();
    repeat (32) @(posedge clk_core);

    if (latency_enable) $display("FIGURE latency_cycles %0d", latency_max);
    if (ring_open != 0) fail($sformatf("%0d ring requests still open", ring_open));
    $display("run %s seed %0d: %0d cycles, %0d lanes, %0d stall cycles, %0d busy ring replies, errors l2 %0d state bus %0d ring %0d bench %0d",
             test_name, seed, cycle, lanes_total, stall_cycles, ring_busy, l2_errors,
             front_end_errors, ring_errors, bench_errors);
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  initial begin
    #1;
    repeat (RUN_LIMIT) @(posedge clk_core);
    $display("ERROR bench: watchdog after %0d cycles", RUN_LIMIT);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
