// Ports of wlr_top for the own netlist testbenches

  // Clocks and resets
  logic clk = 1'b0;
  logic rst_n;
  logic reg_clk = 1'b0;
  logic reg_rst_n;
  logic tck = 1'b0;
  logic trst_n;

  // Host port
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
  logic         media_cmd_valid [4];
  logic [1:0]   media_cmd_op [4];
  logic [27:0]  media_cmd_addr [4];
  logic [5:0]   media_cmd_tag [4];
  logic         media_cmd_beat [4];
  logic [255:0] media_cmd_data [4];
  logic         media_cmd_credit [4];
  logic         media_rsp_valid [4];
  logic [5:0]   media_rsp_tag [4];
  logic         media_rsp_beat [4];
  logic [255:0] media_rsp_data [4];
  logic         media_rsp_error [4];
  logic         media_rsp_credit [4];
  logic         media_dead_valid [4];
  logic [27:0]  media_dead_addr [4];
  logic         media_dead_credit [4];

  // Register port, TAP and scan
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        test_mode;
  logic        scan_en;
  logic [47:0] scan_in;
  logic [47:0] scan_out;

  wlr_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .host_req_valid    (host_req_valid),
    .host_req_ready    (host_req_ready),
    .host_req_write    (host_req_write),
    .host_req_addr     (host_req_addr),
    .host_req_tag      (host_req_tag),
    .host_req_data     (host_req_data),
    .host_rsp_valid    (host_rsp_valid),
    .host_rsp_ready    (host_rsp_ready),
    .host_rsp_tag      (host_rsp_tag),
    .host_rsp_data     (host_rsp_data),
    .host_rsp_error    (host_rsp_error),
    .host_cpl_valid    (host_cpl_valid),
    .host_cpl_ready    (host_cpl_ready),
    .host_cpl_tag      (host_cpl_tag),
    .media0_cmd_valid  (media_cmd_valid[0]),
    .media0_cmd_op     (media_cmd_op[0]),
    .media0_cmd_addr   (media_cmd_addr[0]),
    .media0_cmd_tag    (media_cmd_tag[0]),
    .media0_cmd_beat   (media_cmd_beat[0]),
    .media0_cmd_data   (media_cmd_data[0]),
    .media0_cmd_credit (media_cmd_credit[0]),
    .media0_rsp_valid  (media_rsp_valid[0]),
    .media0_rsp_tag    (media_rsp_tag[0]),
    .media0_rsp_beat   (media_rsp_beat[0]),
    .media0_rsp_data   (media_rsp_data[0]),
    .media0_rsp_error  (media_rsp_error[0]),
    .media0_rsp_credit (media_rsp_credit[0]),
    .media0_dead_valid (media_dead_valid[0]),
    .media0_dead_addr  (media_dead_addr[0]),
    .media0_dead_credit(media_dead_credit[0]),
    .media1_cmd_valid  (media_cmd_valid[1]),
    .media1_cmd_op     (media_cmd_op[1]),
    .media1_cmd_addr   (media_cmd_addr[1]),
    .media1_cmd_tag    (media_cmd_tag[1]),
    .media1_cmd_beat   (media_cmd_beat[1]),
    .media1_cmd_data   (media_cmd_data[1]),
    .media1_cmd_credit (media_cmd_credit[1]),
    .media1_rsp_valid  (media_rsp_valid[1]),
    .media1_rsp_tag    (media_rsp_tag[1]),
    .media1_rsp_beat   (media_rsp_beat[1]),
    .media1_rsp_data   (media_rsp_data[1]),
    .media1_rsp_error  (media_rsp_error[1]),
    .media1_rsp_credit (media_rsp_credit[1]),
    .media1_dead_valid (media_dead_valid[1]),
    .media1_dead_addr  (media_dead_addr[1]),
    .media1_dead_credit(media_dead_credit[1]),
    .media2_cmd_valid  (media_cmd_valid[2]),
    .media2_cmd_op     (media_cmd_op[2]),
    .media2_cmd_addr   (media_cmd_addr[2]),
    .media2_cmd_tag    (media_cmd_tag[2]),
    .media2_cmd_beat   (media_cmd_beat[2]),
    .media2_cmd_data   (media_cmd_data[2]),
    .media2_cmd_credit (media_cmd_credit[2]),
    .media2_rsp_valid  (media_rsp_valid[2]),
    .media2_rsp_tag    (media_rsp_tag[2]),
    .media2_rsp_beat   (media_rsp_beat[2]),
    .media2_rsp_data   (media_rsp_data[2]),
    .media2_rsp_error  (media_rsp_error[2]),
    .media2_rsp_credit (media_rsp_credit[2]),
    .media2_dead_valid (media_dead_valid[2]),
    .media2_dead_addr  (media_dead_addr[2]),
    .media2_dead_credit(media_dead_credit[2]),
    .media3_cmd_valid  (media_cmd_valid[3]),
    .media3_cmd_op     (media_cmd_op[3]),
    .media3_cmd_addr   (media_cmd_addr[3]),
    .media3_cmd_tag    (media_cmd_tag[3]),
    .media3_cmd_beat   (media_cmd_beat[3]),
    .media3_cmd_data   (media_cmd_data[3]),
    .media3_cmd_credit (media_cmd_credit[3]),
    .media3_rsp_valid  (media_rsp_valid[3]),
    .media3_rsp_tag    (media_rsp_tag[3]),
    .media3_rsp_beat   (media_rsp_beat[3]),
    .media3_rsp_data   (media_rsp_data[3]),
    .media3_rsp_error  (media_rsp_error[3]),
    .media3_rsp_credit (media_rsp_credit[3]),
    .media3_dead_valid (media_dead_valid[3]),
    .media3_dead_addr  (media_dead_addr[3]),
    .media3_dead_credit(media_dead_credit[3]),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
