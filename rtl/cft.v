// Connection-ID flow tracker of one 400GbE port.
module cft #(
  parameter FEISTEL_UNROLL = 2          // 2, with each round pair used twice, or 4
) (
  input  wire         clk,
  input  wire         hclk,
  input  wire         rst_n,
  input  wire         hresetn,

  // West edge
  input  wire         hdr_valid,
  output wire         hdr_ready,
  input  wire [511:0] hdr_data,
  input  wire [31:0]  hdr_side,
  input  wire [575:0] pay_in,

  // East edge
  output wire [575:0] pay_out,
  output wire         vrd_valid,
  output wire [95:0]  vrd_data,

  // North edge, AHB-Lite
  input  wire         hsel,
  input  wire [11:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire         hreadyout,
  output wire         hresp,
  output wire [31:0]  hrdata,

  // South edge, scan
  // Read only by the scan chains, which are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  wire [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [15:0]  scan_out,
  input  wire         scan_en,
  input  wire         test_mode
);

  // CORE RESET
  // In test mode the pin drives the core flops directly, so that scan can
  // control the reset.
  wire rst_sync_n;
  wire rst_core_n = test_mode ? rst_n : rst_sync_n;

  cft_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // The chains are stitched after placement and drive these pins then.
  assign scan_out = 16'd0;

  // CONTROL
  wire       phase;
  wire       accept;
  wire       init_busy;
  wire [7:0] init_row;
  wire       core_ready;
  wire [8:0] tick_now;

  // CONFIGURATION
  wire         cfg_enable;
  wire [15:0]  cfg_service_port;
  wire [7:0]   cfg_timeout;
  wire [23:0]  cfg_tick;
  wire [4:0]   cfg_len0;
  wire [4:0]   cfg_len1;
  wire [4:0]   cfg_len2;
  wire [127:0] cfg_key0;
  wire [127:0] cfg_key1;
  wire [127:0] cfg_key2;

  cft_ctrl u_ctrl (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .hdr_valid  (hdr_valid),
    .cfg_tick   (cfg_tick),
    .phase      (phase),
    .hdr_ready  (hdr_ready),
    .accept     (accept),
    .init_busy  (init_busy),
    .init_row   (init_row),
    .core_ready (core_ready),
    .tick_now   (tick_now)
  );

  // S0 PORT REGISTER
  wire         s0_valid;
  wire [511:0] s0_data;
  wire [31:0]  s0_side;

  cft_hdr_port u_hdr_port (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .accept     (accept),
    .hdr_data   (hdr_data),
    .hdr_side   (hdr_side),
    .s0_valid   (s0_valid),
    .s0_data    (s0_data),
    .s0_side    (s0_side)
  );

  // S1 TO S3 PARSING
  wire         x_valid;
  wire [3:0]   x_code;
  wire [31:0]  x_side;
  wire [1:0]   x_setting;
  wire [4:0]   x_cid_len;
  wire [159:0] x_cid;
  wire [127:0] x_src;
  wire [127:0] x_dst;
  wire [15:0]  x_sport;
  wire [15:0]  x_dport;
  wire         x_v6;
  wire         x_decodable;
  wire [63:0]  x_left;
  wire [63:0]  x_right;
  wire [63:0]  x_left_mask;
  wire [63:0]  x_right_mask;
  wire [127:0] x_key;

  cft_extract u_extract (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .s0_valid         (s0_valid),
    .s0_data          (s0_data),
    .s0_side          (s0_side),
    .cfg_enable       (cfg_enable),
    .cfg_service_port (cfg_service_port),
    .cfg_len0         (cfg_len0),
    .cfg_len1         (cfg_len1),
    .cfg_len2         (cfg_len2),
    .cfg_key0         (cfg_key0),
    .cfg_key1         (cfg_key1),
    .cfg_key2         (cfg_key2),
    .x_valid          (x_valid),
    .x_code           (x_code),
    .x_side           (x_side),
    .x_setting        (x_setting),
    .x_cid_len        (x_cid_len),
    .x_cid            (x_cid),
    .x_src            (x_src),
    .x_dst            (x_dst),
    .x_sport          (x_sport),
    .x_dport          (x_dport),
    .x_v6             (x_v6),
    .x_decodable      (x_decodable),
    .x_left           (x_left),
    .x_right          (x_right),
    .x_left_mask      (x_left_mask),
    .x_right_mask     (x_right_mask),
    .x_key            (x_key)
  );

  // S4 HASHES
  wire [8:0]  cid_set;
  wire [26:0] cid_tag;
  wire [8:0]  tup_set;
  wire [19:0] tup_tag;

  cft_hash u_hash (
    .x_cid     (x_cid),
    .x_cid_len (x_cid_len),
    .x_src     (x_src),
    .x_dst     (x_dst),
    .x_sport   (x_sport),
    .x_dport   (x_dport),
    .x_v6      (x_v6),
    .cid_set   (cid_set),
    .cid_tag   (cid_tag),
    .tup_set   (tup_set),
    .tup_tag   (tup_tag)
  );

  // S4 AND S5 SERVER-ID DECODE
  wire [8:0]  map_index;
  wire        d_decoded;
  wire [15:0] d_sid;

  cft_sid_decode #(
    .FEISTEL_UNROLL (FEISTEL_UNROLL)
  ) u_sid_decode (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .x_valid      (x_valid),
    .x_decodable  (x_decodable),
    .x_left       (x_left),
    .x_right      (x_right),
    .x_left_mask  (x_left_mask),
    .x_right_mask (x_right_mask),
    .x_key        (x_key),
    .cid_set      (cid_set),
    .map_index    (map_index),
    .d_decoded    (d_decoded),
    .d_sid        (d_sid)
  );

  // S5 TO S8 TABLES
  wire        lookup;
  wire        lookup_s5;
  wire        lookup_s6;
  wire [8:0]  lookup_set;
  wire [3:0]  tuple_known;
  wire [3:0]  tuple_free;
  wire [8:0]  tuple_set;
  wire [8:0]  insert_set;
  wire        drop_en;
  wire [8:0]  drop_set;
  wire [1:0]  drop_way;
  wire        insert_en;
  wire [1:0]  insert_way;
  wire [8:0]  write_set;
  wire [1:0]  write_way;
  wire [3:0]  result_code;
  wire        result_unplaced;
  wire [1:0]  result_state;
  wire [2:0]  result_port;
  wire [9:0]  result_backend;
  wire        result_bound;
  wire [2:0]  expired_count;
  wire        map_valid;
  wire [2:0]  map_port;
  wire [9:0]  map_backend;

  cft_session u_session (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .phase           (phase),
    .init_busy       (init_busy),
    .init_row        (init_row),
    .tick_now        (tick_now),
    .cfg_timeout     (cfg_timeout),
    .x_valid         (x_valid),
    .x_code          (x_code),
    .cid_set         (cid_set),
    .cid_tag         (cid_tag),
    .tuple_known     (tuple_known),
    .tuple_free      (tuple_free),
    .tuple_set       (tuple_set),
    .map_valid       (map_valid),
    .map_port        (map_port),
    .map_backend     (map_backend),
    .lookup          (lookup),
    .lookup_s5       (lookup_s5),
    .lookup_s6       (lookup_s6),
    .lookup_set      (lookup_set),
    .drop_en         (drop_en),
    .drop_set        (drop_set),
    .drop_way        (drop_way),
    .insert_en       (insert_en),
    .insert_way      (insert_way),
    .write_set       (write_set),
    .write_way       (write_way),
    .result_code     (result_code),
    .result_unplaced (result_unplaced),
    .result_state    (result_state),
    .result_port     (result_port),
    .result_backend  (result_backend),
    .result_bound    (result_bound),
    .expired_count   (expired_count)
  );

  cft_tuple u_tuple (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .init_busy      (init_busy),
    .init_row       (init_row),
    .lookup         (lookup),
    .tup_set        (tup_set),
    .tup_tag        (tup_tag),
    .lookup_set     (lookup_set),
    .lookup_s6      (lookup_s6),
    .drop_en        (drop_en),
    .drop_set       (drop_set),
    .drop_way       (drop_way),
    .insert_en      (insert_en),
    .insert_way     (insert_way),
    .write_location ({write_set, write_way}),
    .tuple_known    (tuple_known),
    .tuple_free     (tuple_free),
    .tuple_set      (tuple_set),
    .insert_set     (insert_set)
  );

  // Backend map and its register slot
  wire        map_req;
  wire        map_write;
  wire [8:0]  map_addr;
  wire [31:0] map_wdata;
  wire        map_ack;
  wire [31:0] map_rdata;

  cft_backend u_backend (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .phase       (phase),
    .init_busy   (init_busy),
    .init_row    (init_row),
    .lookup_s5   (lookup_s5),
    .map_index   (map_index),
    .map_valid   (map_valid),
    .map_port    (map_port),
    .map_backend (map_backend),
    .map_req     (map_req),
    .map_write   (map_write),
    .map_addr    (map_addr),
    .map_wdata   (map_wdata),
    .map_ack     (map_ack),
    .map_rdata   (map_rdata)
  );

  // S8 VERDICT
  wire [47:0] cnt_add;

  cft_verdict u_verdict (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .accept           (accept),
    .x_valid          (x_valid),
    .x_code           (x_code),
    .x_side           (x_side),
    .x_setting        (x_setting),
    .x_cid_len        (x_cid_len),
    .d_decoded        (d_decoded),
    .d_sid            (d_sid),
    .result_code      (result_code),
    .result_unplaced  (result_unplaced),
    .result_state     (result_state),
    .result_port      (result_port),
    .result_backend   (result_backend),
    .result_bound     (result_bound),
    .result_location  ({write_set, write_way}),
    .result_tuple_set (insert_set),
    .expired_count    (expired_count),
    .vrd_valid        (vrd_valid),
    .vrd_data         (vrd_data),
    .cnt_add          (cnt_add)
  );

  // PAYLOAD
  cft_passthru u_passthru (
    .clk     (clk),
    .pay_in  (pay_in),
    .pay_out (pay_out)
  );

  // FABRIC SIDE
  wire        freq;
  wire        fwrite;
  wire [11:0] faddr;
  wire [31:0] fwdata;
  wire        fdone;
  wire        ferror;
  wire [31:0] frdata;
  wire        fcore_ready;
  wire        creq;
  wire        cwrite;
  wire [11:0] caddr;
  wire [31:0] cwdata;
  wire        cdone;
  wire [31:0] crdata;

  cft_ahb u_ahb (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .freq        (freq),
    .fwrite      (fwrite),
    .faddr       (faddr),
    .fwdata      (fwdata),
    .fdone       (fdone),
    .ferror      (ferror),
    .frdata      (frdata),
    .fcore_ready (fcore_ready)
  );

  cft_bridge u_bridge (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .freq        (freq),
    .fwrite      (fwrite),
    .faddr       (faddr),
    .fwdata      (fwdata),
    .fdone       (fdone),
    .ferror      (ferror),
    .frdata      (frdata),
    .fcore_ready (fcore_ready),
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .core_ready  (core_ready),
    .creq        (creq),
    .cwrite      (cwrite),
    .caddr       (caddr),
    .cwdata      (cwdata),
    .cdone       (cdone),
    .crdata      (crdata)
  );

  cft_regs u_regs (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .creq             (creq),
    .cwrite           (cwrite),
    .caddr            (caddr),
    .cwdata           (cwdata),
    .cdone            (cdone),
    .crdata           (crdata),
    .cnt_add          (cnt_add),
    .map_req          (map_req),
    .map_write        (map_write),
    .map_addr         (map_addr),
    .map_wdata        (map_wdata),
    .map_ack          (map_ack),
    .map_rdata        (map_rdata),
    .cfg_enable       (cfg_enable),
    .cfg_service_port (cfg_service_port),
    .cfg_timeout      (cfg_timeout),
    .cfg_tick         (cfg_tick),
    .cfg_len0         (cfg_len0),
    .cfg_len1         (cfg_len1),
    .cfg_len2         (cfg_len2),
    .cfg_key0         (cfg_key0),
    .cfg_key1         (cfg_key1),
    .cfg_key2         (cfg_key2)
  );

endmodule
