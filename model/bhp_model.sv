// ----------------------------------------------------------------------
// bhp_model.sv  Cycle-accurate port model of sifnos_bhp
// ----------------------------------------------------------------------

module bhp_model (
  input  logic         sym_clk,
  input  logic         sym_rst_n,
  input  logic         sym_valid,
  output logic         sym_ready,
  input  logic [27:0]  sym_data,
  input  logic         sf_strobe,
  output logic         vec_strobe,
  output logic [7:0]   vec_lit,
  output logic [191:0] vec_data,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [12:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq
);

  // ====================================================================
  // Memories
  // ====================================================================

  // Contents survive both resets. The valid flags catch a bench that
  // uses a word it never loaded, because the macros start unknown.
  logic [31:0] table_mem  [256];
  logic        table_valid[256];
  logic [31:0] coef_mem   [6][256];
  logic        coef_valid [6][256];

  logic [23:0] fifo_mem [8][128];

  int errors = 0;

  // meeting cases seen, reported by the bench
  int met_irq_set_clear  = 0;
  int met_counter_clear  = 0;
  int met_enable_at_decision = 0;
  int met_swap_at_switch = 0;
  int met_coef_read_at_flip = 0;
  longint fifo_reuse_min = 1000000;
  longint word_read_edge [8][128];

  initial begin
    for (int k = 0; k < 8; k++)
      for (int w = 0; w < 128; w++)
        word_read_edge[k][w] = -1000000;
    for (int i = 0; i < 256; i++) begin
      table_valid[i] = 1'b0;
      for (int m = 0; m < 6; m++)
        coef_valid[m][i] = 1'b0;
    end
  end

  // ====================================================================
  // Register map
  // ====================================================================

  localparam logic [12:0] ADDR_CTRL       = 13'h000;
  localparam logic [12:0] ADDR_STATUS     = 13'h004;
  localparam logic [12:0] ADDR_TABLE_LAST = 13'h008;
  localparam logic [12:0] ADDR_IRQ_STATUS = 13'h00C;
  localparam logic [12:0] ADDR_IRQ_ENABLE = 13'h010;
  localparam logic [12:0] ADDR_UNDERFLOW  = 13'h014;
  localparam logic [12:0] ADDR_DROP       = 13'h018;

  localparam int IRQ_UNDERFLOW  = 0;
  localparam int IRQ_DROP       = 1;
  localparam int IRQ_SUPERFRAME = 2;
  localparam int IRQ_SWAP       = 3;
  localparam int IRQ_TABLE_END  = 4;

  // ====================================================================
  // sym_clk domain state
  // ====================================================================

  logic        sync_stage1;
  logic        sync_stage2;

  logic [2:0]  phase;
  logic        link_valid;
  logic [27:0] link_data;
  logic [6:0]  write_pointer [8];
  logic [6:0]  read_pointer  [8];
  logic [7:0]  occ  [8];
  logic [7:0]  pend;

  logic        ctrl_en;
  logic        swap_pending;
  logic        bank;
  logic        running;
  logic        table_end;
  logic [7:0]  index;
  logic [15:0] dwell_left;
  logic [7:0]  entry_lit;
  logic [3:0]  entry_pattern;
  logic        strobe_pending;
  logic [7:0]  table_last;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [15:0] underflow_count;
  logic [15:0] drop_count;

  // results of the last two decisions, leaving at D+10
  logic [7:0]   result_lit  [2];
  logic [191:0] result_data [2];

  // host side of the crossing
  typedef enum logic [1:0] {SERVE_IDLE, SERVE_READ, SERVE_ACK} serve_state_t;
  serve_state_t serve_state;
  logic         request_stage1;
  logic         request_stage2;
  logic         unready;
  logic         ack;
  logic [31:0]  response_data;
  logic         response_error;

  // physical read tracking for the FIFO word hazard
  longint      cycle_count;
  logic        read_waiting  [8];
  logic [6:0]  read_word     [8];
  longint      read_edge     [8];

  // ====================================================================
  // hclk domain state
  // ====================================================================

  typedef enum logic [2:0] {FE_IDLE, FE_WAIT, FE_REQ, FE_DONE, FE_ERR1, FE_ERR2} front_state_t;
  front_state_t front_state;
  logic [12:0]  phase_addr;
  logic         phase_write;
  logic         request;
  logic [12:0]  hold_addr;
  logic         hold_write;
  logic [31:0]  hold_wdata;
  logic [3:0]   settle;
  logic         ack_stage1, ack_stage2;
  logic         unready_stage1, unready_stage2;
  logic         irq_stage1, irq_stage2;
  logic [31:0]  read_data;

  // ====================================================================
  // Helpers
  // ====================================================================

  function automatic logic [11:0] round_saturate(input int acc);
    int rounded;
    rounded = (acc + 1024) >>> 11;
    if (rounded > 2047)
      return 12'h7FF;
    if (rounded < -2048)
      return 12'h800;
    return rounded[11:0];
  endfunction

  function automatic logic [191:0] coefficient_column(input logic active_bank, input logic [3:0] pattern,
                                                      input int k);
    logic [7:0]   word;
    logic [191:0] value;
    word = {active_bank, pattern, 3'(k)};
    for (int m = 0; m < 6; m++) begin
      if (!coef_valid[m][word]) begin
        $display("MODEL ERROR %0t: coefficient memory %0d word %0d used before it was loaded",
                 $time, m, word);
        errors++;
      end
      value[32*m +: 32] = coef_mem[m][word];
    end
    return value;
  endfunction

  function automatic logic [31:0] table_word(input logic [7:0] entry);
    if (!table_valid[entry]) begin
      $display("MODEL ERROR %0t: dwell entry %0d used before it was loaded", $time, entry);
      errors++;
    end
    return table_mem[entry];
  endfunction

  function automatic logic is_register(input logic [12:0] addr);
    return addr < 13'h040 && addr != 13'h01C;
  endfunction

  function automatic logic is_table(input logic [12:0] addr);
    return addr >= 13'h400 && addr < 13'h800;
  endfunction

  function automatic logic is_coef(input logic [12:0] addr);
    return addr >= 13'h1000 && addr < 13'h1C00;
  endfunction

  function automatic logic [31:0] register_value(input logic [12:0] addr);
    logic [31:0] value;
    value = '0;
    case (addr)
      ADDR_CTRL:       value = {30'b0, swap_pending, ctrl_en};
      ADDR_STATUS:     value = {16'b0, index, 4'b0, table_end, swap_pending, bank, running};
      ADDR_TABLE_LAST: value = {24'b0, table_last};
      ADDR_IRQ_STATUS: value = {27'b0, irq_status};
      ADDR_IRQ_ENABLE: value = {27'b0, irq_enable};
      ADDR_UNDERFLOW:  value = {16'b0, underflow_count};
      ADDR_DROP:       value = {16'b0, drop_count};
      default:         value = {24'b0, occ[addr[4:2]]};
    endcase
    return value;
  endfunction

  // ====================================================================
  // sym_clk domain
  // ====================================================================

  task automatic sym_reset_state();
    phase          <= '0;
    link_valid     <= 1'b0;
    link_data      <= '0;
    pend           <= '0;
    ctrl_en        <= 1'b0;
    swap_pending   <= 1'b0;
    bank           <= 1'b0;
    running        <= 1'b0;
    table_end      <= 1'b0;
    index          <= '0;
    dwell_left     <= '0;
    entry_lit      <= '0;
    entry_pattern  <= '0;
    strobe_pending <= 1'b0;
    table_last     <= '0;
    irq_status     <= '0;
    irq_enable     <= '0;
    underflow_count <= '0;
    drop_count      <= '0;
    sym_ready      <= 1'b0;
    vec_strobe     <= 1'b0;
    vec_lit        <= '0;
    vec_data       <= '0;
    serve_state    <= SERVE_IDLE;
    unready        <= 1'b1;
    ack            <= 1'b0;

    // The request synchronizer resets to 1, so that a request still high
    // after a short reset is not served. The response registers keep their
    // values, because the host side may still be taking an acknowledge from
    // before the reset.
    request_stage1 <= 1'b1;
    request_stage2 <= 1'b1;
    for (int k = 0; k < 8; k++) begin
      write_pointer[k] <= '0;
      read_pointer[k]  <= '0;
      occ[k]           <= '0;
      read_waiting[k]  <= 1'b0;
    end
    for (int i = 0; i < 2; i++) begin
      result_lit[i]  <= '0;
      result_data[i] <= '0;
    end
  endtask

  always @(posedge sym_clk or negedge sym_rst_n) begin : sym_domain
    logic        is_decision;
    logic [7:0]  written;
    logic [7:0]  consumed;
    logic        event_underflow, event_drop, event_superframe, event_swap, event_table_end;
    logic        next_running, next_table_end, next_bank;
    logic [7:0]  next_lit;
    logic [3:0]  next_pattern;
    logic        all_present, step;
    logic [23:0] symbol [8];
    logic [191:0] columns [8];
    logic [7:0]  result_mask;
    logic [191:0] result_vector;
    logic        room;
    logic [31:0] entry;
    logic        host_error, host_write;
    logic [12:0] host_addr;
    logic [31:0] host_wdata;
    logic [4:0]  irq_clear;
    logic        clear_underflow, clear_drop;
    logic        host_ctrl_write, host_coef_read;
    int          acc_i, acc_q;
    logic signed [11:0] c_i, c_q, s_i, s_q;

    if (!sym_rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
      sym_reset_state();
      for (int k = 0; k < 8; k++)
        for (int w = 0; w < 128; w++)
          word_read_edge[k][w] <= -1000000;
    end else if (!sync_stage2) begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
      sym_reset_state();
    end else begin
      cycle_count <= cycle_count + 1;
      is_decision = (phase == 3'd7);
      phase      <= phase + 3'd1;
      vec_strobe <= (phase == 3'd1);

      event_underflow  = 1'b0;
      event_drop       = 1'b0;
      event_superframe = 1'b0;
      event_swap       = 1'b0;
      event_table_end  = 1'b0;

      // link register into the FIFOs
      written = '0;
      if (link_valid) begin
        if (link_data[27]) begin
          event_drop = 1'b1;
        end else begin
          written[link_data[26:24]] = 1'b1;
        end
      end
      link_valid <= sym_valid && sym_ready;
      link_data  <= sym_data;

      // step decision
      consumed      = '0;
      next_running   = running;
      next_table_end = table_end;
      next_bank      = bank;
      next_lit       = entry_lit;
      next_pattern   = entry_pattern;
      if (is_decision) begin
        strobe_pending <= sf_strobe;
        if (strobe_pending) begin
          event_superframe = 1'b1;
          if (swap_pending) begin
            next_bank    = !bank;
            event_swap   = 1'b1;
            swap_pending <= 1'b0;
          end
          if (ctrl_en) begin
            entry          = table_word(8'd0);
            next_running   = 1'b1;
            next_table_end = 1'b0;
            next_lit       = entry[27:20];
            next_pattern   = entry[19:16];
            index         <= '0;
            dwell_left    <= entry[15:0] - 16'd1;
          end else begin
            next_running   = 1'b0;
            next_table_end = 1'b0;
          end
        end else if (!ctrl_en) begin
          next_running   = 1'b0;
          next_table_end = 1'b0;
        end else if (running) begin
          if (dwell_left == 16'd0) begin
            if (index < table_last) begin
              entry         = table_word(index + 8'd1);
              next_lit      = entry[27:20];
              next_pattern  = entry[19:16];
              index        <= index + 8'd1;
              dwell_left   <= entry[15:0] - 16'd1;
            end else begin
              next_running    = 1'b0;
              next_table_end  = 1'b1;
              event_table_end = 1'b1;
            end
          end else begin
            dwell_left <= dwell_left - 16'd1;
          end
        end

        running       <= next_running;
        table_end     <= next_table_end;
        bank          <= next_bank;
        entry_lit     <= next_lit;
        entry_pattern <= next_pattern;

        // step, underflow or blank
        all_present = 1'b1;
        for (int k = 0; k < 8; k++)
          if (next_lit[k] && occ[k] == 8'd0)
            all_present = 1'b0;
        step = next_running && next_lit != 8'd0 && all_present;
        event_underflow = next_running && next_lit != 8'd0 && !all_present;

        result_mask   = '0;
        result_vector = '0;
        if (step) begin
          for (int k = 0; k < 8; k++) begin
            symbol[k] = '0;
            if (next_lit[k]) begin
              symbol[k] = fifo_mem[k][read_pointer[k]];
              consumed[k] = 1'b1;
              read_pointer[k] <= read_pointer[k] + 7'd1;
              read_waiting[k] <= 1'b1;
              read_word[k]    <= read_pointer[k];
              read_edge[k]    <= cycle_count + longint'(k);
              word_read_edge[k][read_pointer[k]] <= cycle_count + longint'(k);
            end
          end
          result_mask = next_lit;
          for (int k = 0; k < 8; k++)
            columns[k] = coefficient_column(next_bank, next_pattern, k);
          for (int b = 0; b < 8; b++) begin
            acc_i = 0;
            acc_q = 0;
            for (int k = 0; k < 8; k++) begin
              c_i = columns[k][24*b +: 12];
              c_q = columns[k][24*b + 12 +: 12];
              s_i = symbol[k][11:0];
              s_q = symbol[k][23:12];
              acc_i += int'(c_i) * int'(s_i) - int'(c_q) * int'(s_q);
              acc_q += int'(c_i) * int'(s_q) + int'(c_q) * int'(s_i);
            end
            if (next_lit[b])
              result_vector[24*b +: 24] = {round_saturate(acc_q), round_saturate(acc_i)};
          end
        end
        result_lit[0]  <= result_mask;
        result_data[0] <= result_vector;
        result_lit[1]  <= result_lit[0];
        result_data[1] <= result_data[0];
        pend <= consumed;
      end else begin
        strobe_pending <= strobe_pending | sf_strobe;
        pend[phase] <= 1'b0;
      end

      // output register at D+10
      if (phase == 3'd1) begin
        vec_lit  <= result_lit[1];
        vec_data <= result_data[1];
      end

      // FIFO writes, with the word hazard that sym_ready must prevent
      for (int k = 0; k < 8; k++) begin
        if (written[k]) begin
          if (occ[k] == 8'd128) begin
            $display("MODEL ERROR %0t: slot %0d written while full", $time, k);
            errors++;
          end
          if (read_waiting[k] && read_word[k] == write_pointer[k] && cycle_count <= read_edge[k]) begin
            $display("MODEL ERROR %0t: slot %0d word %0d written before its step read", $time, k,
                     write_pointer[k]);
            errors++;
          end
          if (cycle_count - word_read_edge[k][write_pointer[k]] < fifo_reuse_min)
            fifo_reuse_min = cycle_count - word_read_edge[k][write_pointer[k]];
          fifo_mem[k][write_pointer[k]] <= link_data[23:0];
          write_pointer[k] <= write_pointer[k] + 7'd1;
        end
        if (read_waiting[k] && cycle_count >= read_edge[k] && !consumed[k])
          read_waiting[k] <= 1'b0;
        occ[k] <= occ[k] + 8'(written[k]) - 8'(consumed[k]);
      end

      room = 1'b1;
      for (int k = 0; k < 8; k++)
        if (occ[k] + 8'(pend[k]) > 8'd125)
          room = 1'b0;
      sym_ready <= room;

      // host requests
      request_stage1 <= request;
      request_stage2 <= request_stage1;
      irq_clear       = '0;
      host_ctrl_write = 1'b0;
      host_coef_read  = 1'b0;
      clear_underflow = 1'b0;
      clear_drop      = 1'b0;
      if (unready) begin
        if (!request_stage2)
          unready <= 1'b0;
      end else begin
        case (serve_state)
          SERVE_IDLE: begin
            if (request_stage2) begin
              host_addr  = hold_addr;
              host_write = hold_write;
              host_wdata = hold_wdata;
              host_error = 1'b0;
              if (host_addr[1:0] != 2'b00 || !(is_register(host_addr) || is_table(host_addr) || is_coef(host_addr)))
                host_error = 1'b1;
              else if (host_write && (is_table(host_addr) || host_addr == ADDR_TABLE_LAST) && ctrl_en)
                host_error = 1'b1;
              else if (host_write && is_coef(host_addr) && swap_pending)
                host_error = 1'b1;

              response_error <= host_error;
              response_data  <= '0;
              serve_state    <= SERVE_ACK;
              ack            <= 1'b1;
              if (!host_error && is_register(host_addr)) begin
                if (host_write) begin
                  case (host_addr)
                    ADDR_CTRL: begin
                      host_ctrl_write = 1'b1;
                      ctrl_en <= host_wdata[0];
                      if (host_wdata[1])
                        swap_pending <= 1'b1;
                    end
                    ADDR_TABLE_LAST: table_last <= host_wdata[7:0];
                    ADDR_IRQ_STATUS: irq_clear = host_wdata[4:0];
                    ADDR_IRQ_ENABLE: irq_enable <= host_wdata[4:0];
                    ADDR_UNDERFLOW:  clear_underflow = 1'b1;
                    ADDR_DROP:       clear_drop = 1'b1;
                    default: ;
                  endcase
                end else begin
                  response_data <= register_value(host_addr);
                end
              end else if (!host_error && is_table(host_addr)) begin
                if (host_write) begin
                  table_mem[host_addr[9:2]]   <= host_wdata;
                  table_valid[host_addr[9:2]] <= 1'b1;
                end else begin
                  if (!table_valid[host_addr[9:2]]) begin
                    $display("MODEL ERROR %0t: host read of dwell entry %0d before it was loaded",
                             $time, host_addr[9:2]);
                    errors++;
                  end
                  response_data <= table_mem[host_addr[9:2]];
                  serve_state   <= SERVE_READ;
                  ack           <= 1'b0;
                end
              end else if (!host_error && is_coef(host_addr)) begin
                if (host_write) begin
                  coef_mem[host_addr[11:9]][{!bank, host_addr[8:2]}]   <= host_wdata;
                  coef_valid[host_addr[11:9]][{!bank, host_addr[8:2]}] <= 1'b1;
                end else begin
                  if (!coef_valid[host_addr[11:9]][{!bank, host_addr[8:2]}]) begin
                    $display("MODEL ERROR %0t: host read of coefficient word %0h before it was loaded",
                             $time, host_addr);
                    errors++;
                  end
                  host_coef_read = 1'b1;
                  response_data <= coef_mem[host_addr[11:9]][{!bank, host_addr[8:2]}];
                  serve_state   <= SERVE_READ;
                  ack           <= 1'b0;
                end
              end
            end
          end
          SERVE_READ: begin
            ack         <= 1'b1;
            serve_state <= SERVE_ACK;
          end
          default: begin
            if (!request_stage2) begin
              ack         <= 1'b0;
              serve_state <= SERVE_IDLE;
            end
          end
        endcase
      end

      // meeting cases
      if ((irq_clear & {event_table_end, event_swap, event_superframe, event_drop, event_underflow}) != 5'd0)
        met_irq_set_clear++;
      if ((clear_underflow && event_underflow) || (clear_drop && event_drop))
        met_counter_clear++;
      if (host_ctrl_write && is_decision)
        met_enable_at_decision++;
      if (host_ctrl_write && host_wdata[1] && is_decision && strobe_pending)
        met_swap_at_switch++;
      if (host_coef_read && event_swap)
        met_coef_read_at_flip++;

      // status and counters
      irq_status <= (irq_status & ~irq_clear)
                  | {event_table_end, event_swap, event_superframe, event_drop, event_underflow};
      if (clear_underflow)
        underflow_count <= 16'(event_underflow);
      else if (event_underflow && underflow_count != 16'hFFFF)
        underflow_count <= underflow_count + 16'd1;
      if (clear_drop)
        drop_count <= 16'(event_drop);
      else if (event_drop && drop_count != 16'hFFFF)
        drop_count <= drop_count + 16'd1;
    end
  end

  initial cycle_count = 0;

  // ====================================================================
  // hclk domain
  // ====================================================================

  logic irq_source;
  assign irq_source = |(irq_status & irq_enable);

  always @(posedge hclk or negedge hresetn) begin : ahb_front_end
    logic sampled;
    if (!hresetn) begin
      front_state    <= FE_IDLE;
      phase_addr     <= '0;
      phase_write    <= 1'b0;
      request        <= 1'b0;
      settle         <= 4'd15;
      ack_stage1     <= 1'b0;
      ack_stage2     <= 1'b0;
      unready_stage1 <= 1'b0;
      unready_stage2 <= 1'b0;
      irq_stage1     <= 1'b0;
      irq_stage2     <= 1'b0;
      read_data      <= '0;
    end else begin
      ack_stage1     <= ack;
      ack_stage2     <= ack_stage1;
      unready_stage1 <= unready;
      unready_stage2 <= unready_stage1;
      irq_stage1     <= irq_source;
      irq_stage2     <= irq_stage1;
      if (settle != 4'd0)
        settle <= settle - 4'd1;

      sampled = hsel && htrans[1] && hready;
      case (front_state)
        FE_WAIT: begin
          if (unready_stage2) begin
            front_state <= FE_ERR1;
          end else if (!ack_stage2 && settle == 4'd0) begin
            request     <= 1'b1;
            hold_addr   <= phase_addr;
            hold_write  <= phase_write;
            hold_wdata  <= hwdata;
            front_state <= FE_REQ;
          end
        end
        FE_REQ: begin
          if (unready_stage2) begin
            request     <= 1'b0;
            front_state <= FE_ERR1;
          end else if (ack_stage2) begin
            request     <= 1'b0;
            read_data   <= response_data;
            front_state <= response_error ? FE_ERR1 : FE_DONE;
          end
        end
        FE_ERR1: front_state <= FE_ERR2;
        default: begin
          if (sampled) begin
            phase_addr  <= haddr;
            phase_write <= hwrite;
            front_state <= (hsize == 3'd2) ? FE_WAIT : FE_ERR1;
          end else begin
            front_state <= FE_IDLE;
          end
        end
      endcase
    end
  end

  assign hreadyout = front_state == FE_IDLE || front_state == FE_DONE || front_state == FE_ERR2;
  assign hresp     = front_state == FE_ERR1 || front_state == FE_ERR2;
  assign hrdata    = (front_state == FE_DONE && !phase_write) ? read_data : 32'h0;
  assign irq       = irq_stage2;

endmodule
