// Etawah-WLR top-level testbench

`timescale 1ns / 1ps

module wlr_tb;
  import wlr_tb_pkg::*;

  real clk_period = 1.0;

  // Host ports
  logic         host_req_valid;
  logic         host_req_ready;
  logic         host_req_write;
  logic [27:0]  host_req_addr;
  logic [7:0]   host_req_tag;
  logic [511:0] host_req_data;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [7:0]   host_rsp_tag;
  logic [511:0] host_rsp_data;
  logic         host_rsp_error;
  logic [1:0]   host_cpl_valid;
  logic         host_cpl_ready;
  logic [15:0]  host_cpl_tag;

  // Media ports, one element a channel
  logic         media_cmd_valid [CHANNELS];
  logic [1:0]   media_cmd_op [CHANNELS];
  logic [27:0]  media_cmd_addr [CHANNELS];
  logic [5:0]   media_cmd_tag [CHANNELS];
  logic         media_cmd_beat [CHANNELS];
  logic [255:0] media_cmd_data [CHANNELS];
  logic         media_cmd_credit [CHANNELS];
  logic         media_rsp_valid [CHANNELS];
  logic [5:0]   media_rsp_tag [CHANNELS];
  logic         media_rsp_beat [CHANNELS];
  logic [255:0] media_rsp_data [CHANNELS];
  logic         media_rsp_error [CHANNELS];
  logic         media_rsp_credit [CHANNELS];
  logic         media_dead_valid [CHANNELS];
  logic [27:0]  media_dead_addr [CHANNELS];
  logic         media_dead_credit [CHANNELS];

  // Scan, held off in functional mode
  logic        scan_en = 1'b0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

  // Drive TMS and TDI from the module
  // The test class writes tms and tdi, but Verilator does not wake continuous logic on a write made in a class
  // method. A netlist, where TMS passes through gates before its flop, would then step one TCK cycle late, so
  // the pins are copied here 1 ns after each falling edge of TCK.
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;

  always @(negedge tck) begin
    #1.0;
    tap_tms = tms;
    tap_tdi = tdi;
  end

  // Drive the resets and the register port from the module
  // The test class changes these on clock edges of their own domain, so each group is copied shortly after every
  // edge of that clock, for the same reason as TMS and TDI.
  logic pin_rst_n = 1'b0;
  logic pin_reg_rst_n = 1'b0;
  logic pin_trst_n = 1'b0;
  logic pin_test_mode = 1'b0;
  logic pin_reg_req = 1'b0;
  logic pin_reg_write = 1'b0;
  logic [11:0] pin_reg_addr = '0;
  logic [31:0] pin_reg_wdata = '0;

  always @(clk) begin
    #0.1;
    pin_rst_n = rst_n;
    pin_test_mode = test_mode;
  end

  always @(reg_clk) begin
    #0.1;
    pin_reg_rst_n = reg_rst_n;
    pin_reg_req = reg_req;
    pin_reg_write = reg_write;
    pin_reg_addr = reg_addr;
    pin_reg_wdata = reg_wdata;
  end

  always @(tck) begin
    #0.1;
    pin_trst_n = trst_n;
  end

  // Copy trst_n on clk edges as well while a test times it in clk cycles
  always @(clk) begin
    #0.1;
    if (trst_by_clk) pin_trst_n = trst_n;
  end

  wlr_top dut (
    .clk                (clk),
    .rst_n              (pin_rst_n),
    .host_req_valid     (host_req_valid),
    .host_req_ready     (host_req_ready),
    .host_req_write     (host_req_write),
    .host_req_addr      (host_req_addr),
    .host_req_tag       (host_req_tag),
    .host_req_data      (host_req_data),
    .host_rsp_valid     (host_rsp_valid),
    .host_rsp_ready     (host_rsp_ready),
    .host_rsp_tag       (host_rsp_tag),
    .host_rsp_data      (host_rsp_data),
    .host_rsp_error     (host_rsp_error),
    .host_cpl_valid     (host_cpl_valid),
    .host_cpl_ready     (host_cpl_ready),
    .host_cpl_tag       (host_cpl_tag),
    .media0_cmd_valid   (media_cmd_valid[0]),
    .media0_cmd_op      (media_cmd_op[0]),
    .media0_cmd_addr    (media_cmd_addr[0]),
    .media0_cmd_tag     (media_cmd_tag[0]),
    .media0_cmd_beat    (media_cmd_beat[0]),
    .media0_cmd_data    (media_cmd_data[0]),
    .media0_cmd_credit  (media_cmd_credit[0]),
    .media0_rsp_valid   (media_rsp_valid[0]),
    .media0_rsp_tag     (media_rsp_tag[0]),
    .media0_rsp_beat    (media_rsp_beat[0]),
    .media0_rsp_data    (media_rsp_data[0]),
    .media0_rsp_error   (media_rsp_error[0]),
    .media0_rsp_credit  (media_rsp_credit[0]),
    .media0_dead_valid  (media_dead_valid[0]),
    .media0_dead_addr   (media_dead_addr[0]),
    .media0_dead_credit (media_dead_credit[0]),
    .media1_cmd_valid   (media_cmd_valid[1]),
    .media1_cmd_op      (media_cmd_op[1]),
    .media1_cmd_addr    (media_cmd_addr[1]),
    .media1_cmd_tag     (media_cmd_tag[1]),
    .media1_cmd_beat    (media_cmd_beat[1]),
    .media1_cmd_data    (media_cmd_data[1]),
    .media1_cmd_credit  (media_cmd_credit[1]),
    .media1_rsp_valid   (media_rsp_valid[1]),
    .media1_rsp_tag     (media_rsp_tag[1]),
    .media1_rsp_beat    (media_rsp_beat[1]),
    .media1_rsp_data    (media_rsp_data[1]),
    .media1_rsp_error   (media_rsp_error[1]),
    .media1_rsp_credit  (media_rsp_credit[1]),
    .media1_dead_valid  (media_dead_valid[1]),
    .media1_dead_addr   (media_dead_addr[1]),
    .media1_dead_credit (media_dead_credit[1]),
    .media2_cmd_valid   (media_cmd_valid[2]),
    .media2_cmd_op      (media_cmd_op[2]),
    .media2_cmd_addr    (media_cmd_addr[2]),
    .media2_cmd_tag     (media_cmd_tag[2]),
    .media2_cmd_beat    (media_cmd_beat[2]),
    .media2_cmd_data    (media_cmd_data[2]),
    .media2_cmd_credit  (media_cmd_credit[2]),
    .media2_rsp_valid   (media_rsp_valid[2]),
    .media2_rsp_tag     (media_rsp_tag[2]),
    .media2_rsp_beat    (media_rsp_beat[2]),
    .media2_rsp_data    (media_rsp_data[2]),
    .media2_rsp_error   (media_rsp_error[2]),
    .media2_rsp_credit  (media_rsp_credit[2]),
    .media2_dead_valid  (media_dead_valid[2]),
    .media2_dead_addr   (media_dead_addr[2]),
    .media2_dead_credit (media_dead_credit[2]),
    .media3_cmd_valid   (media_cmd_valid[3]),
    .media3_cmd_op      (media_cmd_op[3]),
    .media3_cmd_addr    (media_cmd_addr[3]),
    .media3_cmd_tag     (media_cmd_tag[3]),
    .media3_cmd_beat    (media_cmd_beat[3]),
    .media3_cmd_data    (media_cmd_data[3]),
    .media3_cmd_credit  (media_cmd_credit[3]),
    .media3_rsp_valid   (media_rsp_valid[3]),
    .media3_rsp_tag     (media_rsp_tag[3]),
    .media3_rsp_beat    (media_rsp_beat[3]),
    .media3_rsp_data    (media_rsp_data[3]),
    .media3_rsp_error   (media_rsp_error[3]),
    .media3_rsp_credit  (media_rsp_credit[3]),
    .media3_dead_valid  (media_dead_valid[3]),
    .media3_dead_addr   (media_dead_addr[3]),
    .media3_dead_credit (media_dead_credit[3]),
    .reg_clk            (reg_clk),
    .reg_rst_n          (pin_reg_rst_n),
    .reg_req            (pin_reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (pin_reg_write),
    .reg_addr           (pin_reg_addr),
    .reg_wdata          (pin_reg_wdata),
    .reg_rdata          (reg_rdata),
    .tck                (tck),
    .trst_n             (pin_trst_n),
    .tms                (tap_tms),
    .tdi                (tap_tdi),
    .tdo                (tdo),
    .test_mode          (pin_test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  wlr_tb_host u_host (
    .clk            (clk),
    .rst_n          (pin_rst_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_addr  (host_req_addr),
    .host_req_tag   (host_req_tag),
    .host_req_data  (host_req_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_error (host_rsp_error),
    .host_cpl_valid (host_cpl_valid),
    .host_cpl_ready (host_cpl_ready),
    .host_cpl_tag   (host_cpl_tag)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_media
    wlr_tb_media #(.CHANNEL(c)) u_media (
      .clk         (clk),
      .rst_n       (pin_rst_n),
      .cmd_valid   (media_cmd_valid[c]),
      .cmd_op      (media_cmd_op[c]),
      .cmd_addr    (media_cmd_addr[c]),
      .cmd_tag     (media_cmd_tag[c]),
      .cmd_beat    (media_cmd_beat[c]),
      .cmd_data    (media_cmd_data[c]),
      .cmd_credit  (media_cmd_credit[c]),
      .rsp_valid   (media_rsp_valid[c]),
      .rsp_tag     (media_rsp_tag[c]),
      .rsp_beat    (media_rsp_beat[c]),
      .rsp_data    (media_rsp_data[c]),
      .rsp_error   (media_rsp_error[c]),
      .rsp_credit  (media_rsp_credit[c]),
      .dead_valid  (media_dead_valid[c]),
      .dead_addr   (media_dead_addr[c]),
      .dead_credit (media_dead_credit[c])
    );
  end

  wlr_tb_regs u_regs (
    .reg_clk   (reg_clk),
    .reg_rst_n (pin_reg_rst_n),
    .reg_req   (pin_reg_req),
    .reg_ack   (reg_ack)
  );

  wlr_tb_tap u_tap (
    .tck    (tck),
    .trst_n (pin_trst_n),
    .tdo    (tdo)
  );

  // Generate the three clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.3;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // Stretch one low phase of TCK when a test asks
  // TCK is asynchronous to the other clocks, but the generators keep fixed phases. A test that races the
  // domains moves TCK's phase this way.
  initial begin
    #0.7;
    forever begin
      #10.0 tck = ~tck;
      if (!tck && tck_stretch_ns > 0.0) begin
        #(tck_stretch_ns);
        tck_stretch_ns = 0.0;
      end
    end
  end

  // Count core cycles
  // The count changes on the falling edge, so every process sees one value at a rising edge.
  always @(negedge clk) cycle++;

  string test_name;
  int seed = 1;
  longint watchdog_cycles = 300000;
  wlr_tb_test test;

  task automatic finish_run();
    if (errors == 0) begin
      $display("wlr_tb: %s finished after %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("wlr_tb: %s finished after %0d cycles with %0d errors", test_name, cycle, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "mixed";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    // Move the media's first command credit after a core reset; edge 4 must fail the credit checks
    void'($value$plusargs("command_credit_edge=%d", command_credit_edge));
    verbose = $test$plusargs("verbose");
    seed_random(seed);
    $display("wlr_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    if (command_credit_edge != COMMAND_CREDIT_EDGE) begin
      $display("wlr_tb: media returns command credits from edge %0d after a core reset, the interface's edge is %0d",
               command_credit_edge, COMMAND_CREDIT_EDGE);
    end
    test = new;
    test.run(test_name);
    finish_run();
  end

  // Stop a hung or failing run
  initial begin
    repeat (watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  always @(posedge clk) begin
    if (errors > error_limit) begin
      $display("wlr_tb: stopping after %0d errors", errors);
      finish_run();
    end
  end

endmodule

