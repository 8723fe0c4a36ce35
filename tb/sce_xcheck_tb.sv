`timescale 1ns/1ps

module sce_xcheck_tb;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [127:0] s_act_tdata = '0;
  logic s_act_tvalid = 1'b0;
  logic s_act_tready;
  logic s_act_tlast = 1'b0;
  logic [127:0] m_out_tdata;
  logic m_out_tvalid;
  logic m_out_tready = 1'b1;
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

  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  bit checking = 1'b0;
  int faults = 0;
  logic [6:0] reported = '0;

  // each output is reported once, at its first unknown sample
  task automatic check_one(input int index, input string name, input logic unknown_now);
    if (unknown_now && !reported[index]) begin
      reported[index] = 1'b1;
      faults++;
      $display("xcheck: %s is X or Z at %0t ps", name, $time);
    end
  endtask

  task automatic check_outputs();
    check_one(0, "s_act_tready", $isunknown(s_act_tready));
    check_one(1, "s_wgt_tready", $isunknown(s_wgt_tready));
    check_one(2, "m_out_tvalid", $isunknown(m_out_tvalid));
    check_one(3, "m_out_tlast", $isunknown(m_out_tlast));
    check_one(4, "cfg_ack", $isunknown(cfg_ack));
    check_one(5, "cfg_irq", $isunknown(cfg_irq));
    check_one(6, "cfg_rdata", $isunknown(cfg_rdata));
  endtask

  always @(posedge core_clk) if (checking) check_outputs();
  always @(negedge core_clk) if (checking) check_outputs();
  always @(posedge cfg_clk) if (checking) check_outputs();

  task automatic cfg_read(input logic [15:0] address);
    @(posedge cfg_clk);
    #0.3;
    cfg_req = 1'b1;
    cfg_addr = address;
    repeat (64) begin
      @(posedge cfg_clk);
      if (cfg_ack === 1'b1) break;
    end
    if (cfg_ack !== 1'b1) begin
      faults++;
      $display("xcheck: no cfg_ack for a read of 0x%04h", address);
    end
    #0.3;
    cfg_req = 1'b0;
    cfg_addr = '0;
  endtask

  initial begin
    repeat (40) @(posedge core_clk);
    #0.4;
    core_rst_n = 1'b1;
    @(posedge cfg_clk);
    #4.0;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    repeat (6) @(posedge cfg_clk);
    cfg_read(16'h0000);
    cfg_read(16'h0008);
    repeat (4) @(posedge cfg_clk);
    if (faults == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL (%0d faults)", faults);
    $finish;
  end

endmodule
