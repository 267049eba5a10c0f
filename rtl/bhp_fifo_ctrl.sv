// ----------------------------------------------------------------------
// bhp_fifo_ctrl.sv  Slot FIFO pointers, occupancy and link ready
// ----------------------------------------------------------------------

module bhp_fifo_ctrl (
  input  logic            clock,
  input  logic            fifo_clock,
  input  logic            reset_n,
  output logic            fifo_gate_enable,

  // Symbol writes
  input  logic            write_enable,
  input  logic [2:0]      write_slot,
  input  logic [23:0]     write_symbol,

  // Step reads
  input  logic [2:0]      phase,
  input  logic            decision,
  input  logic [7:0]      consume,
  input  logic [7:0]      step_mask,
  input  logic            step_possible,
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
  logic [7:0][6:0] write_pointer_next;
  logic [7:0][6:0] read_pointer_next;
  logic [7:0][7:0] occupancy_next;
  logic [7:0]      pending_next;
  logic            stepping;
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

  // Step read, slot k issued at D+k. The slot is held at 0 outside a step
  // window to keep the read address still, and it is 0 at the decision anyway.
  assign stepping = (step_mask != '0);
  assign read_slot = (phase + 3'd1) & {3{stepping}};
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

  // Next state
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write_pointer_next[k] = write_pointer[k] + 7'(write_strobe[k]);
      read_pointer_next[k] = read_pointer[k] + 7'(read_strobe[k]);
      if (write_strobe[k] && !consume[k]) begin
        occupancy_next[k] = occupancy[k] + 8'd1;
      end else if (consume[k] && !write_strobe[k]) begin
        occupancy_next[k] = occupancy[k] - 8'd1;
      end else begin
        occupancy_next[k] = occupancy[k];
      end
      pending_next[k] = consume[k] || (pending[k] && phase != 3'(k));
    end
  end

  // The state changes only on a symbol write, at a step decision and in
  // the step window that follows. Each read-pending flag lies inside the
  // step window, and a step needs one of the scheduler's ready terms.
  assign fifo_gate_enable = write_enable || stepping || step_possible;

  // Pointers, occupancy and read-pending flags
  always_ff @(posedge fifo_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      pending <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      occupancy <= occupancy_next;
      pending <= pending_next;
    end
  end

  // Link ready stays on the free-running clock because it follows the
  // state one edge late, when the gate may already be closed
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sym_ready <= 1'b0;
    end else begin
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

  // A closed gate must never hold back a change
  assert property (@(posedge clock) disable iff (!reset_n)
    !fifo_gate_enable |-> write_pointer_next == write_pointer && read_pointer_next == read_pointer
                          && occupancy_next == occupancy && pending_next == pending);

endmodule
