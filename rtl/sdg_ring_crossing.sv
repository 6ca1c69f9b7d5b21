// ============================================================================
// sdg_ring_crossing.sv : four-phase handshake between ring and core
// ============================================================================
module sdg_ring_crossing (
  // ring side
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic start,
  output logic done,

  // core side
  input  logic clk_core,
  input  logic rst_core_n,
  output logic access
);

  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_ring;

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------
  // A new request waits until the acknowledge of the last one has fallen,
  // which also covers a ring reset in the middle of a handshake.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      request <= 1'b0;
    end else if (request) begin
      request <= ~acknowledge_ring;
    end else begin
      request <= start & ~acknowledge_ring;
    end
  end

  assign done = request & acknowledge_ring;

  sdg_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk_ring),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------
  // A request still raised when a core reset ends is performed again.
  sdg_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk_core),
    .data_in  (request),
    .data_out (request_core)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  // No access is performed in reset, so the read data holds while the ring side
  // may still take it on an acknowledge raised before the reset.
  assign access = request_core & ~acknowledge & rst_core_n;

endmodule
