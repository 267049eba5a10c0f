// ----------------------------------------------------------------------
// bhp_fifo_ctrl.sv  Slot FIFO pointers, occupancy and link ready
// ----------------------------------------------------------------------

module bhp_fifo_ctrl (
  input  logic            clock,
  input  logic            reset_n,

  // Symbol writes
  input  logic            write_enable,
  input  logic [2:0]      write_slot,
  input  logic [23:0]     write_symbol,

  // Step reads
  input  logic [2:0]      phase,
  input  logic            decision,
  input  logic [7:0]      consume,
  input  logic [7:0]      step_mask,
  output logic [23:0]     symbol,

  // FIFO SRAMs, slots 0-3 in the first and 4-7 in the second
  output logic [1:0]      fifo_write_enable,
  output logic [8:0]      fifo_write_address,
  output logic [31:0]     fifo_write_data,
  output logic [1:0]      fifo_read_enable,
  output logic [8:0]      fifo_read_address,
  input  logic [31:0]     fifo0_read_data,
  input  logic [31:0]     fifo1_read_data,

  // Slot state
  output logic [7:0]      slot_nonempty,
  output logic [7:0]      slot_filled,
  output logic [7:0][7:0] occupancy,
  output logic            sym_ready
);

  logic [7:0][6:0] write_pointer;
  logic [7:0][6:0] read_pointer;
  logic [7:0]      pending;
  logic [7:0]      write_strobe;
  logic [7:0]      read_strobe;
  logic [7:0]      room;
  logic [2:0]      read_slot;
  logic            read_enable;

  // Symbol write
  assign write_strobe = write_enable ? (8'b1 << write_slot) : '0;
  assign fifo_write_enable = {write_enable && write_slot[2], write_enable && !write_slot[2]};
  assign fifo_write_address = {write_slot[1:0], write_pointer[write_slot]};
  assign fifo_write_data = {8'h00, write_symbol};

  // Step read, slot k issued at D+k
  assign read_slot = phase + 3'd1;
  assign read_enable = decision ? consume[0] : step_mask[read_slot];
  assign read_strobe = read_enable ? (8'b1 << read_slot) : '0;
  assign fifo_read_enable = {read_enable && read_slot[2], read_enable && !read_slot[2]};
  assign fifo_read_address = {read_slot[1:0], read_pointer[read_slot]};

  // Symbol for the lanes, zero for a dark slot
  always_comb begin
    if (!step_mask[phase]) begin
      symbol = '0;
    end else if (phase[2]) begin
      symbol = fifo1_read_data[23:0];
    end else begin
      symbol = fifo0_read_data[23:0];
    end
  end

  // Slot flags
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot_nonempty[k] = (occupancy[k] != '0);
      slot_filled[k] = slot_nonempty[k] || write_strobe[k];
      room[k] = ({1'b0, occupancy[k]} + 9'(pending[k]) <= 9'd125);
    end
  end

  // Pointers, occupancy and read-pending flags
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      pending <= '0;
      sym_ready <= 1'b0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (write_strobe[k]) begin
          write_pointer[k] <= write_pointer[k] + 7'd1;
        end
        if (read_strobe[k]) begin
          read_pointer[k] <= read_pointer[k] + 7'd1;
        end
        if (write_strobe[k] && !consume[k]) begin
          occupancy[k] <= occupancy[k] + 8'd1;
        end else if (consume[k] && !write_strobe[k]) begin
          occupancy[k] <= occupancy[k] - 8'd1;
        end
        pending[k] <= consume[k] || (pending[k] && phase != 3'(k));
      end
      sym_ready <= &room;
    end
  end

  // Invariants
  for (genvar k = 0; k < 8; k++) begin : slot_check
    assert property (@(posedge clock) disable iff (!reset_n) occupancy[k] <= 8'd128);
    assert property (@(posedge clock) disable iff (!reset_n) consume[k] |-> slot_nonempty[k]);
  end

  assert property (@(posedge clock) disable iff (!reset_n)
    (fifo_write_enable & fifo_read_enable) != '0 |-> fifo_write_address != fifo_read_address);

endmodule
