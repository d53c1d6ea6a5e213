module hje_wrapper (core_clk, core_rst_n, op_tvalid, op_tready, op_tdata, res_tvalid, res_tready, res_tdata,
  res_tlast, ring_clk, ring_rst_n, ring_in_data, ring_in_frame, ring_out_data, ring_out_frame, scan_en,
  scan_mode, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input op_tvalid;
  output op_tready;
  input [127:0] op_tdata;
  output res_tvalid;
  input res_tready;
  output [127:0] res_tdata;
  output res_tlast;
  input ring_clk;
  input ring_rst_n;
  input [7:0] ring_in_data;
  input ring_in_frame;
  output [7:0] ring_out_data;
  output ring_out_frame;
  input scan_en;
  input scan_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;

  hje engine (.core_clk(core_clk), .core_rst_n(core_rst_n), .op_tvalid(op_tvalid), .op_tready(op_tready),
    .op_tdata(op_tdata), .res_tvalid(res_tvalid), .res_tready(res_tready), .res_tdata(res_tdata),
    .res_tlast(res_tlast), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame), .ring_out_data(ring_out_data), .ring_out_frame(ring_out_frame),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out));
endmodule
