// ============================================================================
// sdg_ar_queue.sv : two-entry AXI read address output queue
// ============================================================================
module sdg_ar_queue (
  input  logic        clk,
  input  logic        rst_n,

  // request from the walker
  input  logic        push,
  input  logic [33:0] push_address,
  input  logic [5:0]  push_length,
  output logic        full,
  output logic        empty,

  // AXI read address
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [39:0] axi_araddr,
  output logic [7:0]  axi_arlen
);

  logic        out_valid;
  logic [33:0] out_address;
  logic [5:0]  out_length;
  logic        spare_valid;
  logic [33:0] spare_address;
  logic [5:0]  spare_length;
  logic        accepted;
  logic        out_free;

  // --------------------------------------------------------------------------
  // Queue control
  // --------------------------------------------------------------------------
  // The walker sees only the registered full and empty flags, so axi_arready reaches
  // no further than the two entries here.
  assign accepted = axi_arvalid & axi_arready;
  assign out_free = ~out_valid | accepted;
  assign full     = out_valid & spare_valid;
  assign empty    = ~out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid | push;
      end
      if (out_free) begin
        spare_valid <= spare_valid & push;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Address and length
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (spare_valid) begin
        out_address <= spare_address;
        out_length  <= spare_length;
      end else begin
        out_address <= push_address;
        out_length  <= push_length;
      end
    end
    if (push & (spare_valid | ~out_free)) begin
      spare_address <= push_address;
      spare_length  <= push_length;
    end
  end

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------
  assign axi_arvalid = out_valid & rst_n;
  assign axi_araddr  = {out_address, 6'b0};
  assign axi_arlen   = {2'b0, out_length};

endmodule
