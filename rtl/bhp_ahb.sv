// ----------------------------------------------------------------------
// bhp_ahb.sv  AHB-Lite slave and host clock side of the crossing
// ----------------------------------------------------------------------

module bhp_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // Crossing
  output logic        request,
  output logic [12:0] hold_address,
  output logic        hold_write,
  output logic [31:0] hold_write_data,
  input  logic        acknowledge,
  input  logic        unready,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        interrupt_level
);

  localparam logic [2:0] SIZE_WORD = 3'd2;

  logic        acknowledge_sync;
  logic        unready_sync;
  logic [3:0]  settle_count;
  logic        settled;
  logic        address_phase;
  logic        data_phase;
  logic        raise;
  logic [12:0] transfer_address;
  logic        transfer_write;

  // Synchronizers
  bhp_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clock   (hclk),
    .reset_n (hresetn),
    .d       (acknowledge),
    .q       (acknowledge_sync)
  );

  bhp_sync #(
    .RESET_VALUE (1'b0)
  ) u_unready_sync (
    .clock   (hclk),
    .reset_n (hresetn),
    .d       (unready),
    .q       (unready_sync)
  );

  bhp_sync #(
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clock   (hclk),
    .reset_n (hresetn),
    .d       (interrupt_level),
    .q       (irq)
  );

  // Settle time after reset. An acknowledge that answers a request from
  // before the reset rises and falls within these 16 edges.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle_count <= 4'd15;
    end else if (!settled) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  assign settled = (settle_count == 4'd0);

  // Transfer state. It is held in the hreadyout, hresp and request
  // registers themselves (idle 100, first error cycle 010, last error
  // cycle 110, data phase 000, request raised 001).
  assign address_phase = hsel && htrans[1] && hready;
  assign data_phase = !hreadyout && !hresp;
  assign raise = data_phase && !request && !unready_sync && !acknowledge_sync && settled;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      request <= 1'b0;
      hrdata <= '0;
    end else begin
      hrdata <= '0;
      if (hreadyout) begin
        hreadyout <= !address_phase;
        hresp <= address_phase && hsize != SIZE_WORD;
      end else if (hresp) begin
        hreadyout <= 1'b1;
      end else if (unready_sync) begin
        request <= 1'b0;
        hresp <= 1'b1;
      end else if (request && acknowledge_sync) begin
        request <= 1'b0;
        hreadyout <= !response_error;
        hresp <= response_error;
        if (!response_error && !hold_write) begin
          hrdata <= response_data;
        end
      end else if (raise) begin
        request <= 1'b1;
      end
    end
  end

  // Address phase capture
  always_ff @(posedge hclk) begin
    if (hreadyout && address_phase) begin
      transfer_address <= haddr;
      transfer_write <= hwrite;
    end
  end

  // Hold registers, still while the request is high
  always_ff @(posedge hclk) begin
    if (raise) begin
      hold_address <= transfer_address;
      hold_write <= transfer_write;
      hold_write_data <= hwdata;
    end
  end

  // Invariants
  assert property (@(posedge hclk) disable iff (!hresetn) request |-> data_phase);

endmodule
