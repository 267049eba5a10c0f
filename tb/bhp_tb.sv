// ----------------------------------------------------------------------
// bhp_tb.sv  Self-checking top-level testbench of sifnos_bhp
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// ======================================================================
// Stimulus values
// ======================================================================

typedef enum int {DATA_RANDOM, DATA_SMALL, DATA_EXTREME} data_kind_t;

typedef enum int {COEF_RANDOM, COEF_SMALL, COEF_EXTREME, COEF_DIAGONAL, COEF_BOUND_REAL,
                  COEF_BOUND_IMAG, COEF_ZERO, COEF_MOST_NEGATIVE, COEF_LOW_BIT} coef_kind_t;

// Own generator, so that every simulator draws the same stimulus.
class bench_random;

  logic [63:0] state;

  function new(input logic [63:0] seed_value);
    state = seed_value;
    repeat (8) void'(next());
  endfunction

  function logic [31:0] next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[31:0];
  endfunction

  function int range(input int low, input int high);
    return low + int'(next() % 32'(high - low + 1));
  endfunction

  function bit chance(input int percent);
    return range(0, 99) < percent;
  endfunction

  function logic [11:0] part(input data_kind_t kind);
    case (kind)
      DATA_SMALL: return 12'(range(-300, 300));
      DATA_EXTREME: begin
        case (range(0, 7))
          0:       return 12'h800;
          1:       return 12'h7FF;
          2:       return 12'h801;
          3:       return 12'h000;
          4:       return 12'h001;
          5:       return 12'hFFF;
          default: return 12'(next());
        endcase
      end
      default: return 12'(next());
    endcase
  endfunction

  function logic [27:0] symbol(input int slot, input data_kind_t kind);
    logic [11:0] i_part, q_part;
    i_part = part(kind);
    q_part = part(kind);
    return {4'(slot), q_part, i_part};
  endfunction

  function logic [23:0] coef(input coef_kind_t kind, input int beam, input int column);
    case (kind)
      COEF_SMALL: return {12'(range(-256, 256)), 12'(range(-256, 256))};
      COEF_EXTREME: begin
        case (range(0, 5))
          0:       return {12'h800, 12'h800};
          1:       return {12'h7FF, 12'h7FF};
          2:       return {12'h800, 12'h7FF};
          3:       return {12'h7FF, 12'h800};
          4:       return {12'(next()), 12'h800};
          default: return 24'(next());
        endcase
      end
      COEF_DIAGONAL: return beam == column ? {12'h000, 12'h001} : 24'h0;
      COEF_BOUND_REAL: begin
        case (column)
          0:       return {12'h000, 12'd2047};
          1:       return {12'h000, 12'd2};
          2:       return {12'h000, 12'd1};
          default: return 24'h0;
        endcase
      end
      COEF_BOUND_IMAG: begin
        case (column)
          0:       return {12'd2047, 12'h000};
          1:       return {12'd2, 12'h000};
          2:       return {12'd1, 12'h000};
          default: return 24'h0;
        endcase
      end
      COEF_ZERO: return 24'h0;
      COEF_MOST_NEGATIVE: return {12'h800, 12'h800};
      COEF_LOW_BIT: return {12'h000, column == 0 ? 12'd2 : 12'd1};
      default:   return 24'(next());
    endcase
  endfunction

endclass

module bhp_tb;

  // ====================================================================
  // Signals
  // ====================================================================

  logic         sym_clk;
  logic         sym_rst_n;
  logic         sym_valid;
  logic [27:0]  sym_data;
  logic         sf_strobe;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [12:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic         hready;
  logic [31:0]  hwdata;

  wire          dut_sym_ready;
  wire          dut_vec_strobe;
  wire  [7:0]   dut_vec_lit;
  wire  [191:0] dut_vec_data;
  wire  [31:0]  dut_hrdata;
  wire          dut_hreadyout;
  wire          dut_hresp;
  wire          dut_irq;
  wire  [7:0]   dut_scan_out;

  wire          model_sym_ready;
  wire          model_vec_strobe;
  wire  [7:0]   model_vec_lit;
  wire  [191:0] model_vec_data;
  wire  [31:0]  model_hrdata;
  wire          model_hreadyout;
  wire          model_hresp;
  wire          model_irq;

  sifnos_bhp dut (
    .sym_clk    (sym_clk),
    .sym_rst_n  (sym_rst_n),
    .sym_valid  (sym_valid),
    .sym_ready  (dut_sym_ready),
    .sym_data   (sym_data),
    .sf_strobe  (sf_strobe),
    .vec_strobe (dut_vec_strobe),
    .vec_lit    (dut_vec_lit),
    .vec_data   (dut_vec_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .hwdata     (hwdata),
    .hrdata     (dut_hrdata),
    .hreadyout  (dut_hreadyout),
    .hresp      (dut_hresp),
    .irq        (dut_irq),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (dut_scan_out)
  );

  bhp_model model (
    .sym_clk    (sym_clk),
    .sym_rst_n  (sym_rst_n),
    .sym_valid  (sym_valid),
    .sym_ready  (model_sym_ready),
    .sym_data   (sym_data),
    .sf_strobe  (sf_strobe),
    .vec_strobe (model_vec_strobe),
    .vec_lit    (model_vec_lit),
    .vec_data   (model_vec_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .hwdata     (hwdata),
    .hrdata     (model_hrdata),
    .hreadyout  (model_hreadyout),
    .hresp      (model_hresp),
    .irq        (model_irq)
  );

  // ====================================================================
  // Run settings
  // ====================================================================

  // Inputs change this long after their clock edge. Every sym_clk edge
  // falls on an even picosecond and every hclk edge on an odd one, so the
  // two domains never share a time step.
  localparam real DRIVE_NS = 2.0;

  string  test_name;
  int     seed;
  real    sym_period_ns;
  real    sym_half_ns;
  real    hclk_half_ns;
  real    hclk_phase_ns;
  real    watchdog_ns;

  int     mismatch_count;
  int     bench_errors;
  bit     compare_on;
  bit     finished;
  longint sym_cycles;
  longint hclk_cycles;

  localparam int MISMATCH_LIMIT = 20;

  // ====================================================================
  // Pseudo-random numbers
  // ====================================================================

  bench_random rng;
  bench_random clock_rng;

  function automatic logic [31:0] random32();
    return rng.next();
  endfunction

  function automatic int random_range(input int low, input int high);
    return rng.range(low, high);
  endfunction

  function automatic bit chance(input int percent);
    return rng.chance(percent);
  endfunction

  function automatic logic [27:0] make_symbol(input int slot, input data_kind_t kind);
    return rng.symbol(slot, kind);
  endfunction

  // ====================================================================
  // Verdict
  // ====================================================================

  task automatic finish_bench(input string reason);
    if (finished)
      return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", sym_cycles);
    report_met_cases();
    $display("INFO run %s ended at %0.1f ns: %0d mismatches, %0d bench errors, %0d model errors (%s)",
             test_name, $realtime, mismatch_count, bench_errors, model.errors, reason);
    if (mismatch_count == 0 && bench_errors == 0 && model.errors == 0 && reason == "done")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic bench_error(input string message);
    bench_errors++;
    $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic mismatch(input string name, input logic [191:0] expected, input logic [191:0] seen,
                          input longint cycle);
    mismatch_count++;
    $display("MISMATCH %0.3f ns cycle %0d %s expected %0h seen %0h", $realtime, cycle, name,
             expected, seen);
  endtask

  always @(bench_errors or mismatch_count)
    if (bench_errors + mismatch_count >= MISMATCH_LIMIT)
      finish_bench("too many errors");

  // ====================================================================
  // Clocks
  // ====================================================================

  // hclk is asynchronous to sym_clk in fact. About one low phase in
  // HCLK_JUMP_ONE_IN is stretched by a random time of up to one vector
  // period, so the phase of hclk against sym_clk takes every value during
  // the attempts of each case, at any ratio of the two periods. The
  // stretches come from a generator of their own, which the stimulus does
  // not draw from.
  localparam int  HCLK_JUMP_ONE_IN    = 16;

  // With hclk stretched at random, the sym_clk edge on which a host write
  // lands moves from one attempt to the next, so a one-edge case keeps
  // trying until it is met, up to this many attempts.
  localparam int  MEETING_ATTEMPTS    = 96;

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    sym_period_ns = 12.5;
    void'($value$plusargs("period_ns=%f", sym_period_ns));
    rng = new(64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(test_name.len()));
    clock_rng = new(64'hC2B2_AE3D_27D4_EB4F ^ (64'(seed) << 23) ^ (64'(test_name.len()) << 5));

    // even picoseconds on sym_clk, odd ones on hclk
    sym_half_ns   = real'(2 * $rtoi(sym_period_ns * 250.0 + 0.5)) / 1000.0;
    hclk_half_ns  = 10.0;
    hclk_phase_ns = 3.141;
    if (test_name == "random") begin
      hclk_half_ns  = real'(10000 + 2 * random_range(-40, 40)) / 1000.0;
      hclk_phase_ns = real'(2 * random_range(0, 9999) + 1) / 1000.0;
    end
    watchdog_ns = 2.0e6;
    $display("INFO run %s seed %0d: sym_clk %0.3f ns, hclk %0.3f ns, hclk phase %0.3f ns",
             test_name, seed, 2.0 * sym_half_ns, 2.0 * hclk_half_ns, hclk_phase_ns);
  end

  initial begin
    sym_clk = 1'b0;
    #0.001;
    #(sym_half_ns - 0.001);
    forever begin
      sym_clk = 1'b1;
      #(sym_half_ns);
      sym_clk = 1'b0;
      #(sym_half_ns);
    end
  end

  initial begin
    hclk = 1'b0;
    #0.001;
    #(hclk_phase_ns - 0.001);
    forever begin
      #(hclk_half_ns);
      hclk = 1'b1;
      #(hclk_half_ns);
      hclk = 1'b0;
      if (clock_rng.range(1, HCLK_JUMP_ONE_IN) == 1)
        #(real'(2 * clock_rng.range(1, $rtoi(8000.0 * sym_half_ns))) / 1000.0);
    end
  end

  initial begin
    sym_cycles  = 0;
    hclk_cycles = 0;
  end

  always @(posedge sym_clk)
    sym_cycles <= sym_cycles + 1;

  always @(posedge hclk)
    hclk_cycles <= hclk_cycles + 1;

  // ====================================================================
  // Output comparison and port monitor
  // ====================================================================

  // DUT outputs are read mid-cycle, away from every clock edge.
  longint last_take_edge;
  logic [27:0] last_take_data;
  longint vector_count;
  longint lit_vector_count;
  longint blank_vector_count;
  longint last_vector_edge;
  logic [7:0]   last_vector_lit;
  logic [191:0] last_vector_data;

  always @(negedge sym_clk) begin
    if (compare_on && !finished) begin
      if (dut_sym_ready !== model_sym_ready)
        mismatch("sym_ready", 192'(model_sym_ready), 192'(dut_sym_ready), sym_cycles);
      if (dut_vec_strobe !== model_vec_strobe)
        mismatch("vec_strobe", 192'(model_vec_strobe), 192'(dut_vec_strobe), sym_cycles);
      if (dut_vec_lit !== model_vec_lit)
        mismatch("vec_lit", 192'(model_vec_lit), 192'(dut_vec_lit), sym_cycles);
      if (dut_vec_data !== model_vec_data)
        mismatch("vec_data", model_vec_data, dut_vec_data, sym_cycles);
    end
    if (sym_valid && dut_sym_ready === 1'b1) begin
      last_take_edge = sym_cycles;
      last_take_data = sym_data;
    end
    if (dut_vec_strobe === 1'b1) begin
      vector_count++;
      last_vector_edge = sym_cycles - 1;
      last_vector_lit  = dut_vec_lit;
      last_vector_data = dut_vec_data;
      if (dut_vec_lit != 8'h00)
        lit_vector_count++;
      else
        blank_vector_count++;
    end
  end

  logic       dut_hresp_seen;
  logic [31:0] dut_hrdata_seen;

  always @(negedge hclk) begin
    if (compare_on && !finished) begin
      if (dut_hreadyout !== model_hreadyout)
        mismatch("hreadyout", 192'(model_hreadyout), 192'(dut_hreadyout), hclk_cycles);
      if (dut_hresp !== model_hresp)
        mismatch("hresp", 192'(model_hresp), 192'(dut_hresp), hclk_cycles);
      if (dut_hrdata !== model_hrdata)
        mismatch("hrdata", 192'(model_hrdata), 192'(dut_hrdata), hclk_cycles);
      if (dut_irq !== model_irq)
        mismatch("irq", 192'(model_irq), 192'(dut_irq), hclk_cycles);
    end
    dut_hresp_seen  = dut_hresp;
    dut_hrdata_seen = dut_hrdata;
  end

  initial begin
    vector_count       = 0;
    lit_vector_count   = 0;
    blank_vector_count = 0;
    last_take_edge     = -1;
    last_vector_edge   = -1;
  end

  // Stage of the host access at each reset, from the model's front end
  // (0 idle, 1 wait, 2 request, 3 done, 4 error, 5 error) and acknowledge.
  int sym_reset_stages [6][2];
  int ahb_reset_stages [6][2];

  always @(negedge sym_rst_n)
    if (compare_on)
      sym_reset_stages[int'(model.front_state)][model.ack]++;

  always @(negedge hresetn)
    if (compare_on)
      ahb_reset_stages[int'(model.front_state)][model.ack]++;

  task automatic report_reset_stages(input string name, input int stages [6][2]);
    $display("INFO %s asserted with the front end idle %0d/%0d, waiting %0d/%0d, requesting %0d/%0d, completing %0d/%0d (without/with acknowledge)",
             name, stages[0][0], stages[0][1], stages[1][0], stages[1][1], stages[2][0], stages[2][1],
             stages[3][0] + stages[4][0] + stages[5][0], stages[3][1] + stages[4][1] + stages[5][1]);
  endtask

  // One-edge cases met in this run, as counted by the model and by the
  // reset monitors above
  task automatic report_met_cases();
    string stage_names [4] = '{"idle", "waiting", "requesting", "completing"};
    int    sym_count;
    int    ahb_count;

    $display("FIGURE met_enable_at_decision %0d", model.met_enable_at_decision);
    $display("FIGURE met_irq_set_clear %0d", model.met_irq_set_clear);
    $display("FIGURE met_counter_clear %0d", model.met_counter_clear);
    $display("FIGURE met_swap_at_switch %0d", model.met_swap_at_switch);
    $display("FIGURE met_coef_read_at_flip %0d", model.met_coef_read_at_flip);
    for (int stage = 0; stage < 4; stage++)
      for (int ack = 0; ack < 2; ack++) begin
        sym_count = sym_reset_stages[stage][ack];
        ahb_count = ahb_reset_stages[stage][ack];
        if (stage == 3) begin
          sym_count += sym_reset_stages[4][ack] + sym_reset_stages[5][ack];
          ahb_count += ahb_reset_stages[4][ack] + ahb_reset_stages[5][ack];
        end
        $display("FIGURE met_sym_reset_%s_ack%0d %0d", stage_names[stage], ack, sym_count);
        $display("FIGURE met_ahb_reset_%s_ack%0d %0d", stage_names[stage], ack, ahb_count);
      end
  endtask

  // ====================================================================
  // Symbol source
  // ====================================================================

  bit          source_on;
  logic [27:0] source_queue[$];
  bit          stream_on;
  logic [7:0]  stream_slots;
  int          stream_rate;
  int          stream_drop_rate;
  data_kind_t  stream_data;
  int          stream_slot;
  longint      taken_count;
  longint      dropped_offers;

  function automatic logic [27:0] next_stream_symbol();
    int slot;
    if (chance(stream_drop_rate))
      return make_symbol(random_range(8, 15), stream_data);
    if (stream_slots == 8'h00)
      return make_symbol(8, stream_data);
    do begin
      stream_slot = (stream_slot + 1) % 8;
    end while (!stream_slots[stream_slot]);
    slot = stream_slot;
    return make_symbol(slot, stream_data);
  endfunction

  initial begin : symbol_source
    logic taken;
    sym_valid = 1'b0;
    sym_data  = '0;
    forever begin
      @(posedge sym_clk);
      taken = sym_valid && model_sym_ready;
      if (taken)
        taken_count++;
      #(DRIVE_NS);
      if (!source_on)
        continue;
      if (sym_valid && !taken)
        continue;
      sym_valid = 1'b0;
      sym_data  = 28'(random32());
      if (source_queue.size() > 0) begin
        sym_valid = 1'b1;
        sym_data  = source_queue.pop_front();
      end else if (stream_on && chance(stream_rate)) begin
        sym_valid = 1'b1;
        sym_data  = next_stream_symbol();
      end
    end
  end

  task automatic stream_start(input logic [7:0] slots, input int rate, input data_kind_t kind);
    stream_slots = slots;
    stream_rate  = rate;
    stream_data  = kind;
    stream_on    = 1'b1;
    source_on    = 1'b1;
  endtask

  task automatic stream_stop();
    stream_on = 1'b0;
  endtask

  task automatic queue_symbol(input logic [27:0] value);
    source_queue.push_back(value);
    source_on = 1'b1;
  endtask

  task automatic wait_source_empty();
    while (source_queue.size() > 0 || sym_valid)
      @(posedge sym_clk);
    #(DRIVE_NS);
  endtask

  // ====================================================================
  // Superframe strobe
  // ====================================================================

  int     strobe_period;
  int     strobe_countdown;
  bit     strobe_manual;

  initial begin : strobe_generator
    sf_strobe = 1'b0;
    forever begin
      @(posedge sym_clk);
      #(DRIVE_NS);
      if (strobe_manual)
        continue;
      sf_strobe = 1'b0;
      if (strobe_period > 0) begin
        if (strobe_countdown <= 0) begin
          sf_strobe = 1'b1;
          strobe_countdown = strobe_period - 1;
        end else begin
          strobe_countdown--;
        end
      end
    end
  end

  // Returns 2 ns into the next cycle whose period counter is the value.
  task automatic wait_phase(input int value);
    do begin
      @(posedge sym_clk);
      #(DRIVE_NS);
    end while (model.phase != 3'(value));
  endtask

  // Holds the strobe high in the next cycle of the given phase and in the
  // given number of cycles after it.
  task automatic strobe_in_phase(input int value, input int extra = 0);
    strobe_manual = 1'b1;
    wait_phase(value);
    sf_strobe = 1'b1;
    repeat (extra + 1) begin
      @(posedge sym_clk);
      #(DRIVE_NS);
    end
    sf_strobe = 1'b0;
    strobe_manual = 1'b0;
  endtask

  task automatic wait_periods(input int count);
    repeat (count) wait_phase(0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge sym_clk);
    #(DRIVE_NS);
  endtask

  // ====================================================================
  // AHB-Lite master
  // ====================================================================

  typedef enum int {XFER_NORMAL, XFER_IDLE, XFER_BUSY, XFER_OTHER} xfer_kind_t;

  localparam int XFER_SLOTS = 1024;

  xfer_kind_t  xfer_kind    [XFER_SLOTS];
  logic        xfer_write   [XFER_SLOTS];
  logic [12:0] xfer_addr    [XFER_SLOTS];
  logic [31:0] xfer_wdata   [XFER_SLOTS];
  logic [2:0]  xfer_size    [XFER_SLOTS];
  logic        xfer_seq     [XFER_SLOTS];
  int          xfer_gap     [XFER_SLOTS];
  int          xfer_wait    [XFER_SLOTS];
  bit          xfer_done    [XFER_SLOTS];
  bit          xfer_aborted [XFER_SLOTS];
  logic        xfer_error   [XFER_SLOTS];
  logic [31:0] xfer_rdata   [XFER_SLOTS];
  logic        xfer_dut_error [XFER_SLOTS];
  logic [31:0] xfer_dut_rdata [XFER_SLOTS];

  int  xfer_posted;
  int  xfer_issued;
  bit  master_hold;
  bit  bus_noise;
  bit  other_wait;
  longint access_count;

  assign hready = model_hreadyout && !other_wait;

  task automatic drive_idle_bus();
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 13'(random32());
    hwrite = random32() % 2 == 0;
    hsize  = 3'(random32());
    if (bus_noise && chance(30)) begin
      hsel   = 1'b1;
      htrans = chance(50) ? 2'b00 : 2'b01;
    end else if (bus_noise && chance(30)) begin
      htrans = 2'b10;
    end
  endtask

  initial begin : ahb_master
    int   address_id;
    int   data_id;
    int   gap_count;
    int   other_left;
    bit   bus_ready;
    int   slot;
    address_id = -1;
    data_id    = -1;
    gap_count  = 0;
    other_left = 0;
    other_wait = 1'b0;
    hwdata     = '0;
    drive_idle_bus();
    forever begin
      @(posedge hclk);
      bus_ready = hready;

      // responses at this edge
      if (!hresetn) begin
        if (data_id >= 0) begin
          xfer_aborted[data_id % XFER_SLOTS] = 1'b1;
          xfer_done[data_id % XFER_SLOTS]    = 1'b1;
        end
        if (address_id >= 0) begin
          xfer_aborted[address_id % XFER_SLOTS] = 1'b1;
          xfer_done[address_id % XFER_SLOTS]    = 1'b1;
        end
        address_id = -1;
        data_id    = -1;
        other_left = 0;
      end else if (bus_ready) begin
        if (data_id >= 0) begin
          slot = data_id % XFER_SLOTS;
          xfer_error[slot]     = model_hresp;
          xfer_rdata[slot]     = model_hrdata;
          xfer_dut_error[slot] = dut_hresp_seen;
          xfer_dut_rdata[slot] = dut_hrdata_seen;
          xfer_done[slot]      = 1'b1;
          data_id = -1;
        end
        if (address_id >= 0) begin
          slot = address_id % XFER_SLOTS;
          case (xfer_kind[slot])
            XFER_NORMAL: data_id = address_id;
            XFER_OTHER: begin
              other_left = xfer_wait[slot];
              xfer_done[slot] = 1'b1;
            end
            default: xfer_done[slot] = 1'b1;
          endcase
          address_id = -1;
        end
      end

      #(DRIVE_NS);

      // another slave's wait states
      other_wait = other_left > 0;
      if (other_left > 0)
        other_left--;

      // address phase
      if (address_id < 0) begin
        if (!master_hold && hresetn && xfer_issued < xfer_posted) begin
          slot = xfer_issued % XFER_SLOTS;
          if (gap_count < xfer_gap[slot]) begin
            gap_count++;
            drive_idle_bus();
          end else begin
            gap_count  = 0;
            address_id = xfer_issued;
            xfer_issued++;
            hsel   = xfer_kind[slot] != XFER_OTHER;
            haddr  = xfer_addr[slot];
            hwrite = xfer_write[slot];
            hsize  = xfer_size[slot];
            case (xfer_kind[slot])
              XFER_IDLE: htrans = 2'b00;
              XFER_BUSY: htrans = 2'b01;
              default:   htrans = xfer_seq[slot] ? 2'b11 : 2'b10;
            endcase
            if (xfer_kind[slot] == XFER_NORMAL)
              access_count++;
          end
        end else begin
          drive_idle_bus();
        end
      end

      // data phase
      if (data_id >= 0 && xfer_write[data_id % XFER_SLOTS])
        hwdata = xfer_wdata[data_id % XFER_SLOTS];
      else if (data_id < 0)
        hwdata = random32();
    end
  end

  function automatic int post(input xfer_kind_t kind, input logic write, input logic [12:0] addr,
                              input logic [31:0] wdata, input logic [2:0] size = 3'd2,
                              input int gap = 0, input logic seq = 1'b0, input int wait_states = 0);
    int id;
    int slot;
    id   = xfer_posted;
    slot = id % XFER_SLOTS;
    xfer_kind[slot]    = kind;
    xfer_write[slot]   = write;
    xfer_addr[slot]    = addr;
    xfer_wdata[slot]   = wdata;
    xfer_size[slot]    = size;
    xfer_gap[slot]     = gap;
    xfer_seq[slot]     = seq;
    xfer_wait[slot]    = wait_states;
    xfer_done[slot]    = 1'b0;
    xfer_aborted[slot] = 1'b0;
    xfer_error[slot]   = 1'b0;
    xfer_rdata[slot]   = '0;
    xfer_posted++;
    return id;
  endfunction

  task automatic wait_xfer(input int id);
    int count;
    count = 0;
    while (!xfer_done[id % XFER_SLOTS]) begin
      @(posedge hclk);
      count++;
      if (count == 2000) begin
        bench_error($sformatf("transfer %0d to %0h never completed", id, xfer_addr[id % XFER_SLOTS]));
        finish_bench("hung transfer");
      end
    end
    #(DRIVE_NS);
  endtask

  task automatic wait_master_idle();
    if (xfer_posted > 0)
      wait_xfer(xfer_posted - 1);
  endtask

  // Result of a finished transfer: 0 OKAY, 1 ERROR, 2 discarded by hresetn.
  function automatic int xfer_result(input int id);
    if (xfer_aborted[id % XFER_SLOTS])
      return 2;
    return xfer_error[id % XFER_SLOTS] ? 1 : 0;
  endfunction

  // One process makes every blocking host access, so that each call is
  // only a short request.
  bit          request_pending;
  logic        request_write;
  logic [12:0] request_addr;
  logic [31:0] request_wdata;
  logic [2:0]  request_size;
  int          request_expect;
  int          request_result;
  logic [31:0] request_rdata;

  initial begin : host_server
    int id;
    request_pending = 1'b0;
    forever begin
      wait (request_pending);
      id = post(XFER_NORMAL, request_write, request_addr, request_wdata, request_size);
      wait_xfer(id);
      request_result = xfer_result(id);
      request_rdata  = xfer_dut_rdata[id % XFER_SLOTS];
      if (request_expect == 0 && request_result != 0)
        bench_error($sformatf("%s of %0h at %0h gave result %0d", request_write ? "write" : "read",
                              request_wdata, request_addr, request_result));
      if (request_expect == 1 && (request_result != 1 || xfer_dut_error[id % XFER_SLOTS] !== 1'b1))
        bench_error($sformatf("%s of %0h size %0d did not give ERROR", request_write ? "write" : "read",
                              request_addr, request_size));
      request_pending = 1'b0;
    end
  end

  // Expected result: -1 any, 0 OKAY, 1 ERROR.
  task automatic host_access(input logic write, input logic [12:0] addr, input logic [31:0] data,
                             input logic [2:0] size, input int expected);
    request_write   = write;
    request_addr    = addr;
    request_wdata   = data;
    request_size    = size;
    request_expect  = expected;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic host_write(input logic [12:0] addr, input logic [31:0] data, output int result);
    host_access(1'b1, addr, data, 3'd2, -1);
    result = request_result;
  endtask

  task automatic host_read(input logic [12:0] addr, output logic [31:0] data, output int result);
    host_access(1'b0, addr, '0, 3'd2, -1);
    result = request_result;
    data   = request_rdata;
  endtask

  task automatic write_ok(input logic [12:0] addr, input logic [31:0] data);
    host_access(1'b1, addr, data, 3'd2, 0);
  endtask

  task automatic read_ok(input logic [12:0] addr, output logic [31:0] data);
    host_access(1'b0, addr, '0, 3'd2, 0);
    data = request_rdata;
  endtask

  // Independent check of a read against a value known from the document.
  task automatic expect_read(input logic [12:0] addr, input logic [31:0] value,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    host_access(1'b0, addr, '0, 3'd2, 0);
    if ((request_rdata & mask) !== (value & mask))
      bench_error($sformatf("read of %0h gave %0h, expected %0h under mask %0h", addr, request_rdata,
                            value, mask));
  endtask

  task automatic expect_error(input logic write, input logic [12:0] addr, input logic [2:0] size = 3'd2);
    host_access(write, addr, random32(), size, 1);
  endtask

  // ====================================================================
  // Host tables
  // ====================================================================

  localparam logic [12:0] CTRL        = 13'h000;
  localparam logic [12:0] STATUS      = 13'h004;
  localparam logic [12:0] TABLE_LAST  = 13'h008;
  localparam logic [12:0] IRQ_STATUS  = 13'h00C;
  localparam logic [12:0] IRQ_ENABLE  = 13'h010;
  localparam logic [12:0] UNDERFLOW   = 13'h014;
  localparam logic [12:0] DROP        = 13'h018;
  localparam logic [12:0] FIFO_LEVEL  = 13'h020;
  localparam logic [12:0] TABLE_BASE  = 13'h400;
  localparam logic [12:0] COEF_BASE   = 13'h1000;

  // Decision edges from the one that serves a write of UNDERFLOW_COUNT to
  // the last one before its next read is served. The read can count an
  // underflow at each of them and at no other edge.
  int clear_window_decisions;
  bit clear_window_open;

  always @(posedge sym_clk) begin : clear_window
    bit served;

    served = sym_rst_n && !model.unready && model.serve_state == 2'd0 && model.request_stage2 &&
             model.hold_addr == UNDERFLOW;
    if (served && !model.hold_write)
      clear_window_open = 1'b0;
    if (served && model.hold_write) begin
      clear_window_open      = 1'b1;
      clear_window_decisions = 0;
    end
    if (clear_window_open && model.phase == 3'd7)
      clear_window_decisions++;
  end

  bit ctrl_enable;

  task automatic set_enable(input bit value);
    ctrl_enable = value;
    write_ok(CTRL, {31'b0, value});
  endtask

  task automatic request_swap();
    write_ok(CTRL, {30'b0, 1'b1, ctrl_enable});
  endtask

  task automatic write_entry(input int entry, input logic [7:0] lit, input logic [3:0] pattern,
                             input logic [15:0] length);
    write_ok(TABLE_BASE + 13'(4 * entry), {4'(random32()), lit, pattern, length});
  endtask

  // Writes one pattern of the shadow bank: 8 columns in 6 memories.
  task automatic load_pattern(input int pattern, input coef_kind_t kind);
    logic [191:0] column;
    for (int k = 0; k < 8; k++) begin
      for (int b = 0; b < 8; b++)
        column[24*b +: 24] = rng.coef(kind, b, k);
      for (int m = 0; m < 6; m++)
        write_ok(COEF_BASE + 13'(4 * (128 * m + 8 * pattern + k)), column[32*m +: 32]);
    end
  endtask

  // Flips the banks at the next superframe switch and waits for it.
  task automatic swap_banks();
    logic old_value;
    old_value = model.bank;
    request_swap();
    strobe_in_phase(random_range(0, 6));
    while (model.bank == old_value)
      @(posedge sym_clk);
    #(DRIVE_NS);
  endtask

  task automatic start_walk(input int strobe_phase = 3);
    set_enable(1'b1);
    strobe_in_phase(strobe_phase);
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  task automatic sym_reset_assert();
    sym_rst_n = 1'b0;
  endtask

  // Releases sym_rst_n 3 ns after a sym_clk edge.
  task automatic sym_reset_release();
    @(posedge sym_clk);
    #3.0;
    sym_rst_n = 1'b1;
  endtask

  // Asserts hresetn 5 ns after an hclk edge, away from both clocks.
  task automatic ahb_reset_assert();
    @(posedge hclk);
    #5.0;
    hresetn     = 1'b0;
    master_hold = 1'b1;
  endtask

  // Releases hresetn as an AHB input after an hclk edge. The master may
  // present a transfer in the same cycle, so it is sampled by the first
  // edge with hresetn high.
  task automatic ahb_reset_release();
    @(posedge hclk);
    #1.0;
    master_hold = 1'b0;
    #(DRIVE_NS - 1.0);
    hresetn = 1'b1;
  endtask

  // Reads STATUS until the crossing answers OKAY.
  task automatic wait_host_ready();
    int result;
    logic [31:0] data;
    for (int i = 0; i < 50; i++) begin
      host_read(STATUS, data, result);
      if (result == 0)
        return;
    end
    bench_error("host interface never became ready");
  endtask

  task automatic power_on();
    sym_rst_n   = 1'b1;
    hresetn     = 1'b1;
    master_hold = 1'b1;
    #1.0;
    sym_rst_n = 1'b0;
    hresetn   = 1'b0;
    #1.0;
    compare_on = 1'b1;
    repeat (4) @(posedge sym_clk);
    sym_reset_release();
    ahb_reset_release();
    wait_cycles(4);
    wait_host_ready();
  endtask

  // ====================================================================
  // Test helpers
  // ====================================================================

  task automatic offer(input logic [27:0] value);
    logic taken;
    sym_valid = 1'b1;
    sym_data  = value;
    do begin
      @(posedge sym_clk);
      taken = model_sym_ready;
      #(DRIVE_NS);
    end while (!taken);
    sym_valid = 1'b0;
    sym_data  = 28'(random32());
  endtask

  task automatic wait_running();
    for (int i = 0; i < 40 && !model.running; i++)
      wait_periods(1);
    if (!model.running)
      bench_error("scheduler did not start");
  endtask

  // Rounding and saturation written from the document, for the crafted
  // vectors whose results the bench knows without the model.
  function automatic logic [11:0] expected_part(input longint acc);
    longint value;
    value = acc + 1024;
    if (value >= 0)
      value = value / 2048;
    else
      value = -((-value + 2047) / 2048);
    if (value > 2047)
      value = 2047;
    if (value < -2048)
      value = -2048;
    return 12'(value);
  endfunction

  task automatic load_patterns_both_banks(input int count, input coef_kind_t kind);
    for (int bank_pass = 0; bank_pass < 2; bank_pass++) begin
      for (int p = 0; p < count; p++)
        load_pattern(p, kind);
      if (bank_pass == 0)
        swap_banks();
    end
  endtask

  // Empties the FIFOs with a reset of the sym_clk domain. The source may
  // withdraw its offer here because nothing can be taken during the reset.
  task automatic empty_fifos();
    stream_stop();
    source_queue.delete();
    wait_cycles(1);
    #1.0;
    sym_reset_assert();
    wait_cycles(2);
    sym_valid = 1'b0;
    sym_reset_release();
    ctrl_enable = 1'b0;
    wait_host_ready();
  endtask

  task automatic stop_walk();
    set_enable(1'b0);
    wait_periods(2);
  endtask

  task automatic report_meetings();
    $display("INFO meetings: irq set and clear %0d, counter clear and count %0d, EN at decision %0d, SWAP at switch %0d, coefficient read at flip %0d, closest rewrite of a FIFO word after its step read %0d cycles",
             model.met_irq_set_clear, model.met_counter_clear, model.met_enable_at_decision,
             model.met_swap_at_switch, model.met_coef_read_at_flip, model.fifo_reuse_min);
  endtask

  // ====================================================================
  // Run: workload
  // ====================================================================

  task automatic test_workload();
    real    full_start, full_end, idle_start, idle_end;
    longint lit_start, lit_window;
    real    cycles;

    load_pattern(0, COEF_SMALL);
    swap_banks();
    write_entry(0, 8'hFF, 4'd0, 16'd240);
    write_entry(1, 8'h00, 4'd0, 16'd0);
    write_ok(TABLE_LAST, 32'd1);
    stream_start(8'hFF, 100, DATA_RANDOM);
    start_walk();
    wait_running();

    // full load, from one strobe edge to another
    wait_periods(20);
    wait_phase(2);
    full_start = $realtime - DRIVE_NS;
    lit_start  = lit_vector_count;
    repeat (200) wait_phase(2);
    full_end   = $realtime - DRIVE_NS;
    lit_window = lit_vector_count - lit_start;
    // whole cycles of the clock as generated, which can differ from
    // +period_ns by up to 2 ps
    cycles     = real'($rtoi((full_end - full_start) / (2.0 * sym_half_ns) + 0.5));
    if (lit_window == 0) begin
      bench_error("no lit vector in the full-load window");
      lit_window = 1;
    end
    $display("FIGURE vector_cycles %0.2f", cycles / real'(lit_window));
    if (cycles / real'(lit_window) > 8.0)
      bench_error($sformatf("%0d lit vectors in %0.0f cycles", lit_window, cycles));

    // idle: lit mask 0, no input
    stream_stop();
    while (model.index != 8'd1)
      wait_periods(1);
    wait_periods(3);
    idle_start = $realtime;
    lit_start  = lit_vector_count;
    wait_periods(210);
    idle_end   = $realtime;
    if (lit_vector_count != lit_start)
      bench_error("lit vectors in the idle window");
    $display("FIGURE full_start_ns %0.1f", full_start);
    $display("FIGURE full_end_ns %0.1f", full_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
  endtask

  // ====================================================================
  // Run: latency
  // ====================================================================

  task automatic test_latency();
    longint take_edge;
    int     latency, expected, worst, distance;

    load_pattern(0, COEF_RANDOM);
    swap_banks();
    write_entry(0, 8'hFF, 4'd0, 16'd0);
    write_ok(TABLE_LAST, 32'd0);
    source_on = 1'b0;
    start_walk();
    wait_running();

    worst = 0;
    for (int round = 0; round < 2; round++) begin
      for (int last_phase = 0; last_phase < 8; last_phase++) begin
        wait_periods(1);
        for (int k = 0; k < 8; k++)
          if (model.occ[k] != 8'd0)
            bench_error("FIFOs not empty before a latency trial");
        for (int k = 0; k < 7; k++)
          offer(make_symbol(k, DATA_RANDOM));
        wait_phase(last_phase);
        offer(make_symbol(7, DATA_RANDOM));
        take_edge = last_take_edge;

        for (int i = 0; i < 40 && !(last_vector_edge > take_edge && last_vector_lit == 8'hFF); i++)
          @(posedge sym_clk);
        #(DRIVE_NS);
        if (!(last_vector_edge > take_edge && last_vector_lit == 8'hFF)) begin
          bench_error($sformatf("no vector after the last symbol in phase %0d", last_phase));
          continue;
        end
        latency  = int'(last_vector_edge - take_edge);
        distance = (7 - last_phase + 8) % 8;
        if (distance < 2)
          distance += 8;
        expected = distance + 10;
        $display("INFO latency: last symbol in phase %0d, %0d cycles (expected %0d)", last_phase, latency,
                 expected);
        if (latency != expected)
          bench_error($sformatf("latency %0d cycles in phase %0d, expected %0d", latency, last_phase,
                                expected));
        if (latency > worst)
          worst = latency;
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 19)
      bench_error($sformatf("worst latency %0d cycles over the limit of 19", worst));
  endtask

  // ====================================================================
  // Run: sym_reset
  // ====================================================================

  task automatic mid_access(input int kind, output int id);
    case (kind)
      0: id = post(XFER_NORMAL, 1'b1, COEF_BASE + 13'(4 * (128 * random_range(0, 5) + 8 + random_range(0, 7))),
                   random32());
      1: id = post(XFER_NORMAL, 1'b1, CTRL, 32'h1);
      2: id = post(XFER_NORMAL, 1'b0, IRQ_STATUS, '0);
      3: id = post(XFER_NORMAL, 1'b0, TABLE_BASE, '0);
      4: id = post(XFER_NORMAL, 1'b1, IRQ_ENABLE, 32'h1F);
      default: id = post(XFER_NORMAL, 1'b0, FIFO_LEVEL + 13'(4 * random_range(0, 7)), '0);
    endcase
  endtask

  task automatic test_sym_reset();
    int          id, first_id, length;
    longint      lit_before;
    logic [31:0] data;

    load_patterns_both_banks(2, COEF_SMALL);
    write_entry(0, 8'hFF, 4'd0, 16'd3);
    write_entry(1, 8'h0F, 4'd1, 16'd2);
    write_entry(2, 8'hF0, 4'd0, 16'd1);
    write_ok(TABLE_LAST, 32'd2);
    stream_start(8'hFF, 100, DATA_RANDOM);
    strobe_period = 53;

    // every access kind with every reset length, after odd and even counts
    for (int round = 0; round < 48; round++) begin
      // restart with the table kept from before the reset
      lit_before = lit_vector_count;
      set_enable(1'b1);
      wait_periods(12);
      if (lit_vector_count == lit_before)
        bench_error($sformatf("no traffic after restart %0d", round));

      if (round / 24 == 1)
        read_ok(STATUS, data);
      mid_access(round % 6, id);
      wait_cycles((round * 7) % 19);
      #1.0;
      sym_reset_assert();
      length = (round / 6) % 4;

      if (length == 0) begin
        // a pulse between two edges
        #2.0;
        sym_rst_n = 1'b1;
      end else if (length == 1) begin
        sym_reset_release();
      end else begin
        // an access sampled by the first hclk edge after the release
        repeat (length == 2 ? 3 : 25) @(posedge sym_clk);
        wait_xfer(id);
        master_hold = 1'b1;
        if (round % 2 == 0)
          first_id = post(XFER_NORMAL, 1'b0, STATUS, '0);
        else
          first_id = post(XFER_NORMAL, 1'b1, CTRL, 32'h3);
        id = post(XFER_NORMAL, 1'b0, STATUS, '0);
        id = post(XFER_NORMAL, 1'b0, IRQ_STATUS, '0);
        @(posedge hclk);
        #1.0;
        master_hold = 1'b0;
        @(posedge sym_clk);
        #3.0;
        sym_rst_n = 1'b1;
        wait_xfer(first_id);
        if (xfer_result(first_id) != 1)
          bench_error("access in the first cycle after sym_rst_n did not give ERROR");
      end
      wait_xfer(id);
      wait_host_ready();
    end
    report_reset_stages("sym_rst_n", sym_reset_stages);
  endtask

  // ====================================================================
  // Run: ahb_reset
  // ====================================================================

  task automatic test_ahb_reset();
    int          id, first_id, low_cycles;
    longint      blank_before;
    logic [31:0] data;

    load_patterns_both_banks(2, COEF_SMALL);
    write_entry(0, 8'hFF, 4'd0, 16'd3);
    write_entry(1, 8'hFF, 4'd1, 16'd0);
    write_ok(TABLE_LAST, 32'd1);
    stream_start(8'hFF, 100, DATA_RANDOM);
    strobe_period = 8 * 23 + 5;
    start_walk();
    wait_running();
    wait_periods(10);
    blank_before = blank_vector_count;

    for (int round = 0; round < 36; round++) begin
      if (round / 18 == 1)
        read_ok(STATUS, data);
      mid_access(round % 6, id);
      repeat ((round * 5) % 13) @(posedge hclk);
      ahb_reset_assert();

      case ((round / 6) % 3)
        0:       low_cycles = 0;
        1:       low_cycles = 4;
        default: low_cycles = 30;
      endcase
      repeat (low_cycles) @(posedge hclk);

      first_id = post(XFER_NORMAL, round % 4 < 2 ? 1'b0 : 1'b1, round % 4 < 2 ? STATUS : IRQ_ENABLE,
                      random32());
      ahb_reset_release();
      wait_xfer(first_id);
      if (xfer_result(first_id) != 0)
        bench_error("access in the first cycle after hresetn did not give OKAY");
      wait_periods(2);
    end

    if (blank_vector_count != blank_before)
      bench_error($sformatf("%0d blank vectors while only hresetn was pulsed",
                            blank_vector_count - blank_before));
    report_reset_stages("hresetn", ahb_reset_stages);
  endtask

  // ====================================================================
  // Run: superframe
  // ====================================================================

  task automatic wait_last_period();
    for (int i = 0; i < 40; i++) begin
      wait_phase(0);
      if (model.running && model.dwell_left == 16'd0)
        return;
    end
    bench_error("no dwell end found");
  endtask

  task automatic write_long_table();
    write_entry(0, 8'hFF, 4'd0, 16'd2);
    write_entry(1, 8'h3C, 4'd1, 16'd3);
    write_entry(2, 8'hFF, 4'd2, 16'd1);
    write_entry(3, 8'hC3, 4'd3, 16'd4);
    write_entry(4, 8'hFF, 4'd1, 16'd2);
    write_entry(5, 8'h81, 4'd0, 16'd5);
    write_ok(TABLE_LAST, 32'd5);
  endtask

  task automatic test_superframe();
    logic [31:0] data;
    int          met, id;

    load_patterns_both_banks(4, COEF_RANDOM);
    write_long_table();
    write_ok(IRQ_ENABLE, 32'h1F);
    stream_start(8'hFF, 100, DATA_RANDOM);

    // first strobe after EN, with a swap pending
    request_swap();
    start_walk(5);
    wait_running();

    // strobes at every phase, mid-dwell
    for (int p = 0; p < 8; p++) begin
      wait_periods(random_range(1, 5));
      strobe_in_phase(p);
    end

    // strobes in the last period of an entry
    for (int p = 0; p < 7; p++) begin
      wait_last_period();
      strobe_in_phase(p);
    end

    // several strobes before one decision, a held strobe, a strobe at D
    wait_periods(3);
    strobe_in_phase(1);
    strobe_in_phase(4);
    wait_periods(2);
    strobe_in_phase(3, 10);
    wait_periods(2);
    strobe_in_phase(7);
    wait_periods(3);

    // swaps while running, in every phase
    for (int p = 0; p < 8; p++) begin
      request_swap();
      wait_periods(random_range(0, 2));
      strobe_in_phase(p);
      wait_periods(2);
      read_ok(STATUS, data);
    end

    // SWAP written at the switch itself
    met = model.met_swap_at_switch;
    for (int delay = 0; delay < MEETING_ATTEMPTS && model.met_swap_at_switch < met + 2; delay++) begin
      strobe_in_phase(0);
      id = post(XFER_NORMAL, 1'b1, CTRL, {30'b0, 1'b1, ctrl_enable}, 3'd2, 0);
      wait_xfer(id);
      wait_periods(1);
      if (delay % 8 == 7)
        wait_cycles(3);
      strobe_in_phase(random_range(0, 6));
      wait_periods(2);
    end
    if (model.met_swap_at_switch < met + 1)
      bench_error("no SWAP write landed on a superframe switch");

    // coefficient read at the bank flip
    met = model.met_coef_read_at_flip;
    for (int delay = 0; delay < MEETING_ATTEMPTS && model.met_coef_read_at_flip == met; delay++) begin
      request_swap();
      strobe_in_phase(0);
      wait_cycles(delay % 9);
      id = post(XFER_NORMAL, 1'b0, COEF_BASE + 13'(4 * (128 * (delay % 6) + 8 * (delay % 4) + delay % 8)), '0);
      wait_xfer(id);
      wait_periods(2);
    end
    if (model.met_coef_read_at_flip == met)
      bench_error("no coefficient read landed on a bank flip");

    // stopped scheduler with a swap pending, then the first strobe after EN
    stop_walk();
    request_swap();
    strobe_in_phase(2);
    wait_periods(3);
    request_swap();
    start_walk(6);
    wait_periods(6);

    // table shorter than the superframe: the walk ends in blank periods
    stop_walk();
    write_entry(0, 8'hFF, 4'd0, 16'd2);
    write_entry(1, 8'h0F, 4'd1, 16'd1);
    write_entry(2, 8'hF0, 4'd2, 16'd3);
    write_ok(TABLE_LAST, 32'd2);
    set_enable(1'b1);
    strobe_countdown = 0;
    strobe_period = 8 * 12;
    wait_periods(40);
    while (!model.table_end)
      wait_cycles(1);
    expect_read(STATUS, 32'h0000_0208, 32'h0000_FF09);
    expect_read(IRQ_STATUS, 32'h10, 32'h10);
    write_ok(IRQ_STATUS, 32'h1F);
    wait_periods(20);
    while (!model.table_end)
      wait_cycles(1);
    set_enable(1'b0);
    wait_periods(2);
    expect_read(STATUS, 32'h0000_0000, 32'h0000_0009);

    // table longer than the superframe
    stop_walk();
    write_long_table();
    set_enable(1'b1);
    strobe_period = 8 * 12 + 3;
    wait_periods(60);

    // one entry of one period, and one of 65,536 periods
    stop_walk();
    write_entry(0, 8'h5A, 4'd3, 16'd1);
    write_ok(TABLE_LAST, 32'd0);
    set_enable(1'b1);
    strobe_period = 8 * 5 + 1;
    wait_periods(30);
    stop_walk();
    write_entry(0, 8'hA5, 4'd2, 16'd0);
    write_entry(1, 8'hFF, 4'd1, 16'd1);
    write_ok(TABLE_LAST, 32'd1);
    set_enable(1'b1);
    strobe_period = 8 * 9 + 6;
    wait_periods(30);

    // a strobe in every period
    strobe_period = 8;
    wait_periods(12);
    strobe_period = 0;
    wait_periods(4);
    report_meetings();
  endtask

  // ====================================================================
  // Run: blank
  // ====================================================================

  task automatic test_blank();
    logic [31:0] count_before, count_after;
    int          met, id;

    load_patterns_both_banks(4, COEF_RANDOM);
    write_ok(IRQ_ENABLE, 32'h01);

    // lit mask 0 entries, back-to-back steps, lanes switching at dwell ends
    write_entry(0, 8'hFF, 4'd0, 16'd1);
    write_entry(1, 8'h00, 4'd1, 16'd1);
    write_entry(2, 8'hFF, 4'd2, 16'd1);
    write_entry(3, 8'h0F, 4'd3, 16'd2);
    write_entry(4, 8'hF0, 4'd0, 16'd1);
    write_entry(5, 8'hFF, 4'd1, 16'd1);
    write_entry(6, 8'h00, 4'd2, 16'd2);
    write_entry(7, 8'h81, 4'd3, 16'd1);
    write_ok(TABLE_LAST, 32'd7);
    stream_start(8'hFF, 100, DATA_RANDOM);
    strobe_period = 8 * 10;
    set_enable(1'b1);
    wait_periods(90);

    // step followed by the walk end
    stop_walk();
    strobe_period = 0;
    write_entry(0, 8'hFF, 4'd2, 16'd1);
    write_ok(TABLE_LAST, 32'd0);
    start_walk(4);
    wait_periods(4);
    strobe_in_phase(6);
    wait_periods(4);

    // steps until a slot runs dry, then underflow
    stop_walk();
    write_entry(0, 8'hFF, 4'd1, 16'd0);
    stream_stop();
    start_walk(2);
    wait_periods(6);
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 8; k++)
        if (k != round)
          queue_symbol(make_symbol(k, DATA_RANDOM));
      wait_source_empty();
      wait_periods(2);
      queue_symbol(make_symbol(round, DATA_RANDOM));
      wait_source_empty();
      wait_periods(3);
    end

    // step followed by EN cleared, with the write in every phase
    met = model.met_enable_at_decision;
    for (int delay = 0; delay < 16 || (delay < MEETING_ATTEMPTS && model.met_enable_at_decision == met); delay++) begin
      stream_start(8'hFF, 100, DATA_RANDOM);
      set_enable(1'b1);
      strobe_in_phase(delay % 7);
      wait_periods(4);
      wait_cycles(delay % 8);
      id = post(XFER_NORMAL, 1'b1, CTRL, 32'h0);
      ctrl_enable = 1'b0;
      wait_xfer(id);
      wait_periods(3);
    end
    if (model.met_enable_at_decision == met)
      bench_error("no EN write landed on a decision edge");

    // lit mask 0 with empty slots counts no underflow
    stop_walk();
    empty_fifos();
    write_entry(0, 8'h00, 4'd0, 16'd0);
    start_walk(1);
    wait_periods(3);
    read_ok(UNDERFLOW, count_before);
    wait_periods(20);
    read_ok(UNDERFLOW, count_after);
    if (count_after != count_before)
      bench_error("underflow counted in lit mask 0 periods");

    // underflow every period, and its counter
    stop_walk();
    write_entry(0, 8'h10, 4'd0, 16'd0);
    write_ok(UNDERFLOW, 32'h0);
    write_ok(IRQ_ENABLE, 32'h01);
    start_walk(0);
    wait_periods(20);
    read_ok(UNDERFLOW, count_after);
    if (count_after < 15 || count_after > 22)
      bench_error($sformatf("UNDERFLOW_COUNT %0d after about 20 starved periods", count_after));
    expect_read(IRQ_STATUS, 32'h1, 32'h1);
    stop_walk();
    report_meetings();
  endtask

  // ====================================================================
  // Run: backpressure
  // ====================================================================

  task automatic fill_slots(input logic [7:0] slots);
    stream_start(slots, 100, DATA_RANDOM);
    wait_cycles(1200);
  endtask

  task automatic test_backpressure();
    logic [31:0] data;
    logic [7:0]  masks [4];

    load_patterns_both_banks(1, COEF_RANDOM);
    masks[0] = 8'h08;
    masks[1] = 8'h80;
    masks[2] = 8'h88;
    masks[3] = 8'hFF;

    // one full slot stalls the link
    fill_slots(8'h08);
    read_ok(FIFO_LEVEL + 13'd12, data);
    if (data < 125 || data > 128)
      bench_error($sformatf("FIFO_LEVEL3 %0d after filling", data));
    stream_stop();
    queue_symbol(make_symbol(2, DATA_RANDOM));
    wait_cycles(40);
    if (model.occ[2] != 8'd0)
      bench_error("a symbol passed a full slot");
    empty_fifos();

    // bursts into full FIFOs while steps run
    for (int i = 0; i < 4; i++) begin
      fill_slots(masks[i]);
      write_entry(0, masks[i], 4'd0, 16'd0);
      start_walk(random_range(0, 7));
      wait_periods(40);
      stop_walk();
      empty_fifos();
    end

    // dropped symbols
    write_entry(0, 8'hFF, 4'd0, 16'd0);
    start_walk(3);
    stream_start(8'hFF, 100, DATA_RANDOM);
    stream_drop_rate = 25;
    wait_periods(40);
    read_ok(DROP, data);
    write_ok(DROP, 32'h0);
    wait_periods(20);
    read_ok(DROP, data);
    stream_drop_rate = 0;
    stop_walk();
    empty_fifos();

    // drops behind a stalled link
    fill_slots(8'hFF);
    stream_stop();
    for (int i = 0; i < 6; i++)
      queue_symbol(make_symbol(random_range(8, 15), DATA_RANDOM));
    wait_cycles(60);
    start_walk(5);
    wait_source_empty();
    wait_periods(4);
    for (int k = 0; k < 8; k++)
      read_ok(FIFO_LEVEL + 13'(4 * k), data);
    expect_read(DROP, 32'd6);
    stop_walk();
    report_meetings();
  endtask

  // ====================================================================
  // Run: arithmetic
  // ====================================================================

  typedef struct {
    int s0, s1, s2;
  } triple_t;

  triple_t bound_cases[12];

  task automatic bound_vector(input int case_i, input int case_q, input bit imaginary);
    logic [11:0] i_part [3];
    logic [11:0] q_part [3];
    int          values_i [3];
    int          values_q [3];
    values_i[0] = bound_cases[case_i].s0;
    values_i[1] = bound_cases[case_i].s1;
    values_i[2] = bound_cases[case_i].s2;
    values_q[0] = bound_cases[case_q].s0;
    values_q[1] = bound_cases[case_q].s1;
    values_q[2] = bound_cases[case_q].s2;
    for (int k = 0; k < 3; k++) begin
      i_part[k] = 12'(values_i[k]);
      q_part[k] = 12'(values_q[k]);
    end
    for (int k = 0; k < 3; k++)
      queue_symbol({4'(k), q_part[k], i_part[k]});
    for (int k = 3; k < 8; k++)
      queue_symbol(make_symbol(k, DATA_RANDOM));
  endtask

  function automatic longint bound_acc(input int index);
    return longint'(2047) * bound_cases[index].s0 + longint'(2 * bound_cases[index].s1)
           + longint'(bound_cases[index].s2);
  endfunction

  task automatic check_bound_vectors(input bit imaginary);
    longint       count_before;
    logic [23:0]  expected;
    int           case_i, case_q;
    for (int v = 0; v < 12; v++) begin
      case_i = v;
      case_q = (v * 5 + 3) % 12;
      count_before = lit_vector_count;
      bound_vector(case_i, case_q, imaginary);
      for (int i = 0; i < 200 && lit_vector_count == count_before; i++)
        @(posedge sym_clk);
      #(DRIVE_NS);
      if (lit_vector_count != count_before + 1) begin
        bench_error($sformatf("rounding case %0d/%0d gave %0d vectors", case_i, case_q,
                              lit_vector_count - count_before));
        continue;
      end
      if (!imaginary)
        expected = {expected_part(bound_acc(case_q)), expected_part(bound_acc(case_i))};
      else
        expected = {expected_part(bound_acc(case_i)), expected_part(-bound_acc(case_q))};
      for (int b = 0; b < 8; b++)
        if (last_vector_data[24*b +: 24] !== expected)
          bench_error($sformatf("rounding case %0d/%0d beam %0d: %0h, expected %0h", case_i, case_q, b,
                                last_vector_data[24*b +: 24], expected));
    end
  endtask

  // Every coefficient is -2048-j2048 and every slot carries the same
  // symbol, so each beam sees eight equal products at the accumulator's
  // limits. The imaginary part of (-2048-j2048)(-2048-j2048) over eight
  // columns is +2^26.
  task automatic check_accumulator_limits();
    longint      count_before;
    longint      acc_i, acc_q;
    logic [11:0] symbol_i [4];
    logic [11:0] symbol_q [4];
    logic [23:0] expected;
    symbol_i = '{12'h800, 12'h800, 12'h7FF, 12'h7FF};
    symbol_q = '{12'h800, 12'h7FF, 12'h800, 12'h7FF};
    for (int v = 0; v < 4; v++) begin
      count_before = lit_vector_count;
      for (int k = 0; k < 8; k++)
        queue_symbol({4'(k), symbol_q[v], symbol_i[v]});
      for (int i = 0; i < 200 && lit_vector_count == count_before; i++)
        @(posedge sym_clk);
      #(DRIVE_NS);
      if (lit_vector_count != count_before + 1) begin
        bench_error($sformatf("accumulator case %0d gave %0d vectors", v, lit_vector_count - count_before));
        continue;
      end
      acc_i = 8 * (longint'(-2048) * longint'($signed(symbol_i[v])) - longint'(-2048) * longint'($signed(symbol_q[v])));
      acc_q = 8 * (longint'(-2048) * longint'($signed(symbol_q[v])) + longint'(-2048) * longint'($signed(symbol_i[v])));
      expected = {expected_part(acc_q), expected_part(acc_i)};
      for (int b = 0; b < 8; b++)
        if (last_vector_data[24*b +: 24] !== expected)
          bench_error($sformatf("accumulator case %0d (sums %0d, %0d) beam %0d: %0h, expected %0h", v, acc_i,
                                acc_q, b, last_vector_data[24*b +: 24], expected));
    end
  endtask

  // Coefficient 2 in column 0 and 1 in columns 1 to 7, with odd symbols
  // in slots 1 to 7, make the partial sums even, odd, even and so on. A
  // fault that inverts the lowest sum bit in each column then moves the
  // accumulator by 8, across the rounding boundary next to these sums.
  task automatic check_low_bit_rounding();
    longint      count_before;
    longint      acc_i, acc_q;
    int          first [6][2];
    int          other [6];
    logic [23:0] expected;
    first = '{'{485, 485}, '{-490, -490}, '{484, 488}, '{-487, -490}, '{485, -537}, '{-3, 3}};
    other = '{1, -1, 1, -1, 1, 1};
    for (int v = 0; v < 6; v++) begin
      count_before = lit_vector_count;
      queue_symbol({4'd0, 12'(first[v][1]), 12'(first[v][0])});
      for (int k = 1; k < 8; k++)
        queue_symbol({4'(k), 12'(other[v] * (2 * k - 1)), 12'(other[v] * (2 * k - 1))});
      for (int i = 0; i < 200 && lit_vector_count == count_before; i++)
        @(posedge sym_clk);
      #(DRIVE_NS);
      if (lit_vector_count != count_before + 1) begin
        bench_error($sformatf("low-bit rounding case %0d gave %0d vectors", v, lit_vector_count - count_before));
        continue;
      end
      acc_i = 2 * longint'(first[v][0]) + 49 * longint'(other[v]);
      acc_q = 2 * longint'(first[v][1]) + 49 * longint'(other[v]);
      expected = {expected_part(acc_q), expected_part(acc_i)};
      for (int b = 0; b < 8; b++)
        if (last_vector_data[24*b +: 24] !== expected)
          bench_error($sformatf("low-bit rounding case %0d (sums %0d, %0d) beam %0d: %0h, expected %0h", v, acc_i,
                                acc_q, b, last_vector_data[24*b +: 24], expected));
    end
  endtask

  task automatic test_arithmetic();
    coef_kind_t kinds [16];

    bound_cases[0]  = '{2047, 1535, 0};
    bound_cases[1]  = '{2047, 1535, 1};
    bound_cases[2]  = '{-2048, -1536, 0};
    bound_cases[3]  = '{-2048, -1536, -1};
    bound_cases[4]  = '{0, 512, 0};
    bound_cases[5]  = '{0, 511, 1};
    bound_cases[6]  = '{0, -512, 0};
    bound_cases[7]  = '{0, -512, -1};
    bound_cases[8]  = '{0, 1536, 0};
    bound_cases[9]  = '{0, 1535, 1};
    bound_cases[10] = '{-2048, -2048, -2048};
    bound_cases[11] = '{2047, 0, 0};

    kinds[0] = COEF_DIAGONAL;
    kinds[1] = COEF_BOUND_REAL;
    kinds[2] = COEF_BOUND_IMAG;
    kinds[3] = COEF_EXTREME;
    for (int p = 4; p < 10; p++)
      kinds[p] = COEF_RANDOM;
    for (int p = 10; p < 14; p++)
      kinds[p] = COEF_SMALL;
    kinds[14] = COEF_MOST_NEGATIVE;
    kinds[15] = COEF_RANDOM;

    // every pattern in both banks
    for (int bank_pass = 0; bank_pass < 2; bank_pass++) begin
      for (int p = 0; p < 16; p++)
        load_pattern(p, kinds[p]);
      swap_banks();
    end

    // rounding and saturation limits, real and imaginary coefficients
    source_on = 1'b1;
    write_entry(0, 8'hFF, 4'd1, 16'd0);
    write_ok(TABLE_LAST, 32'd0);
    start_walk(2);
    check_bound_vectors(1'b0);
    stop_walk();
    write_entry(0, 8'hFF, 4'd2, 16'd0);
    start_walk(6);
    check_bound_vectors(1'b1);
    stop_walk();
    write_entry(0, 8'hFF, 4'd14, 16'd0);
    start_walk(3);
    check_accumulator_limits();
    stop_walk();

    // random data over all patterns of both banks
    for (int entry = 0; entry < 16; entry++)
      write_entry(entry, entry % 5 == 4 ? 8'(random32()) : 8'hFF, 4'(entry), 16'(random_range(1, 2)));
    write_ok(TABLE_LAST, 32'd15);
    stream_start(8'hFF, 100, DATA_EXTREME);
    strobe_period = 8 * 30;
    start_walk(1);
    wait_periods(60);
    stream_start(8'hFF, 100, DATA_RANDOM);
    wait_periods(60);
    request_swap();
    wait_periods(40);
    stream_start(8'hFF, 100, DATA_SMALL);
    wait_periods(60);
    stream_start(8'hFF, 100, DATA_EXTREME);
    wait_periods(40);
    stop_walk();

    // rounding from the lowest accumulator bit
    stream_stop();
    empty_fifos();
    load_pattern(0, COEF_LOW_BIT);
    swap_banks();
    write_entry(0, 8'hFF, 4'd0, 16'd0);
    write_ok(TABLE_LAST, 32'd0);
    start_walk(4);
    check_low_bit_rounding();
    stop_walk();
  endtask

  // ====================================================================
  // Run: host
  // ====================================================================

  // No host access may come between the refused write and the flip, so
  // that the refused word is still the last one offered to the shadow bank
  // when the banks change over.
  task automatic check_refused_write_at_flip();
    logic [12:0] address;
    logic [31:0] data;
    logic        old_bank;

    // pattern 1 with its own words in each bank
    load_pattern(1, COEF_RANDOM);
    swap_banks();
    load_pattern(1, COEF_RANDOM);
    write_entry(0, 8'hFF, 4'd1, 16'd0);
    write_ok(TABLE_LAST, 32'd0);
    stream_start(8'hFF, 100, DATA_RANDOM);
    start_walk(5);
    wait_running();

    // one word of each memory, refused while the swap waits
    for (int m = 0; m < 6; m++) begin
      address  = COEF_BASE + 13'(4 * (128 * m + 8 + (m + 3) % 8));
      old_bank = model.bank;
      request_swap();
      expect_error(1'b1, address);
      strobe_in_phase(random_range(0, 6));
      while (model.bank == old_bank)
        @(posedge sym_clk);

      // steps from the new active bank, then the word of the new shadow bank
      wait_periods(3);
      read_ok(address, data);
      wait_periods(2);
    end

    stream_stop();
    stop_walk();
  endtask

  task automatic test_host();
    logic [31:0] data, old_value;
    logic [12:0] bad_addresses [$];
    int          id, met;

    // reset values
    expect_read(CTRL, 32'h0);
    expect_read(STATUS, 32'h0);
    expect_read(TABLE_LAST, 32'h0);
    expect_read(IRQ_STATUS, 32'h0);
    expect_read(IRQ_ENABLE, 32'h0);
    expect_read(UNDERFLOW, 32'h0);
    expect_read(DROP, 32'h0);
    for (int k = 0; k < 8; k++)
      expect_read(FIFO_LEVEL + 13'(4 * k), 32'h0);

    // read and write registers, reserved bits
    write_ok(TABLE_LAST, 32'hFFFF_FFFF);
    expect_read(TABLE_LAST, 32'h0000_00FF);
    write_ok(TABLE_LAST, 32'h0000_0000);
    write_ok(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(IRQ_ENABLE, 32'h0000_001F);
    write_ok(IRQ_ENABLE, 32'h0000_0000);
    write_ok(CTRL, 32'hFFFF_FFFC);
    expect_read(CTRL, 32'h0);
    write_ok(CTRL, 32'h0000_0F01);
    expect_read(CTRL, 32'h1);
    expect_read(STATUS, 32'h0);
    write_ok(CTRL, 32'h0);
    write_ok(STATUS, 32'hFFFF_FFFF);
    expect_read(STATUS, 32'h0);
    write_ok(FIFO_LEVEL + 13'd8, 32'hFF);
    expect_read(FIFO_LEVEL + 13'd8, 32'h0);

    // bad size
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(1'b1, IRQ_ENABLE, 3'(size));
      expect_error(1'b0, STATUS, 3'(size));
      expect_error(1'b1, TABLE_BASE + 13'h10, 3'(size));
      expect_error(1'b0, COEF_BASE, 3'(size));
    end
    expect_read(IRQ_ENABLE, 32'h0);

    // unaligned and unmapped
    bad_addresses = '{13'h001, 13'h002, 13'h003, 13'h00E, 13'h401, 13'h7FE, 13'h1002, 13'h1BFF,
                      13'h01C, 13'h040, 13'h100, 13'h3FC, 13'h800, 13'hFFC, 13'hC00, 13'h1C00, 13'h1FFC};
    foreach (bad_addresses[i]) begin
      expect_error(1'b1, bad_addresses[i]);
      expect_error(1'b0, bad_addresses[i]);
    end
    expect_read(CTRL, 32'h0);
    expect_read(TABLE_LAST, 32'h0);

    // dwell table and coefficients
    for (int entry = 0; entry < 256; entry++)
      write_ok(TABLE_BASE + 13'(4 * entry), random32());
    for (int entry = 0; entry < 256; entry += 17)
      read_ok(TABLE_BASE + 13'(4 * entry), data);
    for (int m = 0; m < 6; m++)
      for (int w = 0; w < 128; w += 37) begin
        write_ok(COEF_BASE + 13'(4 * (128 * m + w)), random32());
        read_ok(COEF_BASE + 13'(4 * (128 * m + w)), data);
      end
    write_ok(TABLE_BASE + 13'h3FC, 32'hA5A5_5A5A);
    expect_read(TABLE_BASE + 13'h3FC, 32'hA5A5_5A5A);

    // pipelined transfers, idle and busy, other slaves
    for (int i = 0; i < 8; i++)
      id = post(XFER_NORMAL, 1'b0, TABLE_BASE + 13'(4 * i), '0, 3'd2, 0, i > 0);
    id = post(XFER_IDLE, 1'b0, CTRL, '0);
    id = post(XFER_BUSY, 1'b1, CTRL, '0);
    id = post(XFER_NORMAL, 1'b1, IRQ_ENABLE, 32'h3);
    id = post(XFER_OTHER, 1'b1, CTRL, 32'h1, 3'd2, 0, 1'b0, 3);
    id = post(XFER_NORMAL, 1'b0, IRQ_ENABLE, '0);
    id = post(XFER_OTHER, 1'b0, STATUS, '0, 3'd2, 0, 1'b0, 1);
    id = post(XFER_NORMAL, 1'b1, CTRL, 32'h1, 3'd1);
    id = post(XFER_NORMAL, 1'b0, CTRL, '0, 3'd2, 2);
    wait_xfer(id);
    write_ok(IRQ_ENABLE, 32'h0);

    // refused writes while EN = 1 and while a swap is pending
    load_pattern(0, COEF_RANDOM);
    write_entry(0, 8'hFF, 4'd0, 16'd0);
    set_enable(1'b1);
    read_ok(TABLE_BASE, old_value);
    expect_error(1'b1, TABLE_BASE);
    expect_error(1'b1, TABLE_BASE + 13'h200);
    expect_error(1'b1, TABLE_LAST);
    expect_read(TABLE_BASE, old_value);
    expect_read(TABLE_LAST, 32'h0);
    read_ok(TABLE_BASE + 13'h10, data);
    write_ok(COEF_BASE + 13'h40, 32'h1234_5678);
    set_enable(1'b0);
    write_ok(TABLE_LAST, 32'h0);
    request_swap();
    expect_read(CTRL, 32'h2);
    expect_read(STATUS, 32'h4, 32'h4);
    expect_error(1'b1, COEF_BASE + 13'h40);
    expect_error(1'b1, COEF_BASE + 13'hBFC);
    expect_read(COEF_BASE + 13'h40, 32'h1234_5678);
    strobe_in_phase(3);
    wait_periods(1);
    expect_read(STATUS, 32'h2, 32'h6);
    write_ok(COEF_BASE + 13'h40, 32'h8765_4321);
    load_pattern(0, COEF_RANDOM);
    swap_banks();

    // interrupt sources, enables and write 1 to clear
    expect_read(IRQ_STATUS, 32'h0C, 32'h0C);
    write_ok(IRQ_STATUS, 32'h1F);
    expect_read(IRQ_STATUS, 32'h0);
    queue_symbol(make_symbol(9, DATA_RANDOM));
    wait_source_empty();
    wait_cycles(4);
    expect_read(IRQ_STATUS, 32'h02);
    expect_read(DROP, 32'h1);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      write_ok(IRQ_ENABLE, 32'h1 << bit_index);
      wait_cycles(8);
    end
    write_ok(IRQ_ENABLE, 32'h1F);
    write_ok(IRQ_STATUS, 32'h02);
    wait_cycles(8);
    write_entry(0, 8'h11, 4'd0, 16'd1);
    write_ok(TABLE_LAST, 32'h0);
    start_walk(4);
    wait_periods(3);
    expect_read(IRQ_STATUS, 32'h15);
    expect_read(STATUS, 32'h0000_0008, 32'h0000_FF0D);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      write_ok(IRQ_STATUS, 32'h1 << bit_index);
      wait_cycles(10);
    end

    // set and clear at one edge, counter cleared and counting at one edge
    stop_walk();
    write_entry(0, 8'h01, 4'd0, 16'd0);
    write_ok(IRQ_ENABLE, 32'h01);
    start_walk(0);
    write_ok(IRQ_STATUS, 32'h1E);
    met = model.met_irq_set_clear;
    for (int delay = 0; delay < MEETING_ATTEMPTS && model.met_irq_set_clear == met; delay++) begin
      wait_cycles(delay % 8);
      write_ok(IRQ_STATUS, 32'h01);
    end
    if (model.met_irq_set_clear == met)
      bench_error("no IRQ_STATUS clear landed on an underflow");
    met = model.met_counter_clear;
    for (int delay = 0; delay < MEETING_ATTEMPTS && model.met_counter_clear == met; delay++) begin
      wait_cycles(delay % 8);
      write_ok(UNDERFLOW, 32'h0);
    end
    if (model.met_counter_clear == met)
      bench_error("no counter clear landed on an underflow");
    read_ok(UNDERFLOW, data);
    wait_periods(10);
    read_ok(UNDERFLOW, data);
    write_ok(UNDERFLOW, 32'hFFFF);
    read_ok(UNDERFLOW, data);
    $display("INFO UNDERFLOW_COUNT %0d just after its clear, %0d decision edges between them", data,
             clear_window_decisions);
    if (data > clear_window_decisions)
      bench_error($sformatf("UNDERFLOW_COUNT %0d just after its clear, with %0d decision edges between them",
                            data, clear_window_decisions));
    stop_walk();

    // FIFO levels
    for (int k = 0; k < 8; k++)
      for (int n = 0; n <= k; n++)
        queue_symbol(make_symbol(k, DATA_RANDOM));
    wait_source_empty();
    wait_cycles(4);
    for (int k = 0; k < 8; k++)
      expect_read(FIFO_LEVEL + 13'(4 * k), 32'(k + 1));

    // DROP_COUNT up to its saturation
    write_ok(DROP, 32'h0);
    stream_start(8'h00, 100, DATA_RANDOM);
    wait_cycles(65560);
    stream_stop();
    wait_cycles(8);
    expect_read(DROP, 32'hFFFF);
    write_ok(DROP, 32'h0);
    expect_read(DROP, 32'h0);

    // refused coefficient writes across a bank flip
    check_refused_write_at_flip();
    report_meetings();
  endtask

  // ====================================================================
  // Run: random
  // ====================================================================

  bit random_walk_on;

  task automatic random_table();
    for (int entry = 0; entry < 10; entry++)
      write_entry(entry, chance(15) ? 8'h00 : (chance(40) ? 8'hFF : 8'(random32())), 4'(random_range(0, 3)),
                  16'(random_range(1, 6)));
    write_ok(TABLE_LAST, 32'(random_range(0, 9)));
  endtask

  // Keeps random addresses on loaded words: dwell entries 0 to 7 and
  // coefficient patterns 0 to 3.
  function automatic logic [12:0] loaded_address(input logic [12:0] addr);
    if (addr >= TABLE_BASE && addr < 13'h800)
      return addr & ~13'h3E0;
    if (addr >= COEF_BASE && addr < 13'h1C00)
      return addr & ~13'h180;
    return addr;
  endfunction

  int id_unused;

  task automatic random_transfer(input logic write, input logic [12:0] addr, input logic [31:0] data,
                                 input logic [2:0] size);
    int id;
    addr = loaded_address(addr);
    if (addr == TABLE_LAST)
      data = data % 10;

    // Entries name only the loaded patterns 0 to 3. A walk over a pattern
    // that was never loaded reads undefined coefficients (block interface,
    // section 7.3), which the model reports as an error.
    if (addr >= TABLE_BASE && addr < 13'h800)
      data[19:18] = 2'b00;
    id = post(XFER_NORMAL, write, addr, data, size, random_range(0, 2), 1'b0);
    wait_xfer(id);
    if (write && addr == CTRL && xfer_result(id) == 0)
      ctrl_enable = data[0];
  endtask

  task automatic random_host_access();
    case (random_range(0, 11))
      0: random_transfer(1'b0, STATUS, '0, 3'd2);
      1: random_transfer(1'b0, IRQ_STATUS, '0, 3'd2);
      2: random_transfer(1'b1, IRQ_STATUS, random32(), 3'd2);
      3: random_transfer(1'b1, IRQ_ENABLE, random32(), 3'd2);
      4: random_transfer(1'b0, FIFO_LEVEL + 13'(4 * random_range(0, 7)), '0, 3'd2);
      5: random_transfer(random32() % 2 == 0, chance(50) ? UNDERFLOW : DROP, random32(), 3'd2);
      6: random_transfer(random32() % 2 == 0, TABLE_BASE + 13'(4 * random_range(0, 7)),
                         {4'(random32()), 8'(random32()), 4'(random_range(0, 3)), 16'(random_range(1, 6))},
                         3'd2);
      7: random_transfer(random32() % 2 == 0, COEF_BASE + 13'(4 * (128 * random_range(0, 5) + random_range(0, 31))),
                         random32(), 3'd2);
      8: random_transfer(random32() % 2 == 0, 13'(random32()) & 13'h1FFC, random32(), 3'd2);
      9: random_transfer(random32() % 2 == 0, 13'(random32()), random32(), 3'd2);
      10: random_transfer(random32() % 2 == 0, 13'(random32()) & 13'h1FFC, random32(), 3'(random32()));
      default: random_transfer(1'b1, CTRL, {30'b0, chance(30), chance(70)}, 3'd2);
    endcase
  endtask

  task automatic random_sym_reset();
    wait_cycles(random_range(0, 7));
    #1.0;
    sym_reset_assert();
    repeat (random_range(0, 12)) @(posedge sym_clk);
    sym_reset_release();
    ctrl_enable = 1'b0;
  endtask

  task automatic random_ahb_reset();
    ahb_reset_assert();
    repeat (random_range(0, 20)) @(posedge hclk);
    if (chance(50))
      id_unused = post(XFER_NORMAL, 1'b0, STATUS, '0);
    ahb_reset_release();
  endtask

  task automatic test_random();
    int steps;
    int action;

    load_patterns_both_banks(4, COEF_RANDOM);
    random_table();
    write_ok(IRQ_ENABLE, random32());
    bus_noise = 1'b1;
    stream_start(8'hFF, 90, DATA_RANDOM);
    strobe_countdown = 0;
    strobe_period = 8 * random_range(5, 30) + random_range(0, 7);
    start_walk(random_range(0, 7));

    steps = 500;
    for (int step = 0; step < steps; step++) begin
      action = random_range(0, 99);
      if (action < 35) begin
        random_host_access();
      end else if (action < 50) begin
        stream_start(chance(30) ? 8'(random32()) : 8'hFF, random_range(20, 100),
                     data_kind_t'(random_range(0, 2)));
        stream_drop_rate = chance(20) ? random_range(1, 30) : 0;
        wait_periods(random_range(1, 8));
      end else if (action < 58) begin
        strobe_period = chance(20) ? 0 : 8 * random_range(2, 30) + random_range(0, 7);
        if (chance(50))
          strobe_in_phase(random_range(0, 7), chance(20) ? random_range(1, 9) : 0);
      end else if (action < 64) begin
        if (!model.swap_pending) begin
          if (chance(50))
            load_pattern(random_range(0, 3), coef_kind_t'(random_range(0, 3)));
          request_swap();
        end
      end else if (action < 72) begin
        set_enable(1'b0);
        wait_periods(random_range(0, 2));
        random_table();
        set_enable(1'b1);
      end else if (action < 76) begin
        set_enable(!ctrl_enable);
      end else if (action < 80) begin
        stream_stop();
        wait_periods(random_range(2, 12));
      end else if (action < 84) begin
        random_sym_reset();
        wait_host_ready();
        if (chance(70))
          set_enable(1'b1);
      end else if (action < 88) begin
        random_ahb_reset();
      end else begin
        wait_periods(random_range(1, 10));
      end
    end
    report_meetings();
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  initial begin : main
    mismatch_count   = 0;
    bench_errors     = 0;
    compare_on       = 1'b0;
    finished         = 1'b0;
    source_on        = 1'b0;
    stream_on        = 1'b0;
    stream_slots     = 8'hFF;
    stream_rate      = 100;
    stream_drop_rate = 0;
    stream_data      = DATA_RANDOM;
    stream_slot      = 7;
    taken_count      = 0;
    strobe_period    = 0;
    strobe_countdown = 0;
    strobe_manual    = 1'b0;
    xfer_posted      = 0;
    xfer_issued      = 0;
    master_hold      = 1'b1;
    bus_noise        = 1'b0;
    access_count     = 0;
    ctrl_enable      = 1'b0;
    for (int i = 0; i < 6; i++)
      for (int j = 0; j < 2; j++) begin
        sym_reset_stages[i][j] = 0;
        ahb_reset_stages[i][j] = 0;
      end
    sym_rst_n        = 1'b1;
    hresetn          = 1'b1;
    #0.5;

    fork
      begin
        #(watchdog_ns);
        $display("BENCH ERROR watchdog at %0.1f ns", $realtime);
        finish_bench("watchdog");
      end
    join_none

    power_on();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "sym_reset":    test_sym_reset();
      "ahb_reset":    test_ahb_reset();
      "superframe":   test_superframe();
      "blank":        test_blank();
      "backpressure": test_backpressure();
      "arithmetic":   test_arithmetic();
      "host":         test_host();
      "random":       test_random();
      default:        bench_error($sformatf("unknown test %s", test_name));
    endcase
    wait_periods(4);
    finish_bench("done");
  end

endmodule
