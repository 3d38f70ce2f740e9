module kernite_rqt
  import kernite_pkg::*;
#(
  parameter int SAMPLES_PER_CYCLE = `ifdef KERNITE_SAMPLES_PER_CYCLE `KERNITE_SAMPLES_PER_CYCLE `else 2 `endif
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // west port
  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [2:0]  coef_kind,
  input  logic [63:0] coef_data,
  input  logic [4:0]  coef_x,
  input  logic [2:0]  coef_y,
  input  logic        coef_last,

  // east port
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic [4:0]  res_x,
  output logic [4:0]  res_y,
  output logic [15:0] res_tu_x,
  output logic [15:0] res_tu_y,
  output logic [1:0]  res_component,
  output logic [2:0]  res_log2_size,
  output logic        res_first,
  output logic        res_last,

  // configuration port
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // scan, chains stitched after synthesis
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // front
  logic        beat_valid;
  logic [2:0]  beat_kind;
  logic [63:0] beat_data;
  logic [4:0]  beat_x;
  logic [2:0]  beat_y;
  logic        beat_last;
  logic        beat_taken;
  logic        quad_write;
  logic        quad_bank;
  logic        issue;
  tu_desc_t    issue_desc;
  logic        bank_take;
  logic        risk_tu4;
  logic        risk_block;
  logic        block_open;
  logic        bank_next;
  logic        bank_ready;
  logic        tu4_clear;
  logic        ctu_taken;
  logic [2:0]  error_set;
  logic        front_busy;
  logic [31:0] cfg_sequence;
  logic [3:0]  cfg_tools;

  logic        cbuf_write;
  logic        cbuf_write_bank;
  logic [7:0]  cbuf_write_address;
  logic [63:0] cbuf_write_data;
  logic        tu_issue;
  tu_desc_t    tu_desc;
  logic [1:0]  bank_release;
  logic        tu4_ok;
  logic        pipeline_busy;

  // middle
  logic        column_start;
  tu_desc_t    column_desc;
  logic        column_space;
  logic        column_enable;
  logic        column_in_valid;
  logic        column_in_ready;
  logic [63:0] column_in_data;
  logic [2:0]  column_in_index;
  logic [2:0]  column_in_log2_size;
  logic        column_in_dst;
  logic        column_in_pass;
  logic [4:0]  column_in_shift;
  logic [7:0]  column_in_tag;
  logic        column_out_valid;
  logic [63:0] column_out_data;
  logic [2:0]  column_out_index;
  logic [7:0]  column_out_tag;
  logic        row_in_valid;
  logic        row_in_ready;
  logic [63:0] row_in_data;
  logic [2:0]  row_in_index;
  logic [2:0]  row_in_log2_size;
  logic        row_in_dst;
  logic        row_in_pass;
  logic [4:0]  row_in_shift;
  logic [7:0]  row_in_tag;
  logic        row_out_valid;
  logic [63:0] row_out_data;
  logic [2:0]  row_out_index;
  logic [7:0]  row_out_tag;

  // tail
  logic        row_valid;
  logic [63:0] row_data;
  logic [4:0]  row_x;
  logic [4:0]  row_y;
  logic        row_first;
  logic        row_last;
  tu_desc_t    row_desc;
  logic        tail_ready;
  logic        scaled_valid;
  logic [4:0]  scaled_x;
  logic [4:0]  scaled_y;
  tu_desc_t    scaled_desc;
  logic        post_valid;
  logic [63:0] post_data;
  logic [4:0]  post_x;
  logic [4:0]  post_y;
  logic        post_first;
  logic        post_last;
  tu_desc_t    post_desc;
  logic        cross_valid;
  logic [63:0] cross_data;
  logic [4:0]  cross_x;
  logic [4:0]  cross_y;
  logic        cross_first;
  logic        cross_last;
  tu_desc_t    cross_desc;
  logic        tu_done;
  logic        tail_busy;

  input_stage u_input_stage (
    .clk                (clk),
    .rst_n              (rst_n),
    .coef_valid         (coef_valid),
    .coef_ready         (coef_ready),
    .coef_kind          (coef_kind),
    .coef_data          (coef_data),
    .coef_x             (coef_x),
    .coef_y             (coef_y),
    .coef_last          (coef_last),
    .beat_valid         (beat_valid),
    .beat_kind          (beat_kind),
    .beat_data          (beat_data),
    .beat_x             (beat_x),
    .beat_y             (beat_y),
    .beat_last          (beat_last),
    .beat_taken         (beat_taken),
    .quad_write         (quad_write),
    .quad_bank          (quad_bank),
    .issue              (issue),
    .issue_desc         (issue_desc),
    .bank_take          (bank_take),
    .risk_tu4           (risk_tu4),
    .risk_block         (risk_block),
    .block_open         (block_open),
    .bank_next          (bank_next),
    .bank_ready         (bank_ready),
    .tu4_clear          (tu4_clear),
    .cbuf_write         (cbuf_write),
    .cbuf_write_bank    (cbuf_write_bank),
    .cbuf_write_address (cbuf_write_address),
    .cbuf_write_data    (cbuf_write_data),
    .tu_issue           (tu_issue),
    .tu_desc            (tu_desc),
    .bank_release       (bank_release),
    .tu4_ok             (tu4_ok),
    .front_busy         (front_busy)
  );

  tree_walker u_tree_walker (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_sequence (cfg_sequence),
    .cfg_tools    (cfg_tools),
    .beat_valid   (beat_valid),
    .beat_kind    (beat_kind),
    .beat_data    (beat_data),
    .beat_x       (beat_x),
    .beat_y       (beat_y),
    .beat_last    (beat_last),
    .beat_taken   (beat_taken),
    .bank_next    (bank_next),
    .bank_ready   (bank_ready),
    .tu4_clear    (tu4_clear),
    .bank_take    (bank_take),
    .quad_write   (quad_write),
    .quad_bank    (quad_bank),
    .issue        (issue),
    .issue_desc   (issue_desc),
    .risk_tu4     (risk_tu4),
    .risk_block   (risk_block),
    .block_open   (block_open),
    .ctu_taken    (ctu_taken),
    .error_set    (error_set)
  );

  config_regs u_config_regs (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .cfg_sequence   (cfg_sequence),
    .cfg_tools      (cfg_tools),
    .tu_done        (tu_done),
    .ctu_taken      (ctu_taken),
    .error_set      (error_set),
    .front_busy     (front_busy),
    .pipeline_busy  (pipeline_busy),
    .tail_busy      (tail_busy)
  );

  coef_buffer u_coef_buffer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cbuf_write          (cbuf_write),
    .cbuf_write_bank     (cbuf_write_bank),
    .cbuf_write_address  (cbuf_write_address),
    .cbuf_write_data     (cbuf_write_data),
    .tu_issue            (tu_issue),
    .tu_desc             (tu_desc),
    .bank_release        (bank_release),
    .column_start        (column_start),
    .column_desc         (column_desc),
    .column_space        (column_space),
    .column_enable       (column_enable),
    .column_in_valid     (column_in_valid),
    .column_in_ready     (column_in_ready),
    .column_in_data      (column_in_data),
    .column_in_index     (column_in_index),
    .column_in_log2_size (column_in_log2_size),
    .column_in_dst       (column_in_dst),
    .column_in_pass      (column_in_pass),
    .column_in_shift     (column_in_shift),
    .column_in_tag       (column_in_tag)
  );

  transform_engine #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE),
    .TAG_WIDTH         (8),
    .COLUMN_PASS       (1)
  ) u_column_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (column_enable),
    .in_valid     (column_in_valid),
    .in_ready     (column_in_ready),
    .in_data      (column_in_data),
    .in_index     (column_in_index),
    .in_log2_size (column_in_log2_size),
    .in_dst       (column_in_dst),
    .in_pass      (column_in_pass),
    .in_shift     (column_in_shift),
    .in_tag       (column_in_tag),
    .out_valid    (column_out_valid),
    .out_data     (column_out_data),
    .out_index    (column_out_index),
    .out_tag      (column_out_tag)
  );

  transpose_buffer u_transpose_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .tu_issue         (tu_issue),
    .tu_desc          (tu_desc),
    .tu4_ok           (tu4_ok),
    .pipeline_busy    (pipeline_busy),
    .column_start     (column_start),
    .column_desc      (column_desc),
    .column_space     (column_space),
    .column_enable    (column_enable),
    .column_out_valid (column_out_valid),
    .column_out_data  (column_out_data),
    .column_out_index (column_out_index),
    .column_out_tag   (column_out_tag),
    .row_in_valid     (row_in_valid),
    .row_in_ready     (row_in_ready),
    .row_in_data      (row_in_data),
    .row_in_index     (row_in_index),
    .row_in_log2_size (row_in_log2_size),
    .row_in_dst       (row_in_dst),
    .row_in_pass      (row_in_pass),
    .row_in_shift     (row_in_shift),
    .row_in_tag       (row_in_tag),
    .row_out_valid    (row_out_valid),
    .row_out_data     (row_out_data),
    .row_out_index    (row_out_index),
    .row_out_tag      (row_out_tag),
    .tail_ready       (tail_ready),
    .row_valid        (row_valid),
    .row_data         (row_data),
    .row_x            (row_x),
    .row_y            (row_y),
    .row_first        (row_first),
    .row_last         (row_last),
    .row_desc         (row_desc)
  );

  // the tail's ready stalls the row engine, so a beat is never left unclaimed
  transform_engine #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE),
    .TAG_WIDTH         (8),
    .COLUMN_PASS       (0)
  ) u_row_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (tail_ready),
    .in_valid     (row_in_valid),
    .in_ready     (row_in_ready),
    .in_data      (row_in_data),
    .in_index     (row_in_index),
    .in_log2_size (row_in_log2_size),
    .in_dst       (row_in_dst),
    .in_pass      (row_in_pass),
    .in_shift     (row_in_shift),
    .in_tag       (row_in_tag),
    .out_valid    (row_out_valid),
    .out_data     (row_out_data),
    .out_index    (row_out_index),
    .out_tag      (row_out_tag)
  );

  post_process u_post_process (
    .clk          (clk),
    .rst_n        (rst_n),
    .row_valid    (row_valid),
    .tail_ready   (tail_ready),
    .row_data     (row_data),
    .row_x        (row_x),
    .row_y        (row_y),
    .row_first    (row_first),
    .row_last     (row_last),
    .row_desc     (row_desc),
    .scaled_valid (scaled_valid),
    .scaled_x     (scaled_x),
    .scaled_y     (scaled_y),
    .scaled_desc  (scaled_desc),
    .post_valid   (post_valid),
    .post_data    (post_data),
    .post_x       (post_x),
    .post_y       (post_y),
    .post_first   (post_first),
    .post_last    (post_last),
    .post_desc    (post_desc)
  );

  cross_component u_cross_component (
    .clk          (clk),
    .rst_n        (rst_n),
    .row_valid    (row_valid),
    .tail_ready   (tail_ready),
    .row_x        (row_x),
    .row_y        (row_y),
    .row_first    (row_first),
    .row_desc     (row_desc),
    .scaled_valid (scaled_valid),
    .scaled_x     (scaled_x),
    .scaled_y     (scaled_y),
    .scaled_desc  (scaled_desc),
    .post_valid   (post_valid),
    .post_data    (post_data),
    .post_x       (post_x),
    .post_y       (post_y),
    .post_first   (post_first),
    .post_last    (post_last),
    .post_desc    (post_desc),
    .cross_valid  (cross_valid),
    .cross_data   (cross_data),
    .cross_x      (cross_x),
    .cross_y      (cross_y),
    .cross_first  (cross_first),
    .cross_last   (cross_last),
    .cross_desc   (cross_desc)
  );

  output_stage u_output_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .row_valid     (row_valid),
    .tail_ready    (tail_ready),
    .cross_valid   (cross_valid),
    .cross_data    (cross_data),
    .cross_x       (cross_x),
    .cross_y       (cross_y),
    .cross_first   (cross_first),
    .cross_last    (cross_last),
    .cross_desc    (cross_desc),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_x         (res_x),
    .res_y         (res_y),
    .res_tu_x      (res_tu_x),
    .res_tu_y      (res_tu_y),
    .res_component (res_component),
    .res_log2_size (res_log2_size),
    .res_first     (res_first),
    .res_last      (res_last),
    .tu_done       (tu_done),
    .tail_busy     (tail_busy)
  );

endmodule
