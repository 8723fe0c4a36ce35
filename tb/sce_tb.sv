`timescale 1ns/1ps

module sce_tb;

  localparam int LANES = 8;
  localparam int MAX_BEATS = 8192;
  localparam int JOB_WORDS = 17;
  localparam int PIPELINE_DEPTH = 10;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int CFG_ACK_LIMIT = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int ACT = 0;
  localparam int WGT = 1;
  localparam int OUT = 2;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] ADDR_IN_WIDTH = 16'h0010;
  localparam logic [15:0] ADDR_IN_CHUNKS = 16'h0014;
  localparam logic [15:0] ADDR_KERNEL = 16'h0018;
  localparam logic [15:0] ADDR_STRIDE = 16'h001C;
  localparam logic [15:0] ADDR_OUT_ROWS = 16'h0020;
  localparam logic [15:0] ADDR_SCALE = 16'h0024;
  localparam logic [15:0] ADDR_SHIFT = 16'h0028;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h002C;
  localparam logic [15:0] ADDR_CYCLES = 16'h0030;
  localparam logic [15:0] ADDR_MATCHED_MACS = 16'h0034;
  localparam logic [15:0] ADDR_STALL_CYCLES = 16'h0038;
  localparam logic [15:0] ADDR_MAC_CYCLES = 16'h003C;
  localparam logic [31:0] ID_VALUE = 32'h5CE0_0100 | LANES;

  // control bits
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] FLUSH = 32'h2;

  // status bits
  localparam logic [31:0] BUSY = 32'h001;
  localparam logic [31:0] DONE = 32'h002;
  localparam logic [31:0] CORE_RESET = 32'h004;
  localparam logic [31:0] CORE_IN_RESET = 32'h008;
  localparam logic [31:0] START_REFUSED = 32'h010;
  localparam logic [31:0] CONFIG_ERROR = 32'h020;
  localparam logic [31:0] WGT_OVERFLOW = 32'h100;
  localparam logic [31:0] ACC_SATURATED = 32'h200;
  localparam logic [31:0] ACT_FRAME = 32'h400;
  localparam logic [31:0] WGT_FRAME = 32'h800;
  localparam logic [31:0] ERROR_BITS = 32'hF00;
  localparam logic [31:0] STICKY_BITS = 32'hF36;
  localparam logic [31:0] STATUS_BITS = 32'hF3F;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [127:0] s_act_tdata = '0;
  logic s_act_tvalid = 1'b0;
  logic s_act_tready;
  logic s_act_tlast = 1'b0;
  logic [127:0] m_out_tdata;
  logic m_out_tvalid;
  logic m_out_tready = 1'b0;
  logic m_out_tlast;
  logic [127:0] s_wgt_tdata = '0;
  logic s_wgt_tvalid = 1'b0;
  logic s_wgt_tready;
  logic s_wgt_tlast = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic cfg_irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sce dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .s_act_tdata(s_act_tdata),
    .s_act_tvalid(s_act_tvalid),
    .s_act_tready(s_act_tready),
    .s_act_tlast(s_act_tlast),
    .m_out_tdata(m_out_tdata),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tready(m_out_tready),
    .m_out_tlast(m_out_tlast),
    .s_wgt_tdata(s_wgt_tdata),
    .s_wgt_tvalid(s_wgt_tvalid),
    .s_wgt_tready(s_wgt_tready),
    .s_wgt_tlast(s_wgt_tlast),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_irq(cfg_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real core_period = 1.0;
  real core_drive = 0.15;
  real cfg_period = 10.0;
  real cfg_drive = 0.3;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    core_drive = 0.15 * core_period;
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  // cfg_clk runs with its own phase so that its edges never line up with core_clk. Runs may give it another phase
  // (the time of its first rising edge) and another period, which must stay above four core_clk periods
  real cfg_phase = 3.3;

  initial begin : cfg_clock
    void'($value$plusargs("cfg_period_ns=%f", cfg_period));
    void'($value$plusargs("cfg_phase_ns=%f", cfg_phase));
    #(cfg_phase);
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period / 2.0);
    end
  end

  int core_cycle = 0;
  int cfg_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  // verdict
  int errors = 0;

  function automatic void fail(input string message);
    $display("error: core cycle %0d: %s", core_cycle, message);
    errors++;
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    $display("error: core cycle %0d: %s", core_cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void expect_equal(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) fail($sformatf("%s is 0x%08h, expected 0x%08h", what, seen, expected));
  endfunction

  initial begin : watchdog
    #(3_000_000.0);
    fatal("watchdog: the run did not end within 3 ms of simulated time");
  end

  // case files
  string case_name = "";
  logic [31:0] job_words [JOB_WORDS];
  logic [31:0] layer_words [JOB_WORDS];
  logic [131:0] act_beats [MAX_BEATS];
  logic [131:0] wgt_beats [MAX_BEATS];
  logic [131:0] out_beats [MAX_BEATS];
  int act_total = 0;
  int wgt_total = 0;
  int out_total = 0;

  function automatic bit is_hex(input string text);
    byte character;
    for (int i = 0; i < text.len(); i++) begin
      character = text.getc(i);
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
            (character >= "A" && character <= "F")))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string trimmed(input string text);
    int first = 0;
    int last = text.len() - 1;
    while (first <= last && (text.getc(first) == " " || text.getc(first) == "\t")) first++;
    while (last >= first && (text.getc(last) == "\n" || text.getc(last) == "\r" ||
                             text.getc(last) == " " || text.getc(last) == "\t"))
      last--;
    if (last < first) return "";
    return text.substr(first, last);
  endfunction

  // every data line must hold exactly the expected digits, so that a damaged file stops the run here
  function automatic int data_lines(input string path, input int digits);
    int file;
    int count = 0;
    string line;
    string text;
    file = $fopen(path, "r");
    if (file == 0) begin
      fatal($sformatf("cannot open %s", path));
      return 0;
    end
    while ($fgets(line, file) > 0) begin
      text = trimmed(line);
      if (text.len() == 0) continue;
      if (text.len() >= 2 && text.substr(0, 1) == "//") continue;
      if (text.len() != digits || !is_hex(text)) fatal($sformatf("%s: cannot parse line '%s'", path, text));
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  function automatic void read_job(input string name);
    string path = {"tests/cases/", name, "/job.hex"};
    if (data_lines(path, 8) != JOB_WORDS) fatal($sformatf("%s: expected %0d words", path, JOB_WORDS));
    $readmemh(path, layer_words);
    if (layer_words[0] != LANES) fatal($sformatf("%s is written for %0d lanes", path, layer_words[0]));
  endfunction

  function automatic int read_beats(input string name, input string file, input int expected);
    string path = {"tests/cases/", name, "/", file};
    int count = data_lines(path, 33);
    if (count != expected) fatal($sformatf("%s holds %0d beats, job.hex says %0d", path, count, expected));
    if (count > MAX_BEATS) fatal($sformatf("%s holds more than %0d beats", path, MAX_BEATS));
    return count;
  endfunction

  function automatic void load_case(input string name);
    read_job(name);
    job_words = layer_words;
    case_name = name;
    act_total = read_beats(name, "act.hex", job_words[9]);
    wgt_total = read_beats(name, "wgt.hex", job_words[10]);
    out_total = read_beats(name, "out.hex", job_words[11]);
    $readmemh({"tests/cases/", name, "/act.hex"}, act_beats);
    $readmemh({"tests/cases/", name, "/wgt.hex"}, wgt_beats);
    $readmemh({"tests/cases/", name, "/out.hex"}, out_beats);
  endfunction

  function automatic void load_weights(input string name);
    read_job(name);
    wgt_total = read_beats(name, "wgt.hex", layer_words[10]);
    $readmemh({"tests/cases/", name, "/wgt.hex"}, wgt_beats);
  endfunction

  // stall patterns
  int bubble_percent [3] = '{0, 0, 0};
  int pause_permille [3] = '{0, 0, 0};
  int pause_length [3] = '{1, 1, 1};
  int pause_left [3] = '{0, 0, 0};
  bit stream_hold [3] = '{0, 0, 0};
  logic [31:0] random_state [3] = '{32'h1234_5678, 32'h9abc_def1, 32'h0fed_cba9};

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] draw(input int stream);
    random_state[stream] = xorshift(random_state[stream]);
    return random_state[stream];
  endfunction

  function automatic bit stream_go(input int stream);
    if (stream_hold[stream]) return 1'b0;
    if (pause_left[stream] > 0) begin
      pause_left[stream]--;
      return 1'b0;
    end
    if (draw(stream) % 1000 < pause_permille[stream]) begin
      pause_left[stream] = pause_length[stream] / 2 + int'(draw(stream) % pause_length[stream]);
      return 1'b0;
    end
    return (draw(stream) % 100) >= bubble_percent[stream];
  endfunction

  function automatic void no_stalls();
    for (int stream = 0; stream < 3; stream++) begin
      bubble_percent[stream] = 0;
      pause_permille[stream] = 0;
      pause_length[stream] = 1;
      pause_left[stream] = 0;
      stream_hold[stream] = 1'b0;
    end
  endfunction

  function automatic void set_stalls(input int stream, input int bubbles, input int pauses, input int length);
    bubble_percent[stream] = bubbles;
    pause_permille[stream] = pauses;
    pause_length[stream] = length < 1 ? 1 : length;
  endfunction

  function automatic void seed_stalls(input int seed);
    for (int stream = 0; stream < 3; stream++) begin
      random_state[stream] = 32'h2545_F491 * (seed + 1) + 32'h9E37_79B9 * (stream + 1);
      if (random_state[stream] == 0) random_state[stream] = 32'h1;
    end
  endfunction

  // stream bookkeeping
  int act_count = 0;
  int act_index = 0;
  int wgt_count = 0;
  int wgt_index = 0;
  int out_count = 0;
  int out_index = 0;
  int act_arm_count = 0;
  int wgt_arm_count = 0;
  bit act_arm = 1'b0;
  bit wgt_arm = 1'b0;
  bit act_keep = 1'b0;
  bit wgt_keep = 1'b0;
  bit act_window = 1'b0;
  bit wgt_window = 1'b0;
  bit job_active = 1'b0;
  int last_transfer_cycle = 0;
  int start_cycle = 0;
  int out_done_cycle = 0;
  int out_mismatches = 0;

  function automatic void arm_act(input int count);
    act_arm_count = count;
    act_arm = 1'b1;
  endfunction

  function automatic void arm_wgt(input int count);
    wgt_arm_count = count;
    wgt_arm = 1'b1;
  endfunction

  function automatic void arm_out(input int count);
    out_count = count;
    out_index = 0;
    out_mismatches = 0;
  endfunction

  // activation source
  initial begin : act_source
    bit accepted;
    forever begin
      @(posedge core_clk);
      accepted = s_act_tvalid && s_act_tready;
      if (accepted) begin
        if (!act_window) fail($sformatf("activation beat %0d accepted outside a job", act_index));
        act_index++;
        last_transfer_cycle = core_cycle;
        if (act_index >= act_count) act_window = 1'b0;
      end
      #(core_drive);
      if (act_arm) begin
        act_arm = 1'b0;
        act_index = 0;
        act_count = act_arm_count;
        if (act_keep && s_act_tvalid && !accepted) begin
          act_keep = 1'b0;
          continue;
        end
        act_keep = 1'b0;
        s_act_tvalid = 1'b0;
      end
      else if (s_act_tvalid && !accepted) continue;
      if (act_index < act_count && stream_go(ACT)) begin
        s_act_tvalid = 1'b1;
        s_act_tdata = act_beats[act_index][127:0];
        s_act_tlast = act_beats[act_index][128];
      end
      else begin
        s_act_tvalid = 1'b0;
        s_act_tdata = '0;
        s_act_tlast = 1'b0;
      end
    end
  end

  // weight source
  initial begin : wgt_source
    bit accepted;
    forever begin
      @(posedge core_clk);
      accepted = s_wgt_tvalid && s_wgt_tready;
      if (accepted) begin
        if (!wgt_window) fail($sformatf("weight beat %0d accepted outside the weight phase", wgt_index));
        wgt_index++;
        last_transfer_cycle = core_cycle;
        if (wgt_index >= wgt_count) wgt_window = 1'b0;
      end
      #(core_drive);
      if (wgt_arm) begin
        wgt_arm = 1'b0;
        wgt_index = 0;
        wgt_count = wgt_arm_count;
        if (wgt_keep && s_wgt_tvalid && !accepted) begin
          wgt_keep = 1'b0;
          continue;
        end
        wgt_keep = 1'b0;
        s_wgt_tvalid = 1'b0;
      end
      else if (s_wgt_tvalid && !accepted) continue;
      if (wgt_index < wgt_count && stream_go(WGT)) begin
        s_wgt_tvalid = 1'b1;
        s_wgt_tdata = wgt_beats[wgt_index][127:0];
        s_wgt_tlast = wgt_beats[wgt_index][128];
      end
      else begin
        s_wgt_tvalid = 1'b0;
        s_wgt_tdata = '0;
        s_wgt_tlast = 1'b0;
      end
    end
  end

  // output sink
  bit core_reset_seen = 1'b0;
  bit out_stalled = 1'b0;
  bit out_hold_last = 1'b0;
  logic [128:0] out_held = '0;

  always @(negedge core_rst_n) core_reset_seen = 1'b1;

  initial begin : out_sink
    forever begin
      @(posedge core_clk);
      if (out_stalled && !core_reset_seen && core_rst_n) begin
        if (!m_out_tvalid) fail("m_out_tvalid fell before its beat was accepted");
        else if ({m_out_tlast, m_out_tdata} !== out_held) fail("m_out beat changed while m_out_tready was low");
      end
      core_reset_seen = 1'b0;
      out_stalled = m_out_tvalid && !m_out_tready;
      out_held = {m_out_tlast, m_out_tdata};
      if (m_out_tvalid && m_out_tready) begin
        last_transfer_cycle = core_cycle;
        if (out_index >= out_count) fail($sformatf("unexpected output beat %0d (%0d expected)", out_index, out_count));
        else if ({m_out_tlast, m_out_tdata} !== out_beats[out_index][128:0]) begin
          out_mismatches++;
          if (out_mismatches <= 4)
            fail($sformatf("%s output beat %0d: expected tlast %0d tdata %032h, seen tlast %0d tdata %032h",
                           case_name, out_index, out_beats[out_index][128], out_beats[out_index][127:0],
                           m_out_tlast, m_out_tdata));
        end
        out_index++;
        if (out_index == out_count) out_done_cycle = core_cycle;
      end
      #(core_drive);
      m_out_tready = stream_go(OUT) && !(out_hold_last && out_index == out_count - 1);
    end
  end

  // progress watchdog
  always @(posedge core_clk) begin
    if (job_active && core_cycle - last_transfer_cycle > PROGRESS_LIMIT)
      fatal($sformatf("%s: no stream transfer for %0d core cycles (act %0d/%0d, wgt %0d/%0d, out %0d/%0d)",
                      case_name, PROGRESS_LIMIT, act_index, act_count, wgt_index, wgt_count, out_index, out_count));
  end

  // handshake outputs around resets
  bit checks_on = 1'b0;
  int core_quiet_edges = 0;
  int cfg_quiet_edges = 0;
  bit previous_ack = 1'b0;
  logic [31:0] irq_enable_shadow = '0;
  int irq_enable_written = 0;

  always @(posedge core_clk) begin
    if (checks_on && core_quiet_edges < 2 && (s_act_tready || s_wgt_tready || m_out_tvalid))
      fail($sformatf("stream handshake high in core reset or the first cycle after it (tready act %0d wgt %0d, tvalid %0d)",
                     s_act_tready, s_wgt_tready, m_out_tvalid));
    if (!core_rst_n) core_quiet_edges = 0;
    else if (core_quiet_edges < 2) core_quiet_edges++;
  end

  always @(posedge cfg_clk) begin
    if (checks_on) begin
      if (cfg_quiet_edges < 2 && (cfg_ack || cfg_irq))
        fail($sformatf("cfg_ack %0d or cfg_irq %0d high during cfg reset or the first cycle after it", cfg_ack, cfg_irq));
      if (cfg_ack && !cfg_req) fail("cfg_ack without a request");
      if (cfg_ack && previous_ack) fail("cfg_ack high for two cycles");
      if (!cfg_ack && cfg_rdata != 0 && cfg_quiet_edges >= 3 && cfg_rst_n)
        fail($sformatf("cfg_rdata 0x%08h without cfg_ack", cfg_rdata));
      if (cfg_irq && irq_enable_shadow == 0 && cfg_cycle - irq_enable_written > 3 && cfg_quiet_edges >= 2)
        fail("cfg_irq high with IRQ_ENABLE clear");
    end
    previous_ack = cfg_ack;
    if (!cfg_rst_n) cfg_quiet_edges = 0;
    else if (cfg_quiet_edges < 3) cfg_quiet_edges++;
  end

  // control port
  int cfg_waited = 0;
  int cfg_sampled_cycle = 0;

  // raises the request at once, so the caller must be just past a cfg_clk edge
  task automatic cfg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_waited = 0;
    do begin
      @(posedge cfg_clk);
      if (cfg_waited == 0) cfg_sampled_cycle = core_cycle;
      cfg_waited++;
      if (cfg_waited > CFG_ACK_LIMIT && !cfg_ack)
        fatal($sformatf("no cfg_ack within %0d cycles for %s of 0x%04h", CFG_ACK_LIMIT, write ? "write" : "read", address));
    end while (!cfg_ack);
    read_data = cfg_rdata;
    if (write && address == ADDR_IRQ_ENABLE) begin
      irq_enable_shadow = data & STICKY_BITS;
      irq_enable_written = cfg_cycle;
    end
    #(cfg_drive);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  endtask

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge cfg_clk);
    #(cfg_drive);
    cfg_transfer(write, address, data, read_data);
  endtask

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  task automatic cfg_check(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    cfg_read(address, value);
    expect_equal($sformatf("register 0x%04h", address), value, expected);
  endtask

  task automatic read_status(output logic [31:0] status);
    cfg_read(ADDR_STATUS, status);
    if ((status & ~STATUS_BITS) != 0) fail($sformatf("STATUS 0x%08h has undefined bits set", status));
  endtask

  task automatic clear_status();
    logic [31:0] status;
    cfg_write(ADDR_STATUS, STICKY_BITS);
    read_status(status);
    if ((status & STICKY_BITS) != 0) fail($sformatf("STATUS 0x%08h after clearing every sticky bit", status));
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // layer registers
  logic [15:0] layer_address [8] = '{ADDR_IN_WIDTH, ADDR_IN_CHUNKS, ADDR_KERNEL, ADDR_STRIDE,
                                     ADDR_OUT_ROWS, ADDR_SCALE, ADDR_SHIFT, ADDR_THRESHOLD};
  logic [31:0] layer_mask [8] = '{32'hFF, 32'h7F, 32'h7, 32'h3, 32'hFFFF, 32'hFFFF, 32'h1F, 32'h7F};

  task automatic write_layer(input logic [31:0] in_width, input logic [31:0] in_chunks, input logic [31:0] kernel,
                             input logic [31:0] stride, input logic [31:0] out_rows);
    cfg_write(ADDR_IN_WIDTH, in_width);
    cfg_write(ADDR_IN_CHUNKS, in_chunks);
    cfg_write(ADDR_KERNEL, kernel);
    cfg_write(ADDR_STRIDE, stride);
    cfg_write(ADDR_OUT_ROWS, out_rows);
  endtask

  task automatic write_layer_of(input string name);
    read_job(name);
    for (int i = 0; i < 8; i++) cfg_write(layer_address[i], layer_words[i + 1]);
  endtask

  task automatic check_layer_of(input string name);
    read_job(name);
    for (int i = 0; i < 8; i++) cfg_check(layer_address[i], layer_words[i + 1]);
  endtask

  // resets
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(0.4 * core_period);
    core_rst_n = 1'b0;
    job_active = 1'b0;
    act_window = 1'b0;
    wgt_window = 1'b0;
    #(0.05 * core_period);
    if (s_act_tready || s_wgt_tready || m_out_tvalid)
      fail("stream handshake outputs did not fall as core_rst_n was asserted");
    arm_out(0);
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(0.4 * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_assert();
    @(posedge cfg_clk);
    #(0.4 * cfg_period);
    cfg_rst_n = 1'b0;
    irq_enable_shadow = '0;
    #(0.05 * core_period);
    if (cfg_ack || cfg_irq) fail("cfg_ack or cfg_irq did not fall as cfg_rst_n was asserted");
  endtask

  task automatic cfg_reset_release();
    @(posedge cfg_clk);
    #(0.4 * cfg_period);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_core_flag_clear();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_status(status);
      polls++;
    end while ((status & CORE_IN_RESET) != 0 && polls < 20);
    if ((status & CORE_IN_RESET) != 0) fail("CORE_IN_RESET still set 20 reads after core_rst_n was released");
  endtask

  task automatic power_up();
    checks_on = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    m_out_tready = 1'b1;
    core_wait(3);
    checks_on = 1'b1;
    core_wait(20);
    core_reset_release();
    cfg_wait(4);
    cfg_reset_release();
    cfg_wait(4);
    clear_status();
  endtask

  // jobs
  int counter_cycles = 0;
  int counter_macs = 0;
  int counter_stalls = 0;
  int counter_mac_cycles = 0;
  int port_cycles = 0;
  int job_errors = 0;
  int start_sampled_cycle = 0;

  task automatic start_job(input bit arm_act_source, input bit arm_wgt_source);
    job_errors = errors;
    if (arm_act_source) arm_act(act_total);
    if (arm_wgt_source) arm_wgt(wgt_total);
    arm_out(out_total);
    act_window = act_total > 0;
    wgt_window = wgt_total > 0;
    last_transfer_cycle = core_cycle;
    start_cycle = core_cycle;
    job_active = 1'b1;
    cfg_write(ADDR_CONTROL, 32'h1);
    start_sampled_cycle = cfg_sampled_cycle;
  endtask

  task automatic wait_streams();
    while (out_index < out_count || act_window || wgt_window) @(posedge core_clk);
    job_active = 1'b0;
  endtask

  // tight marks a case whose steps all have matches and whose streams never stall
  task automatic finish_job(input logic [31:0] expected_flags, input bit tight);
    logic [31:0] status;
    logic [31:0] value;
    int polls = 0;
    wait_streams();
    port_cycles = out_done_cycle - start_cycle;
    do begin
      read_status(status);
      polls++;
    end while ((status & DONE) == 0 && polls < 50);
    if ((status & DONE) == 0) fail($sformatf("%s: DONE not set 50 reads after the last output beat", case_name));
    if ((status & BUSY) != 0) fail($sformatf("%s: BUSY still set with DONE", case_name));
    expect_equal({case_name, " error bits"}, status & ERROR_BITS, job_words[12]);
    expect_equal({case_name, " start and reset flags"}, status & (START_REFUSED | CONFIG_ERROR | CORE_RESET | CORE_IN_RESET),
                 expected_flags);

    cfg_read(ADDR_CYCLES, value);
    counter_cycles = value;
    cfg_read(ADDR_MATCHED_MACS, value);
    counter_macs = value;
    cfg_read(ADDR_STALL_CYCLES, value);
    counter_stalls = value;
    cfg_read(ADDR_MAC_CYCLES, value);
    counter_mac_cycles = value;
    expect_equal({case_name, " MATCHED_MACS"}, counter_macs, job_words[13]);
    cfg_check(ADDR_MATCHED_MACS, job_words[13]);
    cfg_check(ADDR_CYCLES, counter_cycles);

    if (counter_cycles > port_cycles)
      fail($sformatf("%s: CYCLES %0d exceeds the %0d cycles seen at the ports", case_name, counter_cycles, port_cycles));
    if (counter_cycles < int'(job_words[10] + job_words[15]))
      fail($sformatf("%s: CYCLES %0d is below %0d weight beats plus %0d compute cycles", case_name, counter_cycles,
                     job_words[10], job_words[15]));
    if (counter_mac_cycles > counter_cycles)
      fail($sformatf("%s: MAC_CYCLES %0d exceeds CYCLES %0d", case_name, counter_mac_cycles, counter_cycles));
    if (counter_stalls > counter_cycles)
      fail($sformatf("%s: STALL_CYCLES %0d exceeds CYCLES %0d", case_name, counter_stalls, counter_cycles));
    if (job_words[13] != 0 && counter_mac_cycles == 0) fail($sformatf("%s: MAC_CYCLES is 0", case_name));
    if (tight && counter_mac_cycles < int'(job_words[15]) - PIPELINE_DEPTH)
      fail($sformatf("%s: MAC_CYCLES %0d is below %0d minimum compute cycles less the pipeline depth", case_name,
                     counter_mac_cycles, job_words[15]));
    if (tight && counter_mac_cycles > int'(job_words[15]))
      fail($sformatf("%s: MAC_CYCLES %0d exceeds %0d minimum compute cycles with no stall", case_name,
                     counter_mac_cycles, job_words[15]));
    if (tight && counter_stalls != 0)
      fail($sformatf("%s: STALL_CYCLES %0d with every row written in time and no output backpressure", case_name,
                     counter_stalls));

    $display("job %s: %0d cycles, %0d matched MACs in %0d MAC cycles, %0d stall cycles, %s", case_name,
             counter_cycles, counter_macs, counter_mac_cycles, counter_stalls, errors == job_errors ? "pass" : "fail");
  endtask

  task automatic run_case(input string name, input bit tight);
    load_case(name);
    write_layer_of(name);
    clear_status();
    start_job(1'b1, 1'b1);
    finish_job('0, tight);
    clear_status();
  endtask

  function automatic string two_decimals(input int numerator, input int denominator);
    if (denominator == 0) return "0.00";
    return $sformatf("%0.2f", real'(numerator) / real'(denominator));
  endfunction

  // the start reaches the core no earlier than the edge that sampled it, and a read snapshot is taken once the
  // request has crossed, within one cfg_clk period and three core cycles of the edge that sampled the read
  task automatic check_running_counters();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] mac_cycles;
    logic [31:0] macs;
    int bound;
    int mac_cycles_sampled;
    int expected;
    int polls = 0;
    while (out_index < 2 && polls < PROGRESS_LIMIT) begin
      @(posedge core_clk);
      polls++;
    end
    if (out_index < 2) fatal($sformatf("%s: no output beat to read the running counters at", case_name));
    cfg_read(ADDR_CYCLES, first);
    bound = cfg_sampled_cycle - start_sampled_cycle + int'(cfg_period / core_period) + 3;
    if (first == 0 || first > bound)
      fail($sformatf("%s: CYCLES read during the job is %0d, expected 1 to %0d", case_name, first, bound));

    // every lane has 8 matches in every step of this case, so 2*LANES products leave the multipliers in each
    // cycle, and two snapshots that cross alike differ by that rate times the cycles between their reads
    if (job_words[13] != 2 * LANES * job_words[15]) fatal($sformatf("%s does not run every lane at full rate", case_name));
    cfg_read(ADDR_MAC_CYCLES, mac_cycles);
    mac_cycles_sampled = cfg_sampled_cycle;
    cfg_read(ADDR_MATCHED_MACS, macs);
    expected = 2 * LANES * (int'(mac_cycles) + cfg_sampled_cycle - mac_cycles_sampled);
    if (mac_cycles == 0 || int'(macs) > expected + 2 * LANES * 3 || int'(macs) < expected - 2 * LANES * 3)
      fail($sformatf("%s: MATCHED_MACS read during the job is %0d, expected %0d from MAC_CYCLES %0d read %0d cycles before",
                     case_name, macs, expected, mac_cycles, cfg_sampled_cycle - mac_cycles_sampled));

    core_wait(500);
    cfg_read(ADDR_CYCLES, second);
    if (second <= first) fail($sformatf("%s: CYCLES read later in the job is %0d, not above %0d", case_name, second, first));
    if (out_index >= out_count) fail($sformatf("%s: job ended before its running counters were read", case_name));
    $display("%s while running: CYCLES %0d (at most %0d) and %0d, MATCHED_MACS %0d (%0d expected)", case_name, first,
             bound, second, macs, expected);
  endtask

  // runs
  task automatic test_workload();
    no_stalls();
    load_case("workload");
    write_layer_of("workload");
    clear_status();
    start_job(1'b1, 1'b1);
    check_running_counters();
    finish_job('0, 1'b1);
    clear_status();
    if (counter_mac_cycles == 0) fail("workload: no MAC cycles to rate");
    $display("FIGURE matched_macs_per_cycle %s", two_decimals(counter_macs, counter_mac_cycles));
    $display("FIGURE cycles %0d", counter_cycles);
    run_case("rate3", 1'b1);
    if (counter_mac_cycles == 0) fail("rate3: no MAC cycles to rate");
    $display("FIGURE matched_macs_per_cycle_3cycle %s", two_decimals(counter_macs, counter_mac_cycles));
  endtask

  task automatic test_random(input int seed);
    seed_stalls(seed);
    set_stalls(ACT, 25, 4, 40);
    set_stalls(WGT, 25, 4, 40);
    set_stalls(OUT, 30, 6, 60);
    if (seed % 2 == 1) begin
      run_case("random_a", 1'b0);
      run_case("random_b", 1'b0);
      run_case("random_c", 1'b0);
    end
    else begin
      run_case("random_d", 1'b0);
      run_case("random_e", 1'b0);
      run_case("random_f", 1'b0);
    end
  endtask

  // the next job is started in the cycle after the DONE interrupt is seen, while the done crossing may still be busy
  task automatic test_back_to_back();
    logic [31:0] status;
    logic [31:0] ignored;
    int bound;
    no_stalls();
    run_case("back_to_back", 1'b1);

    load_case("small");
    write_layer_of("small");
    cfg_write(ADDR_IRQ_ENABLE, DONE);
    start_job(1'b1, 1'b1);
    write_layer_of("short_m5");
    wait_streams();
    $display("job %s: outputs %s, counters left to the next job's start", case_name,
             errors == job_errors ? "pass" : "fail");
    load_case("short_m5");
    arm_act(act_total);
    arm_wgt(wgt_total);
    bound = 0;
    do begin
      @(posedge cfg_clk);
      bound++;
    end while (!cfg_irq && bound < 200);
    if (!cfg_irq) fatal("no DONE interrupt after the last output beat of small");
    #(cfg_drive);
    job_errors = errors;
    arm_out(out_total);
    act_window = 1'b1;
    wgt_window = 1'b1;
    last_transfer_cycle = core_cycle;
    start_cycle = core_cycle;
    job_active = 1'b1;
    cfg_transfer(1'b1, ADDR_CONTROL, 32'h1, ignored);
    read_status(status);
    expect_equal("STATUS after a start on the DONE interrupt", status & (BUSY | DONE | START_REFUSED), BUSY | DONE);
    cfg_write(ADDR_STATUS, DONE);
    read_status(status);
    expect_equal("STATUS after clearing DONE of the previous job", status & (BUSY | DONE), BUSY);
    cfg_write(ADDR_IRQ_ENABLE, 0);
    finish_job('0, 1'b0);
    clear_status();

    // starts swept across the arrival of the previous job's done
    for (int delay = 0; delay < 6; delay++) start_near_done(delay);
    $display("start near a done: %0d refused while busy, %0d accepted", near_refused, near_accepted);

    clear_done_on_irq();
  endtask

  // DONE is set once per job, so a clear sampled at the edge after the interrupt rises must hold
  task automatic clear_done_on_irq();
    logic [31:0] status;
    logic [31:0] ignored;
    int bound;
    load_case("short_m5");
    write_layer_of("short_m5");
    clear_status();
    cfg_write(ADDR_IRQ_ENABLE, DONE);
    start_job(1'b1, 1'b1);
    wait_streams();
    bound = 0;
    while (!cfg_irq && bound < 2000) begin
      @(posedge core_clk);
      bound++;
    end
    if (!cfg_irq) fatal("no DONE interrupt after the last output beat of short_m5");
    #(core_drive);
    cfg_transfer(1'b1, ADDR_STATUS, DONE, ignored);
    read_status(status);
    expect_equal("STATUS after clearing DONE as its interrupt rose", status & (BUSY | DONE), 0);
    cfg_wait(4);
    if (cfg_irq) fail("cfg_irq high after DONE was cleared as the interrupt rose");
    read_status(status);
    expect_equal("STATUS a few cycles after clearing DONE", status & (BUSY | DONE | ERROR_BITS), 0);
    cfg_check(ADDR_MATCHED_MACS, job_words[13]);
    cfg_write(ADDR_IRQ_ENABLE, 0);
    $display("job %s with DONE cleared on its interrupt: %s", case_name, errors == job_errors ? "pass" : "fail");
  endtask

  int near_refused = 0;
  int near_accepted = 0;

  task automatic start_near_done(input int delay);
    logic [31:0] status;
    logic [31:0] ignored;
    int polls;
    load_case("short_m5");
    write_layer_of("short_m5");
    clear_status();
    start_job(1'b1, 1'b1);
    wait_streams();
    arm_act(act_total);
    arm_wgt(wgt_total);
    repeat (delay + 1) @(posedge cfg_clk);
    #(cfg_drive);
    job_errors = errors;
    arm_out(out_total);
    act_window = 1'b1;
    wgt_window = 1'b1;
    last_transfer_cycle = core_cycle;
    start_cycle = core_cycle;
    job_active = 1'b1;
    cfg_transfer(1'b1, ADDR_CONTROL, 32'h1, ignored);
    read_status(status);

    if ((status & START_REFUSED) != 0) begin
      near_refused++;
      job_active = 1'b0;
      act_window = 1'b0;
      wgt_window = 1'b0;
      if (act_index != 0 || wgt_index != 0) fail("beats accepted after a refused start");
      polls = 0;
      while ((status & DONE) == 0 && polls < 50) begin
        read_status(status);
        polls++;
      end
      if ((status & (DONE | BUSY)) != DONE) fail($sformatf("STATUS 0x%08h after a start refused near a done", status));
      clear_status();
      start_job(1'b0, 1'b0);
    end
    else begin
      near_accepted++;
      expect_equal("STATUS after a start accepted near a done", status & (BUSY | DONE), BUSY | DONE);
      cfg_write(ADDR_STATUS, DONE);
      read_status(status);
      expect_equal("STATUS after clearing the previous DONE", status & (BUSY | DONE), BUSY);
    end
    finish_job('0, 1'b0);
    clear_status();
  endtask

  task automatic test_short_pass();
    no_stalls();
    run_case("short_m1", 1'b1);
    run_case("short_m3", 1'b1);
    run_case("short_m5", 1'b1);
  endtask

  // the output is held off long enough to fill the output memory, so issue must stop at a pixel
  task automatic test_backpressure();
    seed_stalls(7);
    set_stalls(ACT, 30, 10, 100);
    set_stalls(WGT, 30, 10, 100);
    set_stalls(OUT, 20, 20, 300);
    load_case("backpressure");
    write_layer_of("backpressure");
    clear_status();
    stream_hold[OUT] = 1'b1;
    start_job(1'b1, 1'b1);
    core_wait(3000);
    if (out_index != 0) fail("backpressure: output beats accepted while m_out_tready was low");
    stream_hold[OUT] = 1'b0;
    finish_job('0, 1'b0);
    if (counter_stalls == 0) fail("backpressure: STALL_CYCLES is 0 after 3000 cycles without output room");
    clear_status();
  endtask

  // a chunk of exactly eight values keeps them when more are set above its eighth, so the job's outputs stand
  logic [131:0] staged_beats [MAX_BEATS];

  function automatic int frame_beats(input int values);
    return values <= 12 ? 1 : values <= 28 ? 2 : 3;
  endfunction

  function automatic int widen_weight_chunks();
    logic [31:0] mask;
    logic [7:0] values [32];
    logic [127:0] beat;
    int source = 0;
    int target = 0;
    int widened = 0;
    int count;
    int top;
    int extra;
    while (source < wgt_total) begin
      mask = wgt_beats[source][31:0];
      count = $countones(mask);
      for (int i = 0; i < 32; i++) values[i] = '0;
      for (int i = 0; i < 12; i++) values[i] = wgt_beats[source][32 + 8 * i +: 8];
      if (count > 12) for (int i = 0; i < 16; i++) values[12 + i] = wgt_beats[source + 1][8 * i +: 8];
      if (count > 28) for (int i = 0; i < 4; i++) values[28 + i] = wgt_beats[source + 2][8 * i +: 8];
      source += frame_beats(count);

      if (count == 8 && !mask[31]) begin
        top = 31;
        while (!mask[top]) top--;
        extra = widened % 2 == 0 ? 31 - top : (32 - top) / 2;
        for (int i = 0; i < extra; i++) begin
          mask[top + 1 + i] = 1'b1;
          values[8 + i] = 8'(i + 1);
        end
        count += extra;
        widened++;
      end

      beat = '0;
      beat[31:0] = mask;
      for (int i = 0; i < 12; i++) beat[32 + 8 * i +: 8] = values[i];
      staged_beats[target] = {4'b0, beat};
      target++;
      if (count > 12) begin
        beat = '0;
        for (int i = 0; i < 16; i++) beat[8 * i +: 8] = values[12 + i];
        staged_beats[target] = {4'b0, beat};
      target++;
      end
      if (count > 28) begin
        beat = '0;
        for (int i = 0; i < 4; i++) beat[8 * i +: 8] = values[28 + i];
        staged_beats[target] = {4'b0, beat};
      target++;
      end
      if (target > MAX_BEATS - 3) fatal("widened weight stream does not fit");
    end
    staged_beats[target - 1][128] = 1'b1;
    for (int i = 0; i < target; i++) wgt_beats[i] = staged_beats[i];
    wgt_total = target;
    job_words[10] = target;
    job_words[12] = job_words[12] | WGT_OVERFLOW;
    return widened;
  endfunction

  // the beat count governs framing, so misplaced tlast flags change the error bits and nothing else
  task automatic test_weight_overflow();
    int row_end;
    int widened;
    seed_stalls(3);
    set_stalls(WGT, 30, 0, 1);
    run_case("weight_overflow", 1'b0);

    load_case("small");
    row_end = 0;
    while (row_end < act_total && act_beats[row_end][128] == 1'b0) row_end++;
    act_beats[row_end][128] = 1'b0;
    act_beats[0][128] = 1'b1;
    wgt_beats[wgt_total - 1][128] = 1'b0;
    wgt_beats[5][128] = 1'b1;
    job_words[12] = ACT_FRAME | WGT_FRAME;
    write_layer_of("small");
    clear_status();
    cfg_write(ADDR_IRQ_ENABLE, ACT_FRAME);
    start_job(1'b1, 1'b1);
    finish_job('0, 1'b0);
    if (!cfg_irq) fail("cfg_irq low with ACT_FRAME set and enabled");
    cfg_write(ADDR_STATUS, ACT_FRAME);
    cfg_wait(3);
    if (cfg_irq) fail("cfg_irq high after ACT_FRAME was cleared");
    cfg_write(ADDR_IRQ_ENABLE, 0);
    clear_status();

    load_case("small");
    widened = widen_weight_chunks();
    $display("small with %0d weight chunks widened past eight values, %0d weight beats", widened, wgt_total);
    write_layer_of("small");
    clear_status();
    start_job(1'b1, 1'b1);
    finish_job('0, 1'b0);
    clear_status();
  endtask

  // A job's first error of a kind is reported even when the job before it raised the same kind and software cleared
  // the bit between the two jobs. The second job's beats are offered as soon as the first job's have been taken, so
  // they wait at the ports, and the second job raises its error within a few core cycles of its start, sooner than a
  // cfg_clk period at 20 ns. A start_period above 0 is cfg_clk's period from the edge before the second start's write
  // to the one after its acknowledge.
  // the end of a job whose counters are left unread: the sink checks its outputs, and STATUS its error bits
  task automatic finish_error_job(input string which);
    logic [31:0] status;
    int polls = 0;
    wait_streams();
    do begin
      read_status(status);
      polls++;
    end while ((status & DONE) == 0 && polls < 50);
    if ((status & DONE) == 0) fail($sformatf("%s %s: DONE not set 50 reads after the last output beat", case_name, which));
    if ((status & BUSY) != 0) fail($sformatf("%s %s: BUSY still set with DONE", case_name, which));
    expect_equal({case_name, " ", which, " error bits"}, status & ERROR_BITS, job_words[12]);
    expect_equal({case_name, " ", which, " start and reset flags"},
                 status & (START_REFUSED | CONFIG_ERROR | CORE_RESET | CORE_IN_RESET), 0);
  endtask

  task automatic next_job_error_pair(input logic [31:0] kind, input real start_period);
    logic [31:0] status;
    logic [31:0] raised;
    real period;
    raised = job_words[12];
    if ((raised & kind) == 0) fatal($sformatf("%s does not raise the error 0x%03h", case_name, kind));
    clear_status();
    cfg_write(ADDR_IRQ_ENABLE, kind);
    start_job(1'b1, 1'b1);
    wait_streams();
    arm_act(act_total);
    arm_wgt(wgt_total);
    finish_error_job("first job");
    cfg_wait(1);
    if (!cfg_irq) fail($sformatf("%s first job: cfg_irq low with error 0x%03h set and enabled", case_name, kind));
    cfg_write(ADDR_STATUS, DONE | raised);
    read_status(status);
    expect_equal({case_name, " STATUS after clearing DONE and the errors"}, status & (BUSY | DONE | ERROR_BITS), 0);
    if (cfg_irq) fail($sformatf("%s: cfg_irq high after error 0x%03h was cleared", case_name, kind));
    period = cfg_period;
    if (start_period > 0.0) cfg_period = start_period;
    start_job(1'b0, 1'b0);
    cfg_period = period;
    finish_error_job("second job");
    cfg_wait(1);
    if (!cfg_irq) fail($sformatf("%s second job: cfg_irq low with error 0x%03h set and enabled", case_name, kind));
    cfg_write(ADDR_IRQ_ENABLE, 0);
    clear_status();
    $display("%s twice with error 0x%03h, cfg_clk at %0.2f ns around the second start: %s", case_name, kind,
             start_period > 0.0 ? start_period : cfg_period, errors == job_errors ? "pass" : "fail");
  endtask

  // the three kinds that a job's first beats raise, each in a pair of jobs of the next_error case
  task automatic next_job_port_errors(input real start_period);
    int row_end;
    load_case("next_error");
    write_layer_of("next_error");
    next_job_error_pair(WGT_OVERFLOW, start_period);

    load_case("next_error");
    row_end = 0;
    while (row_end < act_total && act_beats[row_end][128] == 1'b0) row_end++;
    if (row_end == 0) fatal("next_error: its first activation beat already ends a row");
    act_beats[row_end][128] = 1'b0;
    act_beats[0][128] = 1'b1;
    job_words[12] = job_words[12] | ACT_FRAME;
    next_job_error_pair(ACT_FRAME, start_period);

    load_case("next_error");
    wgt_beats[wgt_total - 1][128] = 1'b0;
    wgt_beats[0][128] = 1'b1;
    job_words[12] = job_words[12] | WGT_FRAME;
    next_job_error_pair(WGT_FRAME, start_period);
  endtask

  // A clip needs 512 products in one accumulator, so the whole weight set of 2,048 chunks comes before the first one
  // (4,435 core cycles after the start in the saturation case), and only a cfg_clk period longer than that can fall
  // between a job's start and its first clip. After the three kinds at the run's cfg_clk, all four kinds are run with
  // cfg_clk at 6 us around the second start, the slowest that the bench uses, and at the run's period elsewhere.
  localparam real SLOW_CFG_PERIOD = 6000.0;

  task automatic test_next_job_errors();
    no_stalls();
    next_job_port_errors(0.0);
    next_job_port_errors(SLOW_CFG_PERIOD);
    load_case("saturation");
    write_layer_of("saturation");
    next_job_error_pair(ACC_SATURATED, SLOW_CFG_PERIOD);
  endtask

  // every error kind in a job of its own, the weight and framing errors also with input stalls
  task automatic test_errors();
    test_weight_overflow();
    no_stalls();
    run_case("saturation", 1'b0);
  endtask

  // phases of the core reset run, each a reset in mid-traffic
  // the flag reaches STATUS through a synchronizer, so the read is sampled at the fourth cfg_clk edge after the fall
  task automatic core_reset_checks(input bit refused_start, input string next_case);
    logic [31:0] status;
    logic [31:0] value;
    cfg_wait(2);
    read_status(status);
    if ((status & (CORE_IN_RESET | CORE_RESET)) != (CORE_IN_RESET | CORE_RESET))
      fail($sformatf("STATUS 0x%08h during core reset lacks CORE_IN_RESET and CORE_RESET", status));
    if ((status & BUSY) != 0) fail($sformatf("STATUS 0x%08h: BUSY still set during core reset", status));
    cfg_read(ADDR_MATCHED_MACS, value);
    expect_equal("MATCHED_MACS during core reset", value, 0);
    if (refused_start) begin
      cfg_write(ADDR_CONTROL, 32'h1);
      read_status(status);
      if ((status & (START_REFUSED | CONFIG_ERROR)) != START_REFUSED)
        fail($sformatf("STATUS 0x%08h after a start during core reset, expected START_REFUSED alone", status));
    end

    load_case(next_case);
    core_reset_release();
    arm_act(act_total);
    arm_wgt(wgt_total);
    cfg_read(ADDR_MATCHED_MACS, value);
    expect_equal("MATCHED_MACS read in the first cycle after core reset", value, 0);
    wait_core_flag_clear();
    read_status(status);
    if ((status & CORE_RESET) == 0) fail($sformatf("STATUS 0x%08h after core reset lacks CORE_RESET", status));
    if ((status & BUSY) != 0) fail($sformatf("STATUS 0x%08h: BUSY set after core reset", status));
    if (refused_start && (status & START_REFUSED) == 0) fail("START_REFUSED lost after core reset");
    if ((status & ERROR_BITS) != 0) fail($sformatf("STATUS 0x%08h: error bits after core reset", status));
    core_wait(200);
    if (act_index != 0 || wgt_index != 0) fail("beats accepted after core reset with no job started");
    clear_status();
  endtask

  int starts_refused = 0;
  int starts_run = 0;
  int starts_abandoned = 0;

  // whatever the start had reached when the core reset came, either no job runs or a whole job does
  task automatic reset_around_start(input real offset, input real width);
    logic [31:0] status;
    arm_act(0);
    arm_wgt(0);
    arm_out(0);
    job_errors = errors;
    start_cycle = core_cycle;
    fork
      cfg_write(ADDR_CONTROL, 32'h1);
      begin
        @(posedge cfg_req);
        #(offset);
        core_rst_n = 1'b0;
        #(width);
        core_rst_n = 1'b1;
      end
    join
    wait_core_flag_clear();
    read_status(status);
    if ((status & CORE_RESET) == 0) fail($sformatf("STATUS 0x%08h after a core reset lacks CORE_RESET", status));

    if ((status & BUSY) != 0) begin
      if ((status & START_REFUSED) != 0) fail($sformatf("STATUS 0x%08h: BUSY with START_REFUSED", status));
      arm_act(act_total);
      arm_wgt(wgt_total);
      arm_out(out_total);
      act_window = 1'b1;
      wgt_window = 1'b1;
      last_transfer_cycle = core_cycle;
      job_active = 1'b1;
      finish_job(CORE_RESET, 1'b0);
      starts_run++;
    end
    else begin
      if ((status & START_REFUSED) != 0) starts_refused++;
      else starts_abandoned++;
      arm_act(act_total);
      arm_wgt(wgt_total);
      core_wait(300);
      read_status(status);
      if ((status & (BUSY | DONE)) != 0)
        fail($sformatf("STATUS 0x%08h: a job ran after its start met a core reset", status));
      arm_act(0);
      arm_wgt(0);
    end
    clear_status();
  endtask

  // two jobs that raise all four error kinds, with DONE and the errors cleared after each
  task automatic raise_every_error();
    logic [31:0] status;
    int row_end;
    load_case("next_error");
    row_end = 0;
    while (row_end < act_total && act_beats[row_end][128] == 1'b0) row_end++;
    if (row_end == 0) fatal("next_error: its first activation beat already ends a row");
    act_beats[row_end][128] = 1'b0;
    act_beats[0][128] = 1'b1;
    wgt_beats[wgt_total - 1][128] = 1'b0;
    wgt_beats[0][128] = 1'b1;
    job_words[12] = job_words[12] | ACT_FRAME | WGT_FRAME;
    if (job_words[12] != (WGT_OVERFLOW | ACT_FRAME | WGT_FRAME))
      fatal($sformatf("next_error with both tlast moves raises 0x%03h", job_words[12]));
    write_layer_of("next_error");
    clear_status();
    start_job(1'b1, 1'b1);
    finish_error_job("job with three port errors");
    cfg_write(ADDR_STATUS, DONE | ERROR_BITS);
    load_case("saturation");
    if (job_words[12] != ACC_SATURATED) fatal($sformatf("saturation raises 0x%03h", job_words[12]));
    write_layer_of("saturation");
    start_job(1'b1, 1'b1);
    finish_error_job("job with a clip");
    cfg_write(ADDR_STATUS, DONE | ERROR_BITS);
    read_status(status);
    expect_equal("STATUS after clearing DONE and the four errors", status & (BUSY | DONE | ERROR_BITS), 0);

  endtask

  // A core reset sets CORE_RESET and no error bit, whichever of the second and third cfg_clk edges after the pin's
  // fall brings the core-reset flag to the control logic (Sokolovite-SCE interface, Resets). Two jobs raise all four
  // error kinds and software clears the bits, so every kind's toggle stands at 1 when a core reset in a later job,
  // which raises no error, clears it. The pin falls a few core_clk periods before a cfg_clk edge, so the toggles have
  // changed by that edge. The bench's own runs bring the flag at the second edge; the harness of
  // tests/core_reset_errors holds the flag synchronizer's first stage through the first edge, as a metastable
  // resolution may, and so brings it at the third.
  task automatic core_reset_after_errors();
    logic [31:0] status;
    int bound;
    int errors_before;
    no_stalls();
    // a core reset during the weights of a job without errors, its pin falling 1.6, 2.6 or 3.6 core_clk periods
    // before a cfg_clk edge, each after all four kinds were raised and cleared
    for (int step = 0; step < 3; step++) begin
      errors_before = errors;
      raise_every_error();
      cfg_write(ADDR_IRQ_ENABLE, ERROR_BITS);
      load_case("small");
      write_layer_of("small");
      start_job(1'b1, 1'b1);
      bound = 0;
      while (wgt_index < 8 && bound < PROGRESS_LIMIT) begin
        @(posedge core_clk);
        bound++;
      end
      if (wgt_index < 8) fatal("core_reset_after_errors: weights not accepted");
      @(posedge cfg_clk);
      #(cfg_period - (1.6 + step) * core_period);
      core_rst_n = 1'b0;
      job_active = 1'b0;
      act_window = 1'b0;
      wgt_window = 1'b0;
      arm_out(0);
      cfg_wait(5);
      read_status(status);
      if ((status & (CORE_IN_RESET | CORE_RESET)) != (CORE_IN_RESET | CORE_RESET))
        fail($sformatf("STATUS 0x%08h during a core reset after cleared errors lacks CORE_IN_RESET and CORE_RESET",
                       status));
      if ((status & ERROR_BITS) != 0)
        fail($sformatf("STATUS 0x%08h: error bits set by a core reset %0.1f core_clk periods before a cfg_clk edge",
                       status, 1.6 + step));
      if (cfg_irq) fail("cfg_irq high during a core reset after cleared errors, with only the errors enabled");
      load_case("small");
      core_reset_release();
      arm_act(act_total);
      arm_wgt(wgt_total);
      wait_core_flag_clear();
      read_status(status);
      if ((status & CORE_RESET) == 0) fail($sformatf("STATUS 0x%08h after a core reset lacks CORE_RESET", status));
      if ((status & ERROR_BITS) != 0)
        fail($sformatf("STATUS 0x%08h: error bits after a core reset %0.1f core_clk periods before a cfg_clk edge",
                       status, 1.6 + step));
      if (cfg_irq) fail("cfg_irq high after a core reset that followed cleared errors, with only the errors enabled");
      clear_status();
      // the job after the reset raises no error either
      start_job(1'b0, 1'b0);
      finish_job('0, 1'b0);
      if (cfg_irq) fail("cfg_irq high after a clean job that followed a core reset, with only the errors enabled");
      $display("core reset %0.1f core_clk periods before a cfg_clk edge, after cleared errors: %s", 1.6 + step,
               errors == errors_before ? "pass" : "fail");
    end
    cfg_write(ADDR_IRQ_ENABLE, 0);
    clear_status();
  endtask

  // with test_mode high the reset pins act without the synchronizers, so the core reset flag clears in the first
  // cfg_clk cycle after the pin rises, and a cfg_rst_n pulse that spans no cfg_clk edge resets nothing
  task automatic resets_in_test_mode();
    logic [31:0] status;
    test_mode = 1'b1;
    cfg_wait(2);

    // core reset flag
    @(posedge cfg_clk);
    #(cfg_drive);
    core_rst_n = 1'b0;
    read_status(status);
    if ((status & (CORE_IN_RESET | CORE_RESET)) != (CORE_IN_RESET | CORE_RESET))
      fail($sformatf("STATUS 0x%08h during core reset in test mode lacks CORE_IN_RESET and CORE_RESET", status));
    @(posedge cfg_clk);
    #(cfg_drive);
    core_rst_n = 1'b1;
    cfg_transfer(1'b0, ADDR_STATUS, '0, status);
    expect_equal("STATUS read in the first cfg_clk cycle after a core reset in test mode", status, CORE_RESET);
    clear_status();

    // cfg reset between edges
    cfg_write(ADDR_SCALE, 32'h1234);
    @(posedge cfg_clk);
    #(0.2 * cfg_period);
    cfg_rst_n = 1'b0;
    #(0.4 * cfg_period);
    cfg_rst_n = 1'b1;
    cfg_check(ADDR_SCALE, 32'h1234);
    read_status(status);
    expect_equal("STATUS after a cfg_rst_n pulse between edges in test mode", status, 0);
    cfg_wait(2);
    core_reset_between_cfg_edges_in_test_mode();
    core_reset_at_done_in_test_mode();
    test_mode = 1'b0;
    cfg_wait(2);
  endtask

  // a core_rst_n pulse over exactly one core_clk edge, started from the first core_clk edge after a cfg_clk edge, so
  // that it spans no cfg_clk edge
  task automatic core_reset_pulse_in_test_mode();
    @(posedge cfg_clk);
    @(posedge core_clk);
    #(0.4 * core_period);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #(0.4 * core_period);
    core_rst_n = 1'b1;
  endtask

  // a core reset over one cfg_clk edge, which the control side sees, aborts the waiting start or the job and lets the
  // core take starts again
  task automatic test_mode_recovery();
    logic [31:0] status;
    @(posedge cfg_clk);
    #(cfg_drive);
    core_rst_n = 1'b0;
    @(posedge cfg_clk);
    #(cfg_drive);
    core_rst_n = 1'b1;
    read_status(status);
    expect_equal("STATUS after a core reset over one cfg_clk edge in test mode", status, CORE_RESET);
    arm_act(0);
    arm_wgt(0);
    arm_out(0);
    clear_status();
  endtask

  // The control side misses the pulse, so STATUS stays clear and a start is accepted. The core waits for a release of
  // the flag that never comes, and takes no start until a core reset that spans a cfg_clk edge.
  task automatic core_reset_between_cfg_edges_in_test_mode();
    logic [31:0] status;
    no_stalls();
    load_case("short_m5");
    write_layer_of("short_m5");
    clear_status();
    core_reset_pulse_in_test_mode();
    read_status(status);
    expect_equal("STATUS after a core reset between cfg_clk edges in test mode", status, 0);
    arm_act(act_total);
    arm_wgt(wgt_total);
    cfg_write(ADDR_CONTROL, START);
    core_wait(300);
    read_status(status);
    expect_equal("STATUS after a start behind a core reset between cfg_clk edges in test mode", status, BUSY);
    if (act_index != 0 || wgt_index != 0)
      fail($sformatf("core reset between cfg_clk edges in test mode: %0d activation and %0d weight beats taken",
                     act_index, wgt_index));
    test_mode_recovery();
    $display("core reset between cfg_clk edges in test mode: start accepted and not taken until the next reset");
  endtask

  // The reset spans the core_clk edge that follows the acceptance of the job's last output beat, at which the
  // sequencer would raise its job done, so no DONE may reach the control side.
  task automatic core_reset_at_done_in_test_mode();
    logic [31:0] status;
    int bound;
    no_stalls();
    load_case("short_m5");
    write_layer_of("short_m5");
    clear_status();
    out_hold_last = 1'b1;
    start_job(1'b1, 1'b1);
    bound = 0;
    while (!(out_index == out_count - 1 && m_out_tvalid) && bound < PROGRESS_LIMIT) begin
      @(posedge core_clk);
      #(0.5 * core_period);
      bound++;
    end
    if (out_index != out_count - 1 || !m_out_tvalid) fatal("core reset at done: last output beat not offered");
    core_wait(20);

    // last beat accepted at the second core_clk edge after the cfg_clk edge, reset over the third
    @(posedge cfg_clk);
    @(posedge core_clk);
    #(0.5 * core_period);
    out_hold_last = 1'b0;
    m_out_tready = 1'b1;
    @(posedge core_clk);
    #(0.4 * core_period);
    if (out_index != out_count) fail("core reset at done: last output beat not accepted");
    core_rst_n = 1'b0;
    job_active = 1'b0;
    @(posedge core_clk);
    #(0.4 * core_period);
    core_rst_n = 1'b1;

    for (int poll = 0; poll < 8; poll++) begin
      read_status(status);
      expect_equal("STATUS after a core reset in test mode at the job's done", status, BUSY);
    end
    test_mode_recovery();
    $display("core reset in test mode at the done of %s: %s", case_name, errors == job_errors ? "pass" : "fail");
  endtask

  // A producer cannot take back a beat once tvalid is high, so a core reset in mid-chunk leaves the second beat of an
  // activation chunk waiting, with more beats of the abandoned job behind it on both inputs. Software drops them with
  // FLUSH. A beat offered in the first core_clk cycle after the write that clears FLUSH is still dropped, and beats
  // offered once cfg_ack of that write has been seen wait for the next job. A producer that still holds a beat when
  // the next job's stream is armed offers it first instead of withdrawing it.
  localparam int STALE_BEATS = 5;

  task automatic stale_beats_after_reset();
    logic [31:0] status;
    logic [131:0] act_left;
    logic [131:0] wgt_left;
    int second;
    int bound;
    no_stalls();
    load_case("small");
    second = 0;
    while (second < act_total && frame_beats($countones(act_beats[second][31:0])) == 1) second++;
    second++;
    if (second >= act_total) fatal("small has no two-beat activation chunk");
    write_layer_of("small");
    clear_status();
    start_job(1'b1, 1'b1);
    bound = 0;
    while (act_index < second && bound < PROGRESS_LIMIT) begin
      @(posedge core_clk);
      #(0.05 * core_period);
      bound++;
    end
    if (act_index != second || !s_act_tvalid || !s_wgt_tvalid || wgt_index + STALE_BEATS + 1 > wgt_total ||
        act_index + STALE_BEATS + 1 > act_total)
      fatal($sformatf("stale beats: no reset point after activation beat %0d (at %0d, weight beat %0d of %0d)", second - 1,
                      act_index, wgt_index, wgt_total));

    // reset while the second beat of the chunk waits, with more beats queued behind it
    #(0.3 * core_period);
    core_rst_n = 1'b0;
    job_active = 1'b0;
    act_window = 1'b0;
    wgt_window = 1'b0;
    arm_out(0);
    act_count = act_index + STALE_BEATS;
    wgt_count = wgt_index + STALE_BEATS;
    $display("stale beats: core reset with activation beats %0d to %0d and weight beats %0d to %0d left", act_index,
             act_count - 1, wgt_index, wgt_count - 1);
    core_wait(20);
    core_reset_release();
    wait_core_flag_clear();
    clear_status();
    core_wait(50);
    if (act_count - act_index != STALE_BEATS || wgt_count - wgt_index != STALE_BEATS)
      fail("stale beats: beats accepted after the core reset with no job started and FLUSH clear");

    // flush
    act_window = 1'b1;
    wgt_window = 1'b1;
    cfg_write(ADDR_CONTROL, FLUSH);
    bound = 0;
    while ((act_index < act_count || wgt_index < wgt_count) && bound < 200) begin
      @(posedge core_clk);
      bound++;
    end
    if (act_index < act_count || wgt_index < wgt_count)
      fail($sformatf("stale beats: left beats not taken with FLUSH set (activation %0d, weight %0d)", act_count - act_index,
                     wgt_count - wgt_index));
    act_window = 1'b0;
    wgt_window = 1'b0;
    cfg_check(ADDR_CONTROL, FLUSH);
    read_status(status);
    expect_equal("STATUS after flushing", status, 0);

    // a start is refused while FLUSH is set and in the write that sets it, on a legal layer
    cfg_write(ADDR_CONTROL, START);
    read_status(status);
    expect_equal("STATUS after a start with FLUSH set", status, START_REFUSED);
    cfg_check(ADDR_CONTROL, 0);
    cfg_write(ADDR_CONTROL, START | FLUSH);
    read_status(status);
    expect_equal("STATUS after a start that sets FLUSH", status, START_REFUSED);
    cfg_check(ADDR_CONTROL, FLUSH);
    clear_status();

    // one more beat on each input, first offered in the core_clk cycle after the cfg_clk edge that takes the write
    // clearing FLUSH, before the change has reached the ports
    stream_hold[ACT] = 1'b1;
    stream_hold[WGT] = 1'b1;
    act_count = act_index + 1;
    wgt_count = wgt_index + 1;
    act_window = 1'b1;
    wgt_window = 1'b1;
    fork
      cfg_write(ADDR_CONTROL, 0);
      begin
        @(posedge cfg_req);
        @(posedge cfg_clk);
        stream_hold[ACT] = 1'b0;
        stream_hold[WGT] = 1'b0;
      end
    join
    if (act_index < act_count || wgt_index < wgt_count)
      fail($sformatf("stale beats: beats offered as FLUSH was cleared were kept (activation %0d, weight %0d)",
                     act_count - act_index, wgt_count - wgt_index));
    act_window = 1'b0;
    wgt_window = 1'b0;
    act_left = act_beats[act_index];
    wgt_left = wgt_beats[wgt_index];

    // next job, on a 1x1 layer, with its beats offered as soon as the clearing write has been acknowledged
    load_case("short_m5");
    if (act_index < act_count) begin
      for (int i = act_total; i > 0; i--) act_beats[i] = act_beats[i - 1];
      act_beats[0] = act_left;
      act_total++;
      act_keep = 1'b1;
    end
    if (wgt_index < wgt_count) begin
      for (int i = wgt_total; i > 0; i--) wgt_beats[i] = wgt_beats[i - 1];
      wgt_beats[0] = wgt_left;
      wgt_total++;
      wgt_keep = 1'b1;
    end
    arm_act(act_total);
    arm_wgt(wgt_total);
    cfg_check(ADDR_CONTROL, 0);
    read_status(status);
    expect_equal("STATUS after clearing FLUSH", status, 0);
    write_layer_of("short_m5");
    if (act_index != 0 || wgt_index != 0) fail("stale beats: beats of the next job taken before its start");
    start_job(1'b0, 1'b0);

    // FLUSH set during a job leaves the job alone
    bound = 0;
    while (wgt_index == 0 && bound < PROGRESS_LIMIT) begin
      @(posedge core_clk);
      bound++;
    end
    cfg_write(ADDR_CONTROL, FLUSH);
    finish_job('0, 1'b0);
    cfg_check(ADDR_CONTROL, FLUSH);
    cfg_write(ADDR_CONTROL, 0);
    clear_status();
    $display("stale beats: next job %s", errors == job_errors ? "pass" : "fail");
  endtask

  // a core reset pulse shorter than a core_clk period, swept across the arrival of a start's request in the core
  task automatic short_core_reset_sweep();
    starts_refused = 0;
    starts_run = 0;
    starts_abandoned = 0;
    no_stalls();
    load_case("small");
    write_layer_of("small");
    clear_status();
    for (int step = 0; step < 40; step++)
      reset_around_start(cfg_period + (0.35 * step - 3.0) * core_period, 0.6 * core_period);
    $display("core reset of 0.6 core_clk periods around a start: %0d refused, %0d run after the reset, %0d abandoned",
             starts_refused, starts_run, starts_abandoned);
  endtask

  task automatic test_core_reset();
    int bound;
    logic [31:0] status;
    no_stalls();

    // during the weight phase
    load_case("small");
    write_layer_of("small");
    clear_status();
    start_job(1'b1, 1'b1);
    bound = 0;
    while (wgt_index < wgt_total / 2 && bound < PROGRESS_LIMIT) begin
      @(posedge core_clk);
      bound++;
    end
    if (wgt_index < wgt_total / 2) fatal("core_reset: weights not accepted");
    $display("core reset during weights at beat %0d of %0d", wgt_index, wgt_total);
    core_reset_assert();
    core_reset_checks(1'b1, "backpressure");

    // during compute with activation beats in flight
    write_layer_of("backpressure");
    start_job(1'b0, 1'b0);
    bound = 0;
    while ((wgt_window || out_index < 2) && bound < PROGRESS_LIMIT) begin
      @(posedge core_clk);
      bound++;
    end
    if (wgt_window || out_index < 2) fatal("core_reset: compute did not start");
    $display("core reset during compute at activation beat %0d of %0d (s_act_tvalid %0d), output beat %0d", act_index,
             act_total, s_act_tvalid, out_index);
    core_reset_assert();
    core_reset_checks(1'b0, "random_a");

    // during output, with a beat waiting on m_out_tready
    write_layer_of("random_a");
    stream_hold[OUT] = 1'b1;
    start_job(1'b0, 1'b0);
    bound = 0;
    while (!m_out_tvalid && bound < PROGRESS_LIMIT) begin
      @(posedge core_clk);
      bound++;
    end
    if (!m_out_tvalid) fatal("core_reset: no output beat offered");
    core_wait(10);
    $display("core reset during output at activation beat %0d of %0d, output beat %0d waiting", act_index, act_total,
             out_index);
    core_reset_assert();
    stream_hold[OUT] = 1'b0;
    core_reset_checks(1'b0, "small");

    // a pulse of half a cfg_clk period between its edges
    write_layer_of("small");
    start_job(1'b0, 1'b0);
    bound = 0;
    while (wgt_index < 8 && bound < PROGRESS_LIMIT) begin
      @(posedge core_clk);
      bound++;
    end
    @(posedge cfg_clk);
    @(posedge core_clk);
    #(0.4 * core_period);
    core_rst_n = 1'b0;
    job_active = 1'b0;
    act_window = 1'b0;
    wgt_window = 1'b0;
    #(0.05 * core_period);
    if (s_act_tready || s_wgt_tready || m_out_tvalid) fail("stream handshake outputs did not fall at the short core reset");
    arm_out(0);
    #(0.5 * cfg_period - 1.05 * core_period);
    core_rst_n = 1'b1;
    load_case("small");
    arm_act(act_total);
    arm_wgt(wgt_total);
    cfg_wait(2);
    read_status(status);
    if ((status & CORE_RESET) == 0)
      fail($sformatf("STATUS 0x%08h after a core reset between cfg_clk edges lacks CORE_RESET", status));
    wait_core_flag_clear();
    read_status(status);
    if ((status & BUSY) != 0) fail($sformatf("STATUS 0x%08h: BUSY set after the short core reset", status));
    clear_status();

    // a core reset at every point of a start's crossing
    for (int step = 0; step < 24; step++)
      reset_around_start((0.8 + 0.1 * step) * cfg_period, (step % 2 == 0 ? 0.5 : 1.2) * cfg_period);
    $display("core reset around a start: %0d refused, %0d run after the reset, %0d abandoned", starts_refused,
             starts_run, starts_abandoned);

    resets_in_test_mode();

    // a full job afterwards
    load_case("small");
    arm_act(act_total);
    arm_wgt(wgt_total);
    write_layer_of("small");
    start_job(1'b0, 1'b0);
    finish_job('0, 1'b0);

    short_core_reset_sweep();
    stale_beats_after_reset();
    core_reset_after_errors();
  endtask

  // a start written after a cfg reset waits in the crossing while the job that ran through the reset finishes on its
  // copied layer (K 3), and then runs on the layer written after the reset (K 1)
  task automatic start_behind_running_job();
    logic [31:0] status;
    int bound;
    no_stalls();
    load_case("small");
    write_layer_of("small");
    clear_status();
    stream_hold[OUT] = 1'b1;
    start_job(1'b1, 1'b1);
    bound = 0;
    while ((act_window || wgt_window) && bound < PROGRESS_LIMIT) begin
      @(posedge core_clk);
      bound++;
    end
    if (act_window || wgt_window) fatal("start behind a running job: inputs of the first job not taken");
    cfg_reset_assert();
    cfg_wait(5);
    cfg_reset_release();

    write_layer_of("short_m5");
    cfg_write(ADDR_CONTROL, START);
    read_status(status);
    expect_equal("STATUS after a start behind the running job", status, BUSY);
    check_layer_of("short_m5");
    core_wait(300);
    stream_hold[OUT] = 1'b0;
    wait_streams();
    $display("start behind a running job: first job %s %s", case_name, errors == job_errors ? "pass" : "fail");

    load_case("short_m5");
    job_errors = errors;
    arm_act(act_total);
    arm_wgt(wgt_total);
    arm_out(out_total);
    act_window = 1'b1;
    wgt_window = 1'b1;
    last_transfer_cycle = core_cycle;
    start_cycle = core_cycle;
    job_active = 1'b1;
    bound = 0;
    do begin
      read_status(status);
      bound++;
    end while ((status & DONE) == 0 && bound < 50);
    expect_equal("STATUS at the DONE of the running job", status & (BUSY | DONE | START_REFUSED | ERROR_BITS), BUSY | DONE);
    cfg_write(ADDR_STATUS, DONE);
    finish_job('0, 1'b0);
    clear_status();
  endtask

  task automatic test_cfg_reset();
    logic [31:0] status;
    logic [31:0] value;
    int bound;
    no_stalls();
    load_case("small");
    write_layer_of("small");
    clear_status();
    cfg_write(ADDR_IRQ_ENABLE, START_REFUSED | DONE);
    start_job(1'b1, 1'b1);
    cfg_write(ADDR_CONTROL, 32'h1);
    read_status(status);
    if ((status & (BUSY | START_REFUSED)) != (BUSY | START_REFUSED))
      fail($sformatf("STATUS 0x%08h after a start while busy", status));
    cfg_wait(3);
    if (!cfg_irq) fail("cfg_irq low with START_REFUSED set and enabled");

    bound = 0;
    while (out_index < 1 && bound < PROGRESS_LIMIT) begin
      @(posedge core_clk);
      bound++;
    end
    if (out_index < 1) fatal("cfg_reset: no output beat");
    stream_hold[OUT] = 1'b1;
    cfg_reset_assert();
    cfg_wait(5);
    cfg_reset_release();

    cfg_check(ADDR_ID, ID_VALUE);
    for (int i = 0; i < 8; i++) cfg_check(layer_address[i], 0);
    cfg_check(ADDR_IRQ_ENABLE, 0);
    read_status(status);
    expect_equal("STATUS after cfg reset", status, 0);
    if (cfg_irq) fail("cfg_irq high after cfg reset");

    stream_hold[OUT] = 1'b0;
    wait_streams();
    port_cycles = out_done_cycle - start_cycle;
    bound = 0;
    do begin
      read_status(status);
      bound++;
    end while ((status & DONE) == 0 && bound < 50);
    if ((status & DONE) == 0) fail("DONE of the job that ran through the cfg reset never appeared");
    expect_equal("error bits of the job that ran through the cfg reset", status & ERROR_BITS, job_words[12]);
    cfg_read(ADDR_MATCHED_MACS, value);
    expect_equal("MATCHED_MACS of the job that ran through the cfg reset", value, job_words[13]);
    $display("job %s across cfg reset: %s", case_name, errors == job_errors ? "pass" : "fail");
    clear_status();

    // a start written after the cfg reset waits for the job that ran through it
    write_layer_of("small");
    start_job(1'b1, 1'b1);
    bound = 0;
    while (out_index < 1 && bound < PROGRESS_LIMIT) begin
      @(posedge core_clk);
      bound++;
    end
    if (out_index < 1) fatal("cfg_reset: no output beat before the second cfg reset");
    stream_hold[OUT] = 1'b1;
    cfg_reset_assert();
    cfg_wait(5);
    cfg_reset_release();
    write_layer_of("small");
    cfg_write(ADDR_CONTROL, 32'h1);
    read_status(status);
    expect_equal("STATUS after a start behind the job that ran through the cfg reset", status, BUSY);

    // FLUSH set while the start waits drops no beat of the waiting job
    cfg_write(ADDR_CONTROL, FLUSH);

    stream_hold[OUT] = 1'b0;
    wait_streams();
    $display("first job %s across cfg reset: outputs %s", case_name, errors == job_errors ? "pass" : "fail");
    job_errors = errors;
    arm_act(act_total);
    arm_wgt(wgt_total);
    arm_out(out_total);
    act_window = 1'b1;
    wgt_window = 1'b1;
    last_transfer_cycle = core_cycle;
    start_cycle = core_cycle;
    job_active = 1'b1;
    bound = 0;
    do begin
      read_status(status);
      bound++;
    end while ((status & DONE) == 0 && bound < 50);
    if ((status & DONE) == 0) fail("DONE of the first job never appeared with a start waiting behind it");
    expect_equal("STATUS at the DONE of the first job, with the second started", status & (BUSY | DONE | ERROR_BITS),
                 BUSY | DONE);
    cfg_write(ADDR_STATUS, DONE);
    read_status(status);
    expect_equal("STATUS after clearing the DONE of the first job", status & (BUSY | DONE), BUSY);
    finish_job('0, 1'b0);
    clear_status();
    cfg_check(ADDR_CONTROL, FLUSH);
    cfg_write(ADDR_CONTROL, 0);

    run_case("small", 1'b0);
    start_behind_running_job();
  endtask

  // layer fields: kernel, stride, width, chunks, rows
  task automatic try_layer(input int kernel, input int stride, input int in_width, input int in_chunks,
                           input int out_rows, input bit legal);
    logic [31:0] status;
    write_layer(in_width, in_chunks, kernel, stride, out_rows);
    clear_status();
    if (legal) begin
      wgt_window = 1'b1;
      arm_wgt(1);
    end
    cfg_write(ADDR_CONTROL, 32'h1);
    read_status(status);
    if (!legal) begin
      if ((status & (START_REFUSED | CONFIG_ERROR | BUSY)) != (START_REFUSED | CONFIG_ERROR))
        fail($sformatf("K %0d S %0d IN_WIDTH %0d IN_CHUNKS %0d OUT_ROWS %0d: STATUS 0x%08h, expected a refused start",
                       kernel, stride, in_width, in_chunks, out_rows, status));
      return;
    end

    if ((status & (START_REFUSED | CONFIG_ERROR | BUSY)) != BUSY)
      fail($sformatf("K %0d S %0d IN_WIDTH %0d IN_CHUNKS %0d OUT_ROWS %0d: STATUS 0x%08h, expected a running job",
                     kernel, stride, in_width, in_chunks, out_rows, status));
    core_wait(100);
    if (wgt_index != 1) fail("legal layer: the first weight beat was not accepted");
    cfg_write(ADDR_CONTROL, 32'h1);
    read_status(status);
    if ((status & (START_REFUSED | CONFIG_ERROR | BUSY)) != (START_REFUSED | BUSY))
      fail($sformatf("STATUS 0x%08h after a start while busy, expected BUSY and START_REFUSED", status));
    core_reset_assert();
    core_wait(20);
    core_reset_release();
    wait_core_flag_clear();
    clear_status();
  endtask

  task automatic test_registers();
    logic [31:0] status;
    logic [31:0] value;
    logic [15:0] unmapped [16] = '{16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h0006, 16'h0007, 16'h0009, 16'h0011,
                                   16'h002F, 16'h0040, 16'h0044, 16'h0050, 16'h0104, 16'h1010, 16'h8004, 16'hFFFC};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    no_stalls();

    // identification and reset values
    cfg_read(ADDR_ID, value);
    expect_equal("ID[31:16]", value[31:16], 32'h5CE0);
    expect_equal("ID[7:0] (LANES)", value[7:0], LANES);
    expect_equal("ID", value, ID_VALUE);
    for (int i = 0; i < 8; i++) cfg_check(layer_address[i], 0);
    cfg_check(ADDR_IRQ_ENABLE, 0);
    cfg_check(ADDR_CONTROL, 0);
    cfg_check(ADDR_CYCLES, 0);
    cfg_check(ADDR_MATCHED_MACS, 0);
    cfg_check(ADDR_STALL_CYCLES, 0);
    cfg_check(ADDR_MAC_CYCLES, 0);
    read_status(status);
    expect_equal("STATUS after reset", status, 0);

    // field widths
    foreach (patterns[p]) begin
      for (int i = 0; i < 8; i++) cfg_write(layer_address[i], patterns[p] ^ (32'h1 << i));
      for (int i = 0; i < 8; i++) cfg_check(layer_address[i], (patterns[p] ^ (32'h1 << i)) & layer_mask[i]);
      cfg_write(ADDR_IRQ_ENABLE, patterns[p]);
      cfg_check(ADDR_IRQ_ENABLE, patterns[p] & STICKY_BITS);
    end
    for (int i = 0; i < 8; i++) cfg_write(layer_address[i], 0);
    cfg_write(ADDR_CONTROL, ~(START | FLUSH));
    cfg_check(ADDR_CONTROL, 0);
    cfg_write(ADDR_CONTROL, ~START);
    cfg_check(ADDR_CONTROL, FLUSH);
    cfg_write(ADDR_CONTROL, 0);
    cfg_check(ADDR_CONTROL, 0);
    read_status(status);
    expect_equal("STATUS after writing CONTROL without START", status, 0);

    // unmapped and misaligned addresses, with a layer that would refuse any start
    foreach (unmapped[i]) begin
      cfg_write(unmapped[i], 32'hFFFF_FFFF);
      cfg_check(unmapped[i], 0);
    end
    for (int i = 0; i < 8; i++) cfg_check(layer_address[i], 0);
    cfg_check(ADDR_IRQ_ENABLE, 0);
    read_status(status);
    expect_equal("STATUS after writes to unmapped addresses", status, 0);

    // a weight beat offered while idle waits
    load_case("small");
    arm_wgt(wgt_total);
    core_wait(100);
    if (wgt_index != 0) fail("weight beat accepted with no job");

    // each legality rule
    try_layer(0, 1, 8, 1, 1, 1'b0);
    try_layer(2, 1, 8, 1, 1, 1'b0);
    try_layer(4, 1, 8, 1, 1, 1'b0);
    try_layer(6, 1, 8, 1, 1, 1'b0);
    try_layer(3, 0, 8, 1, 1, 1'b0);
    try_layer(3, 3, 8, 1, 1, 1'b0);
    try_layer(3, 1, 8, 0, 1, 1'b0);
    try_layer(5, 1, 4, 1, 1, 1'b0);
    try_layer(3, 1, 8, 1, 0, 1'b0);
    try_layer(3, 1, 33, 2, 1, 1'b0);
    try_layer(1, 2, 86, 1, 1, 1'b0);
    try_layer(1, 1, 1, 65, 1, 1'b0);
    try_layer(3, 1, 3, 8, 1, 1'b0);
    try_layer(5, 1, 5, 3, 1, 1'b0);
    try_layer(7, 1, 7, 2, 1, 1'b0);

    // W1C, with CONFIG_ERROR and START_REFUSED set by the last refusal
    cfg_write(ADDR_STATUS, 32'h0);
    read_status(status);
    expect_equal("STATUS after writing 0", status, START_REFUSED | CONFIG_ERROR);
    cfg_write(ADDR_STATUS, CONFIG_ERROR);
    read_status(status);
    expect_equal("STATUS after clearing CONFIG_ERROR", status, START_REFUSED);

    // interrupt
    cfg_wait(3);
    if (cfg_irq) fail("cfg_irq high with IRQ_ENABLE clear");
    cfg_write(ADDR_IRQ_ENABLE, START_REFUSED);
    cfg_wait(3);
    if (!cfg_irq) fail("cfg_irq low with START_REFUSED set and enabled");
    cfg_write(ADDR_IRQ_ENABLE, STICKY_BITS & ~START_REFUSED);
    cfg_wait(3);
    if (cfg_irq) fail("cfg_irq high with START_REFUSED set but not enabled");
    cfg_write(ADDR_IRQ_ENABLE, START_REFUSED);
    cfg_wait(3);
    if (!cfg_irq) fail("cfg_irq low with START_REFUSED enabled again");
    cfg_write(ADDR_STATUS, START_REFUSED);
    cfg_wait(3);
    if (cfg_irq) fail("cfg_irq high after START_REFUSED was cleared");
    read_status(status);
    expect_equal("STATUS after clearing START_REFUSED", status, 0);
    cfg_write(ADDR_IRQ_ENABLE, 0);

    // legal limits start a job, which a core reset then abandons
    try_layer(3, 1, 32, 2, 1, 1'b1);
    try_layer(1, 2, 85, 1, 1, 1'b1);
    try_layer(1, 1, 1, 64, 1, 1'b1);
    try_layer(5, 2, 5, 2, 1, 1'b1);
    try_layer(7, 1, 7, 1, 1, 1'b1);

    // CORE_RESET is set in every cycle of a core reset, so a clear meets a set
    core_reset_assert();
    cfg_wait(4);
    cfg_write(ADDR_STATUS, CORE_RESET);
    read_status(status);
    if ((status & CORE_RESET) == 0) fail("CORE_RESET cleared although the core was still in reset");
    core_reset_release();
    wait_core_flag_clear();
    cfg_write(ADDR_STATUS, CORE_RESET);
    read_status(status);
    expect_equal("STATUS after clearing CORE_RESET", status, 0);

    // a start while busy, layer writes during a job, and a weight beat offered early
    load_case("small");
    arm_wgt(wgt_total);
    core_wait(50);
    if (wgt_index != 0) fail("weight beat accepted before the start");
    write_layer_of("small");
    cfg_write(ADDR_IRQ_ENABLE, DONE);
    start_job(1'b1, 1'b0);
    cfg_write(ADDR_CONTROL, 32'h1);
    read_status(status);
    if ((status & (BUSY | START_REFUSED | CONFIG_ERROR)) != (BUSY | START_REFUSED))
      fail($sformatf("STATUS 0x%08h after a start while busy", status));
    write_layer_of("short_m3");
    while (wgt_window) @(posedge core_clk);
    load_weights("short_m3");
    arm_wgt(wgt_total);
    if (cfg_irq) fail("cfg_irq high before DONE");
    finish_job(START_REFUSED, 1'b0);
    cfg_wait(3);
    if (!cfg_irq) fail("cfg_irq low with DONE set and enabled");
    if (wgt_index != 0) fail("weight beat of the next job accepted outside its weight phase");
    clear_status();
    cfg_wait(3);
    if (cfg_irq) fail("cfg_irq high after DONE was cleared");
    cfg_write(ADDR_IRQ_ENABLE, 0);
    check_layer_of("short_m3");

    load_case("short_m3");
    start_job(1'b1, 1'b0);
    finish_job('0, 1'b0);
    clear_status();
  endtask

  // main
  initial begin : main
    string test = "";
    int seed = 1;
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test)) fatal("no +test given");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    power_up();
    case (test)
      "workload": test_workload();
      "random": test_random(seed);
      "back_to_back": test_back_to_back();
      "short_pass": test_short_pass();
      "backpressure": test_backpressure();
      "weight_overflow": test_weight_overflow();
      "saturation": begin
        no_stalls();
        run_case("saturation", 1'b0);
      end
      "errors": test_errors();
      "next_job_errors": test_next_job_errors();
      "core_reset": test_core_reset();
      "core_reset_after_errors": core_reset_after_errors();
      "cfg_reset": test_cfg_reset();
      "stale_beats_after_reset": stale_beats_after_reset();
      "short_core_reset": short_core_reset_sweep();
      "start_behind_running_job": start_behind_running_job();
      "registers": test_registers();
      default: fatal($sformatf("unknown test %s", test));
    endcase
    core_wait(20);
    if (errors != 0) $display("BENCH FAIL (%0d errors)", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
