// ----------------------------------------------------------------------
// bhp_regs.sv  Control registers and host access, symbol clock side
// ----------------------------------------------------------------------

module bhp_regs (
  input  logic             clock,
  input  logic             reset_n,

  // Host crossing
  input  logic             request,
  input  logic [12:0]      hold_address,
  input  logic             hold_write,
  input  logic [31:0]      hold_write_data,
  output logic             acknowledge,
  output logic             unready,
  output logic [31:0]      response_data,
  output logic             response_error,
  output logic             interrupt_level,

  // Scheduler control and status
  output logic             enable,
  output logic             swap_request,
  output logic [7:0]       table_last,
  input  logic             running,
  input  logic             table_end,
  input  logic             bank,
  input  logic             swap_pending,
  input  logic [7:0]       index,
  input  logic [7:0][7:0]  occupancy,

  // Interrupt events
  input  logic             underflow_event,
  input  logic             drop_event,
  input  logic             superframe_event,
  input  logic             swap_event,
  input  logic             table_end_event,

  // Dwell table and coefficient memories, port 0
  output logic             dwell_enable,
  output logic [5:0]       coefficient_enable,
  output logic             memory_write,
  output logic [7:0]       dwell_address,
  output logic [7:0]       coefficient_address,
  output logic [31:0]      memory_write_data,
  input  logic [31:0]      dwell_read_data,
  input  logic [5:0][31:0] coefficient_read_data
);

  localparam logic [3:0] REGISTER_CTRL            = 4'h0;
  localparam logic [3:0] REGISTER_STATUS          = 4'h1;
  localparam logic [3:0] REGISTER_TABLE_LAST      = 4'h2;
  localparam logic [3:0] REGISTER_IRQ_STATUS      = 4'h3;
  localparam logic [3:0] REGISTER_IRQ_ENABLE      = 4'h4;
  localparam logic [3:0] REGISTER_UNDERFLOW_COUNT = 4'h5;
  localparam logic [3:0] REGISTER_DROP_COUNT      = 4'h6;
  localparam logic [3:0] REGISTER_UNMAPPED        = 4'h7;

  logic        request_sync;
  logic        reading;
  logic        serve;

  logic [3:0]  register_offset;
  logic        word_aligned;
  logic        register_hit;
  logic        dwell_hit;
  logic        coefficient_hit;
  logic        table_target;
  logic        refused;
  logic        access_error;
  logic        memory_access;
  logic        memory_read;
  logic        register_write;
  logic [31:0] register_read_data;
  logic [31:0] memory_read_data;

  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_status_next;
  logic [4:0]  irq_enable_next;
  logic [4:0]  irq_clear;
  logic        irq_enable_write;
  logic        underflow_clear;
  logic        drop_clear;
  logic [15:0] underflow_count;
  logic [15:0] drop_count;

  // Saturating event counter, cleared by any write
  function automatic logic [15:0] counter_next(input logic [15:0] count,
                                                input logic        clear,
                                                input logic        increment);
    logic [15:0] base;
    base = clear ? 16'd0 : count;
    if (increment && base != 16'hFFFF) begin
      return base + 16'd1;
    end
    return base;
  endfunction

  // The request reads as high through a reset, so a request from before
  // the reset is never taken for a new one
  bhp_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (request),
    .q       (request_sync)
  );

  // Address decode
  assign register_offset = hold_address[5:2];
  assign word_aligned = (hold_address[1:0] == 2'b00);
  assign register_hit = (hold_address[12:6] == '0) && register_offset != REGISTER_UNMAPPED;
  assign dwell_hit = (hold_address[12:10] == 3'b001);
  assign coefficient_hit = hold_address[12] && hold_address[11:10] != 2'b11;

  // Table writes while the walk may run, and shadow writes while a swap waits
  assign table_target = dwell_hit || (register_hit && register_offset == REGISTER_TABLE_LAST);
  assign refused = hold_write && ((enable && table_target) || (swap_pending && coefficient_hit));
  assign access_error = !word_aligned || !(register_hit || dwell_hit || coefficient_hit) || refused;

  // Handshake
  assign serve = request_sync && !unready && !acknowledge && !reading;
  assign memory_access = serve && !access_error && (dwell_hit || coefficient_hit);
  assign memory_read = memory_access && !hold_write;
  assign register_write = serve && !access_error && hold_write && register_hit;

  // After a reset nothing is served until the request has been seen low
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      unready <= 1'b1;
      reading <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      unready <= unready && request_sync;
      reading <= memory_read;
      acknowledge <= (serve && !memory_read) || reading || (acknowledge && request_sync);
    end
  end

  // Memory port 0
  assign dwell_enable = memory_access && dwell_hit;
  assign memory_write = hold_write;
  assign dwell_address = hold_address[9:2];
  assign coefficient_address = {!bank, hold_address[8:2]};
  assign memory_write_data = hold_write_data;

  for (genvar m = 0; m < 6; m++) begin : coefficient_select
    assign coefficient_enable[m] = memory_access && coefficient_hit && hold_address[11:9] == 3'(m);
  end

  always_comb begin
    if (dwell_hit) begin
      memory_read_data = dwell_read_data;
    end else begin
      case (hold_address[11:9])
        3'd0:    memory_read_data = coefficient_read_data[0];
        3'd1:    memory_read_data = coefficient_read_data[1];
        3'd2:    memory_read_data = coefficient_read_data[2];
        3'd3:    memory_read_data = coefficient_read_data[3];
        3'd4:    memory_read_data = coefficient_read_data[4];
        default: memory_read_data = coefficient_read_data[5];
      endcase
    end
  end

  // Register read
  always_comb begin
    register_read_data = '0;
    case (register_offset)
      REGISTER_CTRL:            register_read_data[1:0] = {swap_pending, enable};
      REGISTER_STATUS:          register_read_data[15:0] = {index, 4'h0, table_end, swap_pending, bank, running};
      REGISTER_TABLE_LAST:      register_read_data[7:0] = table_last;
      REGISTER_IRQ_STATUS:      register_read_data[4:0] = irq_status;
      REGISTER_IRQ_ENABLE:      register_read_data[4:0] = irq_enable;
      REGISTER_UNDERFLOW_COUNT: register_read_data[15:0] = underflow_count;
      REGISTER_DROP_COUNT:      register_read_data[15:0] = drop_count;
      default:                  register_read_data[7:0] = occupancy[register_offset[2:0]];
    endcase
  end

  // Response, memory reads one cycle later
  always_ff @(posedge clock) begin
    if (serve) begin
      response_data <= register_read_data;
    end else if (reading) begin
      response_data <= memory_read_data;
    end
  end

  // Error flag. Like the data it has no reset, because the host side can
  // still be taking an acknowledge from before a reset.
  always_ff @(posedge clock) begin
    if (serve) begin
      response_error <= access_error;
    end
  end

  // Interrupt status, a set wins over a clear at the same edge
  assign irq_clear = (register_write && register_offset == REGISTER_IRQ_STATUS) ? hold_write_data[4:0] : '0;
  assign irq_status_next = (irq_status & ~irq_clear)
                           | {table_end_event, swap_event, superframe_event, drop_event, underflow_event};
  assign irq_enable_write = register_write && register_offset == REGISTER_IRQ_ENABLE;
  assign irq_enable_next = irq_enable_write ? hold_write_data[4:0] : irq_enable;

  assign swap_request = register_write && register_offset == REGISTER_CTRL && hold_write_data[1];
  assign underflow_clear = register_write && register_offset == REGISTER_UNDERFLOW_COUNT;
  assign drop_clear = register_write && register_offset == REGISTER_DROP_COUNT;

  // Registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      table_last <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      underflow_count <= '0;
      drop_count <= '0;
      interrupt_level <= 1'b0;
    end else begin
      if (register_write && register_offset == REGISTER_CTRL) begin
        enable <= hold_write_data[0];
      end
      if (register_write && register_offset == REGISTER_TABLE_LAST) begin
        table_last <= hold_write_data[7:0];
      end
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      underflow_count <= counter_next(underflow_count, underflow_clear, underflow_event);
      drop_count <= counter_next(drop_count, drop_clear, drop_event);
      interrupt_level <= (irq_status_next & irq_enable_next) != '0;
    end
  end

  // Invariants
  assert property (@(posedge clock) disable iff (!reset_n) reading |-> !acknowledge);

endmodule
