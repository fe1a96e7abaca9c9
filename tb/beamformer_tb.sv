// ------------------------------------------------------------------
// beamformer_tb.sv    self-checking testbench of the beamformer
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module beamformer_tb;

  // ------------------------------------------------------------------
  // Vector storage
  // ------------------------------------------------------------------

  localparam int HEADER_WORDS = 24;
  localparam int MAX_EVENTS   = 16384;
  localparam int MAX_SAMPLES  = 8192;
  localparam int MAX_BEAMS    = 16384;
  localparam int MAX_OPS      = 2048;
  localparam int MAX_WINDOWS  = 4096;
  localparam int MAX_ERRORS   = 5;
  localparam int MAX_ERRORS_VERBOSE = 100000;

  localparam logic [31:0] MAGIC   = 32'hBEAF_0001;
  localparam logic [31:0] NO_ITEM = 32'hFFFF_FFFF;

  localparam int KIND_TRANSFER = 1;
  localparam int KIND_IDLE     = 2;
  localparam int KIND_BUSY     = 3;
  localparam int KIND_DESELECT = 4;
  localparam int KIND_HRESET   = 5;
  localparam int KIND_FOREIGN  = 6;

  localparam int RESPONSE_ANY  = 2;
  localparam int CHECK_EITHER  = 1;

  localparam real HCLK_HALF_NS   = 10.0;
  localparam real HCLK_OFFSET_NS = 3.3;
  localparam int  IRQ_SETTLE_HCLK = 6;

  logic [31:0]  header  [HEADER_WORDS];
  logic [63:0]  events  [MAX_EVENTS];
  logic [383:0] samples [MAX_SAMPLES];
  logic [67:0]  beams0  [MAX_BEAMS];
  logic [67:0]  beams1  [MAX_BEAMS];
  logic [255:0] ops     [MAX_OPS];
  logic [67:0]  windows0 [MAX_WINDOWS];
  logic [67:0]  windows1 [MAX_WINDOWS];

  // ------------------------------------------------------------------
  // Ports and design
  // ------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [383:0] smp_data = '0;
  logic         smp_strobe = 1'b0;
  logic         fire_strobe = 1'b0;
  logic         fire_bank = 1'b0;
  wire  [31:0]  beam_data;
  wire  [2:0]   beam_id;
  wire          beam_valid;
  wire          beam_last;

  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          irq;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  wire  [9:0]   scan_out;

  // Another slave's wait state is modelled by holding hready low.
  logic foreign_wait = 1'b0;
  assign ahb_hready = ahb_hreadyout & ~foreign_wait;

  beamformer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_data      (smp_data),
    .smp_strobe    (smp_strobe),
    .fire_strobe   (fire_strobe),
    .fire_bank     (fire_bank),
    .beam_data     (beam_data),
    .beam_id       (beam_id),
    .beam_valid    (beam_valid),
    .beam_last     (beam_last),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------
  // Run selection and files
  // ------------------------------------------------------------------

  string test_name;
  string folder;
  real   period_ns = 7.52;
  bit    running = 1'b0;
  bit    verbose = 1'b0;
  int    errors = 0;

  int unsigned event_count;
  int unsigned sample_count;
  int unsigned beam_count [2];
  int unsigned window_count [2];
  int unsigned op_count;
  int unsigned length;
  int unsigned watchdog;
  int unsigned race_op;

  int unsigned vnext = 0;
  int unsigned actual = 0;
  int unsigned event_index = 0;
  int unsigned sample_index = 0;
  int unsigned beam_index [2] = '{0, 0};
  int unsigned ops_done = 0;
  int unsigned variant = 0;
  bit          stalled = 1'b0;
  real         last_negedge_ns = 0.0;
  int unsigned load_cycles = 0;
  int unsigned load_samples = 0;
  bit          finished = 1'b0;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d, time %0.2f ns)", test_name, message, vnext, $realtime);
    errors++;
    if (errors >= (verbose ? MAX_ERRORS_VERBOSE : MAX_ERRORS))
      $finish;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    folder = {"tests/cases/", test_name, "/"};
    foreach (header[i]) header[i] = '0;
    $readmemh({folder, "header.hex"}, header);
    if (header[0] !== MAGIC) begin
      $display("BENCH FAIL %s: no vectors in %s", test_name, folder);
      $finish;
    end
    $readmemh({folder, "events.hex"}, events);
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "ops.hex"}, ops);
    $readmemh({folder, "beam0.hex"}, beams0);
    $readmemh({folder, "beam1.hex"}, beams1);
    $readmemh({folder, "irq0.hex"}, windows0);
    $readmemh({folder, "irq1.hex"}, windows1);
    event_count     = header[2];
    sample_count    = header[3];
    beam_count[0]   = header[4];
    beam_count[1]   = header[5];
    window_count[0] = header[6];
    window_count[1] = header[7];
    op_count        = header[8];
    length          = header[9];
    watchdog        = header[10];
    race_op         = header[11];
    if (event_count > MAX_EVENTS || sample_count > MAX_SAMPLES || op_count > MAX_OPS
        || beam_count[0] > MAX_BEAMS || beam_count[1] > MAX_BEAMS
        || window_count[0] > MAX_WINDOWS || window_count[1] > MAX_WINDOWS) begin
      $display("BENCH FAIL %s: vectors exceed the testbench arrays", test_name);
      $finish;
    end
    $display("run %s: %0d cycles, %0d transfers, %0d beam samples, clk %0.3f ns",
             test_name, length, op_count, beam_count[0], period_ns);
    running = 1'b1;
  end

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin
    #(period_ns / 2.0);
    forever begin
      clk = ~clk;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #(HCLK_OFFSET_NS);
    forever begin
      hclk = ~hclk;
      #(HCLK_HALF_NS);
    end
  end

  // ------------------------------------------------------------------
  // clk side: stimulus, beam stream check, figures
  // ------------------------------------------------------------------

  function automatic logic [31:0] event_cycle(input int unsigned index);
    return events[index][63:32];
  endfunction

  function automatic logic [31:0] event_flags(input int unsigned index);
    return events[index][31:0];
  endfunction

  function automatic logic [67:0] beam_word(input int unsigned v, input int unsigned index);
    return v == 0 ? beams0[index] : beams1[index];
  endfunction

  function automatic logic [31:0] beam_cycle(input int unsigned v, input int unsigned index);
    return beam_word(v, index)[67:36];
  endfunction

  function automatic logic [67:0] window_word(input int unsigned v, input int unsigned index);
    return v == 0 ? windows0[index] : windows1[index];
  endfunction

  task automatic check_beam();
    logic [67:0] expect_word;
    bit          expected;
    if (verbose && beam_valid === 1'b1)
      $display("beam %0d %0d %0d %08x", vnext, beam_id, beam_last, beam_data);
    expected = beam_index[variant] < beam_count[variant]
               && beam_cycle(variant, beam_index[variant]) == vnext;
    if (expected) begin
      expect_word = beam_word(variant, beam_index[variant]);
      if (beam_valid !== 1'b1 || beam_id !== expect_word[34:32] || beam_last !== expect_word[35]
          || beam_data !== expect_word[31:0])
        fail($sformatf("beam got valid %b id %0d last %b data %08x, expected id %0d last %b data %08x",
                       beam_valid, beam_id, beam_last, beam_data,
                       expect_word[34:32], expect_word[35], expect_word[31:0]));
    end else if (beam_valid !== 1'b0 || beam_id !== 3'd0 || beam_last !== 1'b0 || beam_data !== 32'd0) begin
      fail($sformatf("beam stream not idle: valid %b id %0d last %b data %08x",
                     beam_valid, beam_id, beam_last, beam_data));
    end
  endtask

  task automatic figures_at_cycle();
    if (header[12] != NO_ITEM) begin
      if (vnext == header[12])
        $display("FIGURE workload_start_ns %0.2f", $realtime);
      if (vnext == header[13])
        $display("FIGURE workload_end_ns %0.2f", $realtime);
      if (vnext >= header[12] && vnext < header[13]) begin
        load_cycles++;
        if (beam_valid === 1'b1)
          load_samples++;
      end
    end
    if (header[14] != NO_ITEM) begin
      if (vnext == header[14])
        $display("FIGURE idle_start_ns %0.2f", $realtime);
      if (vnext == header[15])
        $display("FIGURE idle_end_ns %0.2f", $realtime);
    end
  endtask

  task automatic finish_run();
    if (header[12] != NO_ITEM) begin
      if (load_cycles == 0)
        fail("empty workload window");
      else
        $display("FIGURE beam_samples_per_cycle %0.4f", real'(load_samples) / real'(load_cycles));
    end
    if (beam_index[variant] != beam_count[variant])
      fail($sformatf("%0d of %0d beam samples seen", beam_index[variant], beam_count[variant]));
    if (ops_done != op_count)
      fail($sformatf("%0d of %0d transfers done", ops_done, op_count));
    $display("FIGURE cycles %0d", actual);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  always @(negedge clk) begin
    if (running && !finished) begin
      actual++;
      last_negedge_ns = $realtime;
      if (actual > watchdog) begin
        fail($sformatf("watchdog: %0d clk cycles, %0d of %0d transfers done", actual, ops_done, op_count));
        $finish;
      end

      check_beam();

      stalled = event_index < event_count && event_cycle(event_index) == vnext
                && event_flags(event_index)[5] && ops_done < event_flags(event_index)[31:16];
      smp_strobe  <= 1'b0;
      fire_strobe <= 1'b0;
      fire_bank   <= vnext[2];
      smp_data    <= ~samples[sample_index];

      if (!stalled) begin
        if (vnext == length - 1) begin
          finished = 1'b1;
          finish_run();
        end
        figures_at_cycle();
        if (event_index < event_count && event_cycle(event_index) == vnext) begin
          if (event_flags(event_index)[0]) begin
            smp_strobe <= 1'b1;
            smp_data   <= samples[sample_index];
            sample_index++;
          end
          if (event_flags(event_index)[1]) begin
            fire_strobe <= 1'b1;
            fire_bank   <= event_flags(event_index)[2];
          end
          if (event_flags(event_index)[4])
            rst_n <= event_flags(event_index)[3];
          if (event_flags(event_index)[6])
            test_mode <= event_flags(event_index)[7];
          event_index++;
        end
        for (int v = 0; v < 2; v++)
          if (beam_index[v] < beam_count[v] && beam_cycle(v, beam_index[v]) == vnext)
            beam_index[v]++;
        vnext++;
      end
    end
  end

  // ------------------------------------------------------------------
  // hclk side: AHB master, response check, irq check
  // ------------------------------------------------------------------

  int          address_op = -1;
  int          data_op = -1;
  int unsigned data_waits;
  bit          error_first;
  bit          ready_before = 1'b1;
  int unsigned op_index = 0;
  bit          gate_met = 1'b0;
  int unsigned gate_delay;
  int unsigned cycles_left = 0;
  int          cycles_kind = 0;
  int unsigned since_release = 0;
  int unsigned window_index [2] = '{0, 0};
  bit          late_reported = 1'b0;

  function automatic logic [31:0] op_word(input int index, input int slot);
    return ops[index][32*slot +: 32];
  endfunction

  function automatic int op_kind(input int index);
    return int'(op_word(index, 0)[3:0]);
  endfunction

  // The address of an op with a not-before cycle goes out so that the slave
  // samples it at the first hclk edge after that clk cycle's inputs change,
  // plus its delay in hclk cycles.
  function automatic bit gate_open(input int index);
    logic [31:0] target;
    real         when_ns;
    target = op_word(index, 4);
    if (target == NO_ITEM)
      return 1'b1;
    if (target < vnext)
      return 1'b1;
    if (stalled)
      return 1'b0;
    for (int unsigned e = event_index; e < event_count && event_cycle(e) <= target; e++)
      if (event_flags(e)[5] && ops_done < event_flags(e)[31:16])
        return 1'b0;
    when_ns = last_negedge_ns + real'(target - vnext + 1) * period_ns;
    return when_ns < $realtime + HCLK_HALF_NS;
  endfunction

  function automatic bit op_ready(input int index);
    if (!gate_met) begin
      if (!gate_open(index))
        return 1'b0;
      gate_met = 1'b1;
      gate_delay = 32'(op_word(index, 6)[15:0]);
    end
    if (gate_delay == 0)
      return 1'b1;
    gate_delay--;
    return 1'b0;
  endfunction

  // A deselected or held-off cycle still shows a transfer, which the slave must ignore.
  task automatic drive_idle(input int kind);
    logic [31:0] word0;
    word0 = op_word(op_index < op_count ? int'(op_index) : 0, 0);
    foreign_wait <= kind == KIND_FOREIGN;
    ahb_hsel     <= kind != KIND_DESELECT;
    ahb_htrans   <= kind == KIND_BUSY ? 2'b01 : kind == KIND_IDLE ? 2'b00 : 2'b10;
    ahb_haddr    <= kind == KIND_FOREIGN ? word0[27:16] : 12'h0FC ^ op_index[11:0];
    ahb_hwrite   <= kind == KIND_FOREIGN ? word0[4] : op_index[0];
    ahb_hsize    <= 3'd2;
  endtask

  task automatic complete_op(input int index, input int response, input logic [31:0] data);
    logic [31:0] word0;
    int          expected_response;
    int          check;
    logic [31:0] expected_data;
    word0 = op_word(index, 0);
    expected_response = variant == 0 ? int'(word0[9:8]) : int'(word0[11:10]);
    check = int'(word0[13:12]);
    expected_data = variant == 0 ? op_word(index, 2) : op_word(index, 3);
    if (index == int'(race_op)) begin
      variant = response == 0 ? 0 : 1;
      expected_response = response;
      expected_data = op_word(index, 2 + response);
    end
    if (expected_response != RESPONSE_ANY && response != expected_response)
      fail($sformatf("transfer %0d at %03x: %s response, expected %s", index, word0[27:16],
                     response != 0 ? "ERROR" : "OKAY", expected_response != 0 ? "ERROR" : "OKAY"));
    if (response == 0 && !word0[4]) begin
      if (check == CHECK_EITHER) begin
        if (data !== op_word(index, 2) && data !== op_word(index, 3))
          fail($sformatf("transfer %0d at %03x read %08x, expected %08x or %08x", index,
                         word0[27:16], data, op_word(index, 2), op_word(index, 3)));
      end else if (data !== expected_data) begin
        fail($sformatf("transfer %0d at %03x read %08x, expected %08x", index, word0[27:16],
                       data, expected_data));
      end
    end
    if (verbose)
      $display("transfer %0d at %03x %s %08x, cycle %0d (bound %0d)", index, word0[27:16],
               response != 0 ? "ERROR" : "OKAY", data, vnext, op_word(index, 5));
    if (vnext > op_word(index, 5) && !late_reported)
      fail($sformatf("transfer %0d done at cycle %0d, after its bound %0d", index, vnext,
                     op_word(index, 5)));
    late_reported = 1'b0;
    ops_done++;
  endtask

  task automatic check_irq();
    int unsigned v;
    v = variant;
    if (!hresetn) begin
      if (irq !== 1'b0)
        fail("irq high while hresetn is low");
      return;
    end
    for (int unsigned w = 0; w < 2; w++)
      while (window_index[w] < window_count[w] && window_word(w, window_index[w])[31:0] <= vnext)
        window_index[w]++;
    if (since_release < IRQ_SETTLE_HCLK || stalled)
      return;
    if (window_index[v] < window_count[v] && window_word(v, window_index[v])[63:32] <= vnext)
      if (irq !== window_word(v, window_index[v])[64])
        fail($sformatf("irq %b, expected %b", irq, window_word(v, window_index[v])[64]));
  endtask

  task automatic start_next();
    int          kind;
    logic [31:0] word0;
    for (int guard = 0; guard < 4 && op_index < op_count && address_op < 0 && cycles_left == 0; guard++) begin
      kind = op_kind(op_index);
      word0 = op_word(op_index, 0);
      if (kind == KIND_TRANSFER) begin
        if (!(data_op < 0 || (word0[14] && !error_first)) || !op_ready(op_index))
          return;
        // pipelined transfers go out as SEQ, which the slave serves like NONSEQ
        foreign_wait <= 1'b0;
        ahb_hsel   <= 1'b1;
        ahb_htrans <= {1'b1, word0[14]};
        ahb_haddr  <= word0[27:16];
        ahb_hwrite <= word0[4];
        ahb_hsize  <= word0[7:5];
        address_op = op_index;
        op_index++;
        gate_met = 1'b0;
        return;
      end
      if (data_op >= 0 || !op_ready(op_index))
        return;
      gate_met = 1'b0;
      if (kind == KIND_HRESET) begin
        // A master in reset drops its data phase, so the write data of an
        // abandoned transfer changes as hresetn falls.
        hresetn    <= 1'b0;
        ahb_hwdata <= ~op_word(op_index, 1);
        drive_idle(KIND_DESELECT);
        cycles_left = op_word(op_index, 7);
        cycles_kind = kind;
        return;
      end
      cycles_left = op_word(op_index, 7);
      cycles_kind = kind;
      if (cycles_left == 0) begin
        ops_done++;
        op_index++;
      end else begin
        drive_idle(kind);
      end
    end
  endtask

  always @(negedge hclk) begin
    if (running && !finished) begin
      // transfer taken at the last edge
      if (address_op >= 0 && hresetn && ready_before) begin
        data_op = address_op;
        address_op = -1;
        data_waits = 0;
        error_first = 1'b0;
        ahb_hwdata <= op_word(data_op, 1);
      end else if (data_op < 0) begin
        ahb_hwdata <= ~op_word(op_index < op_count ? op_index : 0, 1);
      end

      // responses
      if (!hresetn) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0)
          fail("AHB outputs not idle while hresetn is low");
      end else if (data_op >= 0) begin
        case ({ahb_hreadyout, ahb_hresp})
          2'b00: begin
            if (error_first)
              fail("ERROR response without its second cycle");
            if (ahb_hrdata !== 32'd0)
              fail("hrdata not zero in a wait state");
            data_waits++;
            if (op_word(data_op, 6)[31:16] != 0 && data_waits >= op_word(data_op, 6)[31:16]) begin
              ops_done++;
              data_op = -1;
            end
          end
          2'b01: begin
            if (error_first)
              fail("ERROR response longer than two cycles");
            if (ahb_hrdata !== 32'd0)
              fail("hrdata not zero in an ERROR response");
            error_first = 1'b1;
          end
          2'b11: begin
            if (!error_first)
              fail("ERROR response without its first cycle");
            if (ahb_hrdata !== 32'd0)
              fail("hrdata not zero in an ERROR response");
            complete_op(data_op, 1, 32'd0);
            data_op = -1;
          end
          default: begin
            if (error_first)
              fail("OKAY after a first ERROR cycle");
            if (op_word(data_op, 0)[4] && ahb_hrdata !== 32'd0)
              fail("hrdata not zero for a write");
            complete_op(data_op, 0, ahb_hrdata);
            data_op = -1;
          end
        endcase
      end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0) begin
        fail($sformatf("AHB outputs not idle: hreadyout %b hresp %b hrdata %08x",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
      if (data_op >= 0 && vnext > op_word(data_op, 5) && !late_reported) begin
        fail($sformatf("transfer %0d not done by cycle %0d", data_op, op_word(data_op, 5)));
        late_reported = 1'b1;
      end

      check_irq();
      ready_before = ahb_hready;
      since_release = hresetn ? since_release + 1 : 0;

      // next inputs
      if (address_op >= 0) begin
        // held until taken
      end else if (cycles_left > 0) begin
        cycles_left--;
        if (cycles_kind != KIND_HRESET && cycles_left > 0)
          drive_idle(cycles_kind);
        if (cycles_left == 0) begin
          if (cycles_kind == KIND_HRESET)
            hresetn <= 1'b1;
          ops_done++;
          op_index++;
          drive_idle(KIND_IDLE);
          start_next();
        end
      end else begin
        drive_idle(op_index[1] ? KIND_DESELECT : KIND_IDLE);
        start_next();
      end
    end
  end

endmodule
