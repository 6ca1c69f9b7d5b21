// ============================================================================
// sdg_tb_l2_model.sv : AXI4 read slave with fixed latency
// ============================================================================

`timescale 1ns/1ps

module sdg_tb_l2_model (
  input  logic           clk,
  input  logic           rst_n,
  input  longint         cycle,

  input  logic [3:0]     arid,
  input  logic [39:0]    araddr,
  input  logic [7:0]     arlen,
  input  logic [2:0]     arsize,
  input  logic [1:0]     arburst,
  input  logic [3:0]     arcache,
  input  logic [2:0]     arprot,
  input  logic           arvalid,
  output logic           arready,
  output logic [3:0]     rid,
  output logic [511:0]   rdata,
  output logic [1:0]     rresp,
  output logic           rlast,
  output logic           rvalid,
  input  logic           rready,

  input  logic [39:0]    window_base,
  input  int             latency,
  input  int             gap_percent,
  input  int             arready_low_percent,
  input  logic           garble_errors,
  input  logic           measuring,
  input  int             skip_draws,

  output int             errors,
  output longint         stall_cycles,
  output longint         group_cycles,
  output longint         skipped_group_cycles,
  output longint         first_beat_cycle,
  output longint         last_beat_cycle,
  output longint         last_group_accept
);

  // --------------------------------------------------------------------------
  // Memory window and line tags
  // --------------------------------------------------------------------------

  localparam int WINDOW_BEATS = 65536;
  localparam int KIND_BUCKET  = 1;
  localparam int KIND_HEADER  = 2;
  localparam int KIND_GROUP   = 3;

  logic [511:0] memory [WINDOW_BEATS];
  logic [7:0]   tags   [WINDOW_BEATS];

  string test_name;

  initial begin
    errors            = 0;
    stall_cycles      = 0;
    group_cycles      = 0;
    skipped_group_cycles = 0;
    first_beat_cycle  = -1;
    last_beat_cycle   = -1;
    last_group_accept = -1;
    for (int i = 0; i < WINDOW_BEATS; i++) tags[i] = 8'h00;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $readmemh($sformatf("tests/cases/%s/memory.hex", test_name), memory);
    $readmemh($sformatf("tests/cases/%s/tags.hex", test_name), tags);
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR l2 cycle %0d: %s", cycle, message);
  endfunction

  // --------------------------------------------------------------------------
  // Outstanding bursts
  // --------------------------------------------------------------------------

  typedef struct {
    logic [39:0] address;
    int          beats;
    longint      ready_cycle;
  } burst_t;

  burst_t  bursts[$];
  int      beat_number;
  logic    beat_taken;
  logic    ar_waiting;
  logic [39:0] ar_address_seen;
  logic [7:0]  ar_length_seen;

  function automatic int line_index(input logic [39:0] address);
    logic [39:0] offset;
    offset = address - window_base;
    if (offset >= 40'(WINDOW_BEATS) * 64) return -1;
    return int'(offset >> 6);
  endfunction

  // The measured window counts the draws whose record header beat is taken
  // after it opens. Its first skip_draws draws are counted apart, in
  // skipped_group_cycles, and left out of group_cycles and of the port
  // window, so that the figures give the sustained rate. The R channel keeps
  // the records in order, so a group beat belongs to the draw of the last
  // header beat taken before it.
  int headers_taken;

  always @(posedge measuring) begin
    group_cycles     = 0;
    skipped_group_cycles = 0;
    headers_taken    = 0;
    first_beat_cycle = -1;
    last_beat_cycle  = -1;
  end

  // --------------------------------------------------------------------------
  // Reset: nothing offered, nothing owed
  // --------------------------------------------------------------------------

  always @(negedge rst_n) begin
    bursts.delete();
    beat_number  = 0;
    beat_taken   = 1'b0;
    ar_waiting   = 1'b0;
    arready      = 1'b0;
    rvalid       = 1'b0;
    rlast        = 1'b0;
    stall_cycles = 0;
  end

  // --------------------------------------------------------------------------
  // Sampling at the rising edge
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin

      // address channel
      if (ar_waiting && (!arvalid || araddr != ar_address_seen || arlen != ar_length_seen))
        fail("read address changed or withdrawn before arready");
      ar_waiting = arvalid && !arready;
      ar_address_seen = araddr;
      ar_length_seen  = arlen;
      if (arvalid && arready) begin
        int first;
        first = line_index(araddr);
        if (arid != 4'd0)         fail($sformatf("arid %0d, not 0", arid));
        if (arsize != 3'd6)       fail($sformatf("arsize %0d, not 6", arsize));
        if (arburst != 2'b01)     fail($sformatf("arburst %0d, not INCR", arburst));
        if (arcache != 4'b0011)   fail($sformatf("arcache %b, not 0011", arcache));
        if (arprot != 3'b000)     fail($sformatf("arprot %b, not 000", arprot));
        if (arlen > 8'd63)        fail($sformatf("arlen %0d over 63", arlen));
        if (araddr[5:0] != 6'd0)  fail($sformatf("araddr %h not 64-byte aligned", araddr));
        assert (int'(araddr % 40'd4096) + (int'(arlen) + 1) * 64 <= 4096)
        else fail($sformatf("burst at %h of %0d beats crosses 4 KB", araddr, arlen + 1));
        if (first < 0 || first + int'(arlen) >= WINDOW_BEATS)
          fail($sformatf("burst at %h outside the memory window", araddr));
        else if (tags[first][3:2] == 2'(KIND_BUCKET) && arlen > 8'd1)
          fail($sformatf("bucket burst at %h of %0d beats, more than 2", araddr, arlen + 1));
        bursts.push_back('{address: araddr, beats: int'(arlen) + 1,
                           ready_cycle: cycle + longint'(latency)});
      end

      // data channel
      beat_taken = 1'b0;
      if (rvalid) begin
        int  index;
        logic is_group;
        logic is_header;
        logic is_record;
        logic counted;
        index     = line_index(bursts[0].address + 40'(beat_number) * 64);
        is_group  = index >= 0 && tags[index][3:2] == 2'(KIND_GROUP);
        is_header = index >= 0 && tags[index][3:2] == 2'(KIND_HEADER);
        is_record = index >= 0 && tags[index][3:2] >= 2'(KIND_HEADER);
        counted   = skip_draws == 0 ||
                    (is_header ? headers_taken >= skip_draws : headers_taken > skip_draws);
        if (measuring) begin
          if (counted) begin
            if (first_beat_cycle < 0 && is_record) first_beat_cycle = cycle;
            if (is_group) group_cycles++;
          end else if (is_group) begin
            skipped_group_cycles++;
          end
        end
        if (!rready) stall_cycles++;
        if (rready) begin
          beat_taken = 1'b1;
          if (measuring && counted) last_beat_cycle = cycle;
          if (measuring && is_header) headers_taken++;
          if (is_group) last_group_accept = cycle;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Driving at the falling edge
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    if (!rst_n) begin
      arready = 1'b0;
      rvalid  = 1'b0;
      rdata   = '0;
    end else begin
      arready = $urandom_range(99) >= arready_low_percent;

      if (beat_taken) begin
        beat_taken = 1'b0;
        beat_number++;
        if (beat_number == bursts[0].beats) begin
          void'(bursts.pop_front());
          beat_number = 0;
        end
        rvalid = 1'b0;
      end

      if (!rvalid && bursts.size() > 0 && cycle >= bursts[0].ready_cycle
          && $urandom_range(99) >= gap_percent) begin
        int index;
        index  = line_index(bursts[0].address + 40'(beat_number) * 64);
        rvalid = 1'b1;
        rid    = 4'd0;
        rlast  = beat_number == bursts[0].beats - 1;
        if (index < 0 || tags[index][3:2] == 2'd0) begin
          fail($sformatf("read of unwritten line %h",
                         bursts[0].address + 40'(beat_number) * 64));
          rdata = '0;
          rresp = 2'b10;
        end else begin
          rdata = memory[index];
          rresp = tags[index][1:0];

          // an errored beat may carry anything
          if (garble_errors && rresp != 2'b00)
            for (int w = 0; w < 16; w++) rdata[32 * w +: 32] = $urandom;
        end
      end else if (!rvalid) begin
        for (int w = 0; w < 16; w++) rdata[32 * w +: 32] = $urandom;
        rresp = 2'($urandom);
        rlast = 1'($urandom);
      end
    end
  end

endmodule
