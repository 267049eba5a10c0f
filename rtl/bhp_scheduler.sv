// ----------------------------------------------------------------------
// bhp_scheduler.sv  Dwell walk, step decision and lane gating
// ----------------------------------------------------------------------

module bhp_scheduler #(
  parameter int NUM_LANES = 8
) (
  input  logic                 clock,
  input  logic                 reset_n,

  // Control
  input  logic                 enable,
  input  logic                 swap_request,
  input  logic [7:0]           table_last,
  input  logic                 sf_strobe,

  // Slot state
  input  logic [7:0]           slot_nonempty,
  input  logic [7:0]           slot_filled,

  // Dwell table, port 1
  output logic                 dwell_read_enable,
  output logic [7:0]           dwell_read_address,
  input  logic [31:0]          dwell_read_data,

  // Coefficient memories, port 1
  output logic                 coefficient_read_enable,
  output logic [7:0]           coefficient_read_address,

  // Step
  output logic [2:0]           phase,
  output logic                 decision,
  output logic                 step_possible,
  output logic [7:0]           consume,
  output logic [7:0]           step_mask,
  output logic [7:0]           previous_mask,
  output logic                 first_column,
  output logic [NUM_LANES-1:0] lane_enable,

  // Status
  output logic                 running,
  output logic                 table_end,
  output logic                 bank,
  output logic                 swap_pending,
  output logic [7:0]           index,

  // Interrupt events
  output logic                 underflow_event,
  output logic                 superframe_event,
  output logic                 swap_event,
  output logic                 table_end_event
);

  localparam logic [2:0] DECISION_PHASE = 3'd7;

  // Entry 0 copy and next-entry prefetch
  logic [7:0]  entry0_lit;
  logic [3:0]  entry0_pattern;
  logic [15:0] entry0_length;
  logic [7:0]  next_lit;
  logic [3:0]  next_pattern;
  logic [15:0] next_length;
  logic        entry0_loading;
  logic        next_loading;
  logic        switched;

  // Current entry
  logic [7:0]  current_lit;
  logic [3:0]  current_pattern;
  logic [15:0] dwell_remaining;
  logic        dwell_last;
  logic        at_last;

  // Precomputed decision terms
  logic        sf_pending;
  logic        ready_entry0;
  logic        ready_next;
  logic        ready_current;

  // Decision
  logic        superframe_switch;
  logic        take_entry0;
  logic        advance;
  logic        take_next;
  logic        walk_end;
  logic        count_period;
  logic        runs;
  logic        step;
  logic [7:0]  selected_lit;
  logic [3:0]  selected_pattern;
  logic        selected_ready;
  logic        bank_next;
  logic [7:0]  index_next;
  logic        stepping;
  logic [2:0]  column;

  // Period timer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  assign decision = (phase == DECISION_PHASE);

  // Decision rules by priority
  assign superframe_switch = decision && sf_pending;
  assign take_entry0 = superframe_switch && enable;
  assign advance = decision && !sf_pending && enable && running && dwell_last;
  assign take_next = advance && !at_last;
  assign walk_end = advance && at_last;
  assign count_period = decision && !sf_pending && enable && running && !dwell_last;
  assign runs = take_entry0 || take_next || count_period;

  // Entry for the coming period
  always_comb begin
    if (take_entry0) begin
      selected_lit = entry0_lit;
      selected_pattern = entry0_pattern;
      selected_ready = ready_entry0;
    end else if (take_next) begin
      selected_lit = next_lit;
      selected_pattern = next_pattern;
      selected_ready = ready_next;
    end else begin
      selected_lit = current_lit;
      selected_pattern = current_pattern;
      selected_ready = ready_current;
    end
  end

  // Step or blank
  assign step = runs && selected_ready;
  assign consume = step ? selected_lit : '0;
  assign underflow_event = runs && selected_lit != '0 && !selected_ready;

  // Every step needs one of the ready terms. The FIFO gate takes these
  // registers instead of the step itself, because its enable is timed
  // against the early clock at the root.
  assign step_possible = decision && (ready_entry0 || ready_next || ready_current);

  assign bank_next = bank ^ (superframe_switch && swap_pending);
  assign index_next = take_entry0 ? 8'd0 : index + 8'(take_next);

  // Interrupt events
  assign superframe_event = superframe_switch;
  assign swap_event = superframe_switch && swap_pending;
  assign table_end_event = walk_end;

  // Walk state
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      table_end <= 1'b0;
      index <= '0;
      bank <= 1'b0;
      swap_pending <= 1'b0;
      sf_pending <= 1'b0;
      switched <= 1'b0;
    end else begin
      if (decision) begin
        running <= runs;
        switched <= take_entry0 || take_next;
        table_end <= walk_end || (table_end && enable && !sf_pending);
      end
      index <= index_next;
      bank <= bank_next;
      swap_pending <= swap_request || (swap_pending && !superframe_switch);
      sf_pending <= sf_strobe || (sf_pending && !decision);
    end
  end

  // Current entry and dwell count
  always_ff @(posedge clock) begin
    current_lit <= selected_lit;
    current_pattern <= selected_pattern;
    if (take_entry0) begin
      dwell_remaining <= entry0_length - 16'd1;
      dwell_last <= (entry0_length == 16'd1);
    end else if (take_next) begin
      dwell_remaining <= next_length - 16'd1;
      dwell_last <= (next_length == 16'd1);
    end else if (count_period) begin
      dwell_remaining <= dwell_remaining - 16'd1;
      dwell_last <= (dwell_remaining == 16'd1);
    end
    at_last <= (index_next == table_last);
  end

  // Ready terms are registered at the edge before the decision cycle. No
  // mask changes at that edge, so the terms are exact when they are used.
  always_ff @(posedge clock) begin
    ready_entry0 <= entry0_lit != '0 && (entry0_lit & ~slot_filled) == '0;
    ready_next <= next_lit != '0 && (next_lit & ~slot_filled) == '0;
    ready_current <= current_lit != '0 && (current_lit & ~slot_filled) == '0;
  end

  // Dwell reads, entry 0 while disabled, else the next entry at D+1 after
  // each switch. The table cannot change while CTRL.EN is 1, and a clear
  // of CTRL.EN stops the walk before it can be set again, so one read per
  // switch is enough.
  assign dwell_read_enable = !enable || (phase == 3'd0 && switched);
  assign dwell_read_address = enable ? index + 8'd1 : 8'd0;

  always_ff @(posedge clock) begin
    entry0_loading <= !enable;
    next_loading <= enable && phase == 3'd0 && switched;
    if (entry0_loading) begin
      entry0_lit <= dwell_read_data[27:20];
      entry0_pattern <= dwell_read_data[19:16];
      entry0_length <= dwell_read_data[15:0];
    end
    if (next_loading) begin
      next_lit <= dwell_read_data[27:20];
      next_pattern <= dwell_read_data[19:16];
      next_length <= dwell_read_data[15:0];
    end
  end

  // Coefficient column k is read at D+k, column 0 from the decision. The
  // column is held at 0 outside a step so that the address stays still.
  assign stepping = (step_mask != '0);
  assign column = (phase + 3'd1) & {3{stepping}};
  assign coefficient_read_enable = decision ? step : stepping;
  assign coefficient_read_address = {bank_next, selected_pattern, column};

  // Step window
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      step_mask <= '0;
      previous_mask <= '0;
    end else if (decision) begin
      step_mask <= consume;
      previous_mask <= step_mask;
    end
  end

  // Held low between steps, because it switches the adders of every lane
  always_ff @(posedge clock) begin
    first_column <= (phase == 3'd0) && stepping;
  end

  // Lane b runs from D+1 to D+9 of every step that lights it
  for (genvar b = 0; b < NUM_LANES; b++) begin : lane_window
    assign lane_enable[b] = step_mask[b] || (phase == 3'd0 && previous_mask[b]);
  end

  // Invariants
  assert property (@(posedge clock) disable iff (!reset_n)
    decision && running |-> dwell_last == (dwell_remaining == '0));

  assert property (@(posedge clock) disable iff (!reset_n)
    advance |-> at_last == (index == table_last));

  assert property (@(posedge clock) disable iff (!reset_n)
    take_entry0 |-> ready_entry0 == (entry0_lit != '0 && (entry0_lit & ~slot_nonempty) == '0));

  assert property (@(posedge clock) disable iff (!reset_n)
    take_next |-> ready_next == (next_lit != '0 && (next_lit & ~slot_nonempty) == '0));

  assert property (@(posedge clock) disable iff (!reset_n)
    count_period |-> ready_current == (current_lit != '0 && (current_lit & ~slot_nonempty) == '0));

endmodule
