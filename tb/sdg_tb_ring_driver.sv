// ============================================================================
// sdg_tb_ring_driver.sv : register ring driver and reply checker
// ============================================================================

`timescale 1ns/1ps

module sdg_tb_ring_driver (
  input  logic           clk,
  input  logic           rst_n,
  input  longint         cycle,

  output logic           ring_in_valid,
  output logic [46:0]    ring_in_data,
  input  logic           ring_out_valid,
  input  logic [46:0]    ring_out_data,
  input  logic           core_rst_n,

  output int             errors,
  output int             open_requests,
  output int             busy_replies
);

  // --------------------------------------------------------------------------
  // Ring word fields
  // --------------------------------------------------------------------------

  localparam int BUSY  = 46;
  localparam int WRITE = 41;
  localparam int REPLY = 40;

  localparam int FLAG_CHECK  = 1 << 1;
  localparam int FLAG_EITHER = 1 << 3;
  localparam int FLAG_TIMED  = 1 << 5;
  localparam int FLAG_BUSY   = 1 << 6;
  localparam int FLAG_BEFORE = 1 << 7;

  localparam int PREDICT_NONE  = 0;
  localparam int PREDICT_EXACT = 1;
  localparam int PREDICT_REPLY = 2;

  localparam int REPLY_TIMEOUT = 200;
  localparam int RESET_WINDOW  = 16;     // cycles after a ring reset in which a request may be busy
  localparam int REPEAT_LIMIT  = 50;
  localparam int CORE_LOADED   = 2;      // ring edges after the core reset pin rises

  typedef struct {
    int          id;
    logic [46:0] word;
    int          flags;
    logic [31:0] expected;
    logic [31:0] alternative;
    realtime     taken_ns;
    int          busy_count;
    longint      ready_cycle;
  } entry_t;

  // replies to timed reads, checked by the sequencer against a counter's history
  logic [7:0]  timed_address  [$];
  logic [31:0] timed_data     [$];
  realtime     timed_taken_ns [$];
  realtime     timed_reply_ns [$];

  entry_t  queue[$];
  entry_t  repeats[$];
  entry_t  driven;
  logic    driven_valid;
  entry_t  pending;
  logic    pending_valid;
  logic    pending_maybe_busy;
  int      pending_age;
  longint  ring_released_cycle;
  int      next_id;
  int      injected_id;
  int      finished [int];
  int      released_edges;
  int      core_released_edges;
  int      predict_kind;
  logic [46:0] predict_word;

  function automatic logic [3:0] hop_of(input logic [46:0] word);
    return word[45:42];
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR ring cycle %0d: %s", cycle, message);
  endfunction

  initial begin
    errors         = 0;
    open_requests  = 0;
    next_id        = 1;
    injected_id    = 0;
    driven_valid   = 1'b0;
    pending_valid  = 1'b0;
    pending_maybe_busy = 1'b0;
    pending_age    = 0;
    released_edges = 0;
    core_released_edges = 1000;
    busy_replies   = 0;
    ring_released_cycle = -1000;
    predict_kind   = PREDICT_NONE;
    ring_in_valid  = 1'b0;
    ring_in_data   = '0;
  end

  // --------------------------------------------------------------------------
  // Requests from the sequencer
  // --------------------------------------------------------------------------

  task automatic push(input logic [46:0] word, input int flags,
                      input logic [31:0] expected, input logic [31:0] alternative,
                      output int id);
    entry_t entry;
    entry.id          = next_id;
    entry.word        = word;
    entry.flags       = flags;
    entry.expected    = expected;
    entry.alternative = alternative;
    entry.taken_ns    = 0.0;
    entry.busy_count  = 0;
    entry.ready_cycle = 0;
    id                = next_id;
    next_id++;
    queue.push_back(entry);
    open_requests++;
  endtask

  task automatic wait_injected(input int id);
    while (injected_id < id && !finished.exists(id)) @(posedge clk);
  endtask

  task automatic wait_finished(input int id);
    while (!finished.exists(id)) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (queue.size() > 0 || repeats.size() > 0 || pending_valid || driven_valid)
      @(posedge clk);
  endtask

  function automatic void finish(input int id);
    finished[id] = 1;
    open_requests--;
  endfunction

  // A busy request is sent again a few cycles later, in its original order, so
  // that a read repeated behind a write still sees it.
  function automatic void repeat_later(input entry_t entry);
    busy_replies++;
    entry.busy_count++;
    entry.ready_cycle = cycle + longint'($urandom_range(2, 6));
    if (entry.busy_count > REPEAT_LIMIT) begin
      fail($sformatf("request %h busy %0d times", entry.word, entry.busy_count));
      finish(entry.id);
    end else begin
      int place;
      place = 0;
      while (place < repeats.size() && repeats[place].id < entry.id) place++;
      repeats.insert(place, entry);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reset: words in flight and the open request are lost
  // --------------------------------------------------------------------------

  always @(negedge rst_n) begin
    foreach (queue[i]) finish(queue[i].id);
    foreach (repeats[i]) finish(repeats[i].id);
    queue.delete();
    repeats.delete();
    if (pending_valid) finish(pending.id);
    if (driven_valid) finish(driven.id);
    pending_valid  = 1'b0;
    driven_valid   = 1'b0;
    predict_kind   = PREDICT_NONE;
    released_edges = 0;
    ring_in_valid  = 1'b0;
  end

  always @(posedge rst_n) ring_released_cycle = cycle;

  // --------------------------------------------------------------------------
  // Core reset: a reply loaded before the core can have left it
  // --------------------------------------------------------------------------

  // An access performed after a core reset raises the acknowledge at the third
  // core edge after the pin rises, and its reply is seen here no earlier than
  // the fifth ring edge after that. A reply seen while the pin is low, or at the
  // first two ring edges after it rises, was therefore read before the reset.
  always @(negedge core_rst_n) core_released_edges = 0;

  function automatic logic read_before_core_reset();
    return !core_rst_n || core_released_edges < CORE_LOADED;
  endfunction

  // --------------------------------------------------------------------------
  // Driving at the falling edge, only while the node is out of reset
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    if (rst_n && released_edges >= 2 && repeats.size() > 0 && cycle >= repeats[0].ready_cycle) begin
      driven        = repeats.pop_front();
      driven_valid  = 1'b1;
      ring_in_valid = 1'b1;
      ring_in_data  = driven.word;
    end else if (rst_n && released_edges >= 2 && queue.size() > 0) begin
      driven        = queue.pop_front();
      driven_valid  = 1'b1;
      ring_in_valid = 1'b1;
      ring_in_data  = driven.word;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data  = {15'($urandom), 32'($urandom)};
    end
  end

  // --------------------------------------------------------------------------
  // Checking at the rising edge
  // --------------------------------------------------------------------------

  function automatic logic [46:0] busy_word(input logic [46:0] request);
    logic [46:0] word;
    word        = request;
    word[BUSY]  = 1'b1;
    word[REPLY] = 1'b1;
    return word;
  endfunction

  function automatic logic [46:0] reply_word(input entry_t entry, input logic [31:0] data);
    logic [46:0] word;
    word          = entry.word;
    word[BUSY]    = 1'b0;
    word[45:42]   = 4'd0;
    word[REPLY]   = 1'b1;
    word[31:0]    = data;
    return word;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin

      // output registered at the last edge against its prediction
      if (released_edges >= 3) begin
        case (predict_kind)
          PREDICT_NONE:
            if (ring_out_valid && pending_valid && pending_maybe_busy && pending_age == 1
                && ring_out_data == busy_word(pending.word)) begin
              pending_valid = 1'b0;
              repeat_later(pending);
            end else if (ring_out_valid)
              fail($sformatf("ring word %h where the slot should be empty", ring_out_data));
          PREDICT_EXACT:
            if (!ring_out_valid)
              fail($sformatf("ring word %h missing", predict_word));
            else if (ring_out_data != predict_word)
              fail($sformatf("ring word %h, expected %h", ring_out_data, predict_word));
          default:
            if (ring_out_valid) begin
              logic [31:0] data;
              data = ring_out_data[31:0];
              if (ring_out_data[46:32] != reply_word(pending, data)[46:32])
                fail($sformatf("reply %h to request %h", ring_out_data, pending.word));
              else if ((pending.flags & FLAG_BUSY) != 0 && pending.busy_count == 0)
                fail($sformatf("request %h sent while another was pending was not busy",
                               pending.word));
              else if (pending.word[WRITE] && data != pending.word[31:0])
                fail($sformatf("write reply data %h, expected %h", data, pending.word[31:0]));
              else if (!pending.word[WRITE] && (pending.flags & FLAG_BEFORE) != 0
                       && read_before_core_reset()) begin
                if (data != pending.expected)
                  fail($sformatf("read of %h gave %h in a core reset, expected %h from before it",
                                 pending.word[39:32], data, pending.expected));
                else
                  $display("read of %h gave %h in a core reset", pending.word[39:32], data);
              end
              else if (!pending.word[WRITE] && (pending.flags & FLAG_TIMED) != 0) begin
                timed_address.push_back(pending.word[39:32]);
                timed_data.push_back(data);
                timed_taken_ns.push_back(pending.taken_ns);
                timed_reply_ns.push_back($realtime);
              end
              else if (!pending.word[WRITE] && (pending.flags & FLAG_CHECK) != 0
                       && data != pending.expected
                       && !((pending.flags & FLAG_EITHER) != 0 && data == pending.alternative))
                fail($sformatf("read of %h gave %h, expected %h", pending.word[39:32], data,
                               pending.expected));
              finish(pending.id);
              pending_valid = 1'b0;
            end
        endcase
      end

      // word sampled at this edge gives the next prediction
      predict_kind = PREDICT_NONE;
      if (released_edges >= 2) begin
        if (driven_valid) begin
          injected_id = driven.id;
          if (driven.word[REPLY]) begin
            predict_kind = PREDICT_EXACT;
            predict_word = driven.word;
            finish(driven.id);
          end else if (hop_of(driven.word) != 4'd0) begin
            predict_kind = PREDICT_EXACT;
            predict_word = driven.word;
            predict_word[45:42] = hop_of(driven.word) - 4'd1;
            finish(driven.id);
          end else if (pending_valid) begin
            predict_kind = PREDICT_EXACT;
            predict_word = busy_word(driven.word);
            repeat_later(driven);
          end else begin
            pending            = driven;
            pending.taken_ns   = $realtime;
            pending_valid      = 1'b1;
            pending_maybe_busy = cycle - ring_released_cycle <= RESET_WINDOW;
            pending_age        = 0;
          end
        end else if (pending_valid) begin
          predict_kind = PREDICT_REPLY;
        end
      end
      driven_valid = 1'b0;

      if (pending_valid) begin
        pending_age++;
        if (pending_age == REPLY_TIMEOUT)
          fail($sformatf("no reply to request %h", pending.word));
      end
      released_edges++;
    end
    if (core_rst_n) core_released_edges++;
  end

endmodule
